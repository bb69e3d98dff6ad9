// Command queue and owner of the arrays. Commands run one at a time in arrival
// order: the back-end port is closed and drained, the engine becomes owner and
// runs, and its completion is loaded into the output register before the
// back-end owns the arrays again. A BIST start from the register clock is
// handled between commands in the same way and runs only with an empty queue.
// cmd_done_ready reaches only the last select of the few flops that a
// completion handshake changes in its cycle.
module msu_cmd (
  input  wire        clk,
  input  wire        reset,
  input  wire        port_close,
  input  wire        register_port_close,
  input  wire        register_reset,

  input  wire        cmd_valid,
  output wire        cmd_ready,
  input  wire [63:0] cmd_data,
  output wire        cmd_done_valid,
  input  wire        cmd_done_ready,
  output wire [31:0] cmd_done_data,

  output reg  [1:0]  owner,
  output reg         be_open,
  input  wire        be_busy,

  output reg         spill_start,
  input  wire        spill_done,
  input  wire [12:0] spill_fragments,
  output reg         refill_start,
  output wire [12:0] refill_fragments,
  input  wire        refill_done,
  input  wire        refill_overflow,
  input  wire        refill_format_error,
  input  wire        refill_mismatch,

  output reg         bist_start,
  input  wire        bist_done,
  input  wire        bist_start_toggle,
  input  wire        error_clear_toggle,
  output reg         bist_done_toggle,
  output reg         bist_done_start_toggle,
  output reg         bist_refused,

  output wire        core_busy,
  output wire        error_clear,
  output reg         error_overflow,
  output reg         error_format,
  output reg         error_mismatch,
  output reg         error_refused
);

  localparam OWNER_BACK_END = 2'd0;
  localparam OWNER_SPILL = 2'd1;
  localparam OWNER_REFILL = 2'd2;

  localparam STATE_IDLE = 3'd0;
  localparam STATE_COMMAND_DRAIN = 3'd1;
  localparam STATE_COMMAND_RUN = 3'd2;
  localparam STATE_BIST_DRAIN = 3'd3;
  localparam STATE_BIST_RUN = 3'd4;

  localparam STATUS_DONE = 3'd0;
  localparam STATUS_OVERFLOW = 3'd1;
  localparam STATUS_FORMAT_ERROR = 3'd2;
  localparam STATUS_MISMATCH = 3'd3;
  localparam STATUS_REFUSED = 3'd4;

  // Event receivers from the register clock
  // Events are dropped while either domain is in reset and one cycle after,
  // so that a toggle cleared by a reset is never taken as an event.
  reg  start_seen;
  reg  clear_seen;
  reg  blocked_q;
  wire blocked;
  wire receive;
  wire bist_start_event;
  assign blocked = port_close | reset | register_port_close | register_reset;
  assign receive = ~blocked & ~blocked_q;
  assign bist_start_event = receive & (bist_start_toggle ^ start_seen);
  assign error_clear = receive & (error_clear_toggle ^ clear_seen);

  always @(posedge clk) begin
    start_seen <= bist_start_toggle;
    clear_seen <= error_clear_toggle;
    blocked_q <= blocked;
  end

  // Command handshakes
  reg  ready_q;
  reg  done_valid_q;
  wire push;
  wire done_accept;
  assign cmd_ready = ready_q & ~port_close;
  assign cmd_done_valid = done_valid_q & ~port_close;
  assign push = cmd_valid & cmd_ready;
  assign done_accept = cmd_done_valid & cmd_done_ready;

  // Queue entries
  // The entries are the input registers of cmd_data. Only the operation
  // class, the tag and the fragment count are kept.
  reg  [1:0]  entry_owner [0:1];
  reg  [15:0] entry_tag [0:1];
  reg  [12:0] entry_fragments [0:1];
  reg         write_pointer;
  reg         read_pointer;
  reg  [1:0]  count;
  wire [1:0]  push_owner;
  assign push_owner = (cmd_data[3:0] == 4'd1) ? OWNER_SPILL : (cmd_data[3:0] == 4'd2) ? OWNER_REFILL : OWNER_BACK_END;

  always @(posedge clk) begin
    if (push && !write_pointer) begin
      entry_owner[0] <= push_owner;
      entry_tag[0] <= cmd_data[31:16];
      entry_fragments[0] <= cmd_data[44:32];
    end
    if (push && write_pointer) begin
      entry_owner[1] <= push_owner;
      entry_tag[1] <= cmd_data[31:16];
      entry_fragments[1] <= cmd_data[44:32];
    end
  end

  wire [1:0]  head_owner;
  wire [15:0] head_tag;
  wire [12:0] head_fragments;
  wire        head_valid;
  wire        head_refused;
  wire        head_waiting;
  wire        refuse_waiting;
  assign head_owner = entry_owner[read_pointer];
  assign head_tag = entry_tag[read_pointer];
  assign head_fragments = entry_fragments[read_pointer];
  assign head_valid = count != 2'd0;
  assign head_refused = head_owner == OWNER_BACK_END;
  assign refill_fragments = head_fragments;

  // Sequence
  reg  [2:0] state;
  reg  [2:0] state_next;
  reg        bist_pending;
  wire       take_empty;
  wire       take_accept;
  wire       take;
  wire       engine_done;
  wire       start_bist;
  wire       start_command;
  wire       refuse_command;
  wire       drained;
  wire       bist_run;
  wire       bist_refuse;
  wire       bist_finish;
  wire       command_finish;
  wire       pop;
  assign engine_done = (owner == OWNER_SPILL) ? spill_done : refill_done;
  assign start_bist = (state == STATE_IDLE) & bist_pending;
  // The head command is taken, started or refused, when the completion
  // register is free: empty, or its completion accepted in this cycle. Both
  // outcomes are formed from registers, and cmd_done_ready picks one.
  assign head_waiting = (state == STATE_IDLE) & ~bist_pending & head_valid;
  assign refuse_waiting = head_waiting & head_refused;
  assign take_empty = head_waiting & ~done_valid_q;
  assign take_accept = head_waiting & (~done_valid_q | ~port_close);
  assign take = cmd_done_ready ? take_accept : take_empty;
  assign start_command = take & ~head_refused;
  assign refuse_command = take & head_refused;
  assign drained = ~be_busy;
  assign bist_run = (state == STATE_BIST_DRAIN) & drained & ~head_valid;
  assign bist_refuse = (state == STATE_BIST_DRAIN) & drained & head_valid;
  assign bist_finish = (state == STATE_BIST_RUN) & bist_done;
  assign command_finish = (state == STATE_COMMAND_RUN) & engine_done;
  assign pop = refuse_command | command_finish;

  always @(*) begin
    state_next = state;
    case (state)
      STATE_IDLE: begin
        if (start_bist) begin
          state_next = STATE_BIST_DRAIN;
        end else if (start_command) begin
          state_next = STATE_COMMAND_DRAIN;
        end
      end
      STATE_COMMAND_DRAIN: begin
        if (drained) begin
          state_next = STATE_COMMAND_RUN;
        end
      end
      STATE_COMMAND_RUN: begin
        if (engine_done) begin
          state_next = STATE_IDLE;
        end
      end
      STATE_BIST_DRAIN: begin
        if (bist_run) begin
          state_next = STATE_BIST_RUN;
        end else if (bist_refuse) begin
          state_next = STATE_IDLE;
        end
      end
      STATE_BIST_RUN: begin
        if (bist_done) begin
          state_next = STATE_IDLE;
        end
      end
      default: begin
        state_next = STATE_IDLE;
      end
    endcase
  end

  // Queue pointers and ready
  // cmd_ready stays low from the start of a BIST request until its end. The
  // count is formed with and without a pop, which selects last.
  wire [1:0] count_kept;
  wire [1:0] count_popped;
  wire [1:0] count_next;
  wire       bist_next;
  assign count_kept = count + {1'b0, push};
  assign count_popped = count_kept - 2'd1;
  assign count_next = pop ? count_popped : count_kept;
  assign bist_next = start_bist | ((state == STATE_BIST_DRAIN) & ~bist_refuse) | ((state == STATE_BIST_RUN) & ~bist_done);

  always @(posedge clk) begin
    if (reset) begin
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      count <= 2'd0;
      ready_q <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= ~write_pointer;
      end
      if (pop) begin
        read_pointer <= ~read_pointer;
      end
      count <= count_next;
      ready_q <= (count_next != 2'd2) & ~bist_next;
    end
  end

  // Ownership and engine starts
  // be_busy stays high while the back-end port can still take a request, so
  // the owner changes only after the last back-end access has left msu_be.
  always @(posedge clk) begin
    if (reset) begin
      state <= STATE_IDLE;
      owner <= OWNER_BACK_END;
      be_open <= 1'b1;
      spill_start <= 1'b0;
      refill_start <= 1'b0;
      bist_start <= 1'b0;
    end else begin
      state <= state_next;
      spill_start <= (state == STATE_COMMAND_DRAIN) & drained & (head_owner == OWNER_SPILL);
      refill_start <= (state == STATE_COMMAND_DRAIN) & drained & (head_owner == OWNER_REFILL);
      bist_start <= bist_run;
      if (start_bist | start_command) begin
        be_open <= 1'b0;
      end else if (command_finish | bist_refuse | bist_finish) begin
        be_open <= 1'b1;
      end
      if ((state == STATE_COMMAND_DRAIN) && drained) begin
        owner <= head_owner;
      end else if (command_finish) begin
        owner <= OWNER_BACK_END;
      end
    end
  end

  assign core_busy = (state == STATE_COMMAND_RUN) | (state == STATE_BIST_RUN);

  // BIST requests
  // A start event while a request is pending or running is dropped. The end
  // of a request, a finished March or a refusal, answers every start that
  // has reached the core up to and including its own cycle: a start event in
  // that cycle is dropped too, and bist_done_start_toggle takes the value of
  // bist_start_toggle that the end answers. The register block takes an end
  // as the answer to its start only if that value equals its own toggle, so
  // both sides agree on which start an end answers.
  always @(posedge clk) begin
    if (reset) begin
      bist_pending <= 1'b0;
      bist_done_toggle <= 1'b0;
      bist_done_start_toggle <= 1'b0;
      bist_refused <= 1'b0;
    end else begin
      if (bist_refuse | bist_finish) begin
        bist_pending <= 1'b0;
      end else if (bist_start_event) begin
        bist_pending <= 1'b1;
      end
      if (bist_refuse | bist_finish) begin
        bist_done_toggle <= ~bist_done_toggle;
        bist_done_start_toggle <= bist_start_toggle;
        bist_refused <= bist_refuse;
      end
    end
  end

  // Completion status
  wire [2:0] refill_status;
  wire [2:0] finish_status;
  wire [12:0] finish_fragments;
  assign refill_status = refill_mismatch ? STATUS_MISMATCH : refill_format_error ? STATUS_FORMAT_ERROR : refill_overflow ? STATUS_OVERFLOW : STATUS_DONE;
  assign finish_status = (owner == OWNER_SPILL) ? STATUS_DONE : refill_status;
  assign finish_fragments = (owner == OWNER_SPILL) ? spill_fragments : head_fragments;

  // Completion registers
  // Two registers take turns: done_select points at the one on
  // cmd_done_data, and a completion is written into the other one, which is
  // shown from the next cycle, when pop turns done_select. Their write enable
  // comes from registers only: a refusal is written whenever the head command
  // waits to be refused, and shown only when it is taken.
  reg  [31:0] done_data_0;
  reg  [31:0] done_data_1;
  reg         done_select;
  wire [31:0] done_data_next;
  wire        done_write;
  assign done_data_next = refuse_waiting ? {STATUS_REFUSED, 13'd0, head_tag} : {finish_status, finish_fragments, head_tag};
  assign done_write = refuse_waiting | command_finish;
  assign cmd_done_data = done_select ? done_data_1 : done_data_0;

  always @(posedge clk) begin
    if (reset) begin
      done_valid_q <= 1'b0;
    end else begin
      done_valid_q <= pop | (done_valid_q & ~done_accept);
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      done_select <= 1'b0;
    end else if (pop) begin
      done_select <= ~done_select;
    end
  end

  always @(posedge clk) begin
    if (done_write && done_select) begin
      done_data_0 <= done_data_next;
    end
  end

  always @(posedge clk) begin
    if (done_write && !done_select) begin
      done_data_1 <= done_data_next;
    end
  end

  // Sticky errors
  // An error in the cycle of a clear is kept.
  wire refill_finish;
  assign refill_finish = command_finish & (owner == OWNER_REFILL);

  always @(posedge clk) begin
    if (reset) begin
      error_overflow <= 1'b0;
      error_format <= 1'b0;
      error_mismatch <= 1'b0;
      error_refused <= 1'b0;
    end else begin
      error_overflow <= (refill_finish & refill_overflow) | (error_overflow & ~error_clear);
      error_format <= (refill_finish & refill_format_error) | (error_format & ~error_clear);
      error_mismatch <= (refill_finish & refill_mismatch) | (error_mismatch & ~error_clear);
      error_refused <= refuse_command | (error_refused & ~error_clear);
    end
  end

endmodule
