// Refill engine. It takes exactly 64 + ceil(F/8) beats from the fill port, F
// from the command, one a cycle, and rebuilds the tile from them: the parser
// finds each group's descriptors and writes its entries with bases from the
// running color count, and the color writer puts every color in its slot. The
// checks of the stream are reported with done.
module msu_refill #(
  parameter P = 16
) (
  input  wire             clk,
  input  wire             reset,
  input  wire             start,
  input  wire [12:0]      fragments_cmd,
  output wire             done,
  output wire             overflow,
  output wire             format_error,
  output wire             mismatch,
  output wire [15:0]      ptr_valid,
  output wire [5:0]       ptr_addr,
  output wire [16*21-1:0] ptr_wdata,
  output wire [7:0]       col_valid,
  output wire [8*8-1:0]   col_addr,
  output wire [8*32-1:0]  col_wdata,
  input  wire             l2_fill_valid,
  output wire             l2_fill_ready,
  input  wire [255:0]     l2_fill_data,
  input  wire             port_close
);

  // Fill port
  // The beat counter follows the beat register, so no pin reaches it. The
  // ready register falls after the command's last beat whatever the
  // descriptors say; its next value is formed with and without a beat from
  // registers, and l2_fill_valid selects last. Whether the next beat is the
  // last is known from two compares registered a cycle ahead, for the cases
  // without and with a beat in that cycle, and beat0_fresh_q picks one.
  reg         ready_q;
  reg  [10:0] last_index_q;
  reg  [10:0] beat0_index_q;
  reg         beat0_fresh_q;
  reg         last_stay_q;
  reg         last_step_q;
  wire        accept;
  wire [10:0] beats_cmd;
  wire [10:0] next_index;
  wire        last;
  wire        ready_kept;
  wire        ready_after_beat;
  assign l2_fill_ready = ready_q & ~port_close;
  assign accept = l2_fill_valid & l2_fill_ready;
  assign beats_cmd = 11'd64 + {1'b0, fragments_cmd[12:3]} + {10'd0, |fragments_cmd[2:0]};
  assign next_index = beat0_index_q + {10'd0, beat0_fresh_q};
  assign last = beat0_fresh_q ? last_step_q : last_stay_q;
  assign ready_kept = start | ready_q;
  assign ready_after_beat = start | (ready_q & (port_close | ~last));

  always @(posedge clk) begin
    if (reset) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= l2_fill_valid ? ready_after_beat : ready_kept;
    end
  end

  always @(posedge clk) begin
    if (start) begin
      last_index_q <= beats_cmd - 11'd1;
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      beat0_index_q <= 11'd0;
    end else if (start) begin
      beat0_index_q <= 11'd0;
    end else begin
      beat0_index_q <= next_index;
    end
  end

  // After start the next beat is beat 0, never the last one (64 or more)
  always @(posedge clk) begin
    if (reset | start) begin
      last_stay_q <= 1'b0;
      last_step_q <= 1'b0;
    end else begin
      last_stay_q <= next_index == last_index_q;
      last_step_q <= next_index + 11'd1 == last_index_q;
    end
  end

  // Beat registers
  // beat0 takes l2_fill_data in every cycle of the refill's ready, so that its
  // clock gate is enabled from a register and no port reaches the gate; it is
  // read only when beat0_fresh_q marks an accepted beat. beat1 takes beat0 in
  // the cycle after each new beat, so it holds the previous beat whenever
  // beat0 is new.
  reg [255:0] beat0_q;
  reg [255:0] beat1_q;
  reg [10:0]  beat1_index_q;
  reg         beat1_fresh_q;

  always @(posedge clk) begin
    if (ready_q) begin
      beat0_q <= l2_fill_data;
    end
  end

  always @(posedge clk) begin
    if (beat0_fresh_q) begin
      beat1_q <= beat0_q;
      beat1_index_q <= beat0_index_q;
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      beat0_fresh_q <= 1'b0;
      beat1_fresh_q <= 1'b0;
    end else begin
      beat0_fresh_q <= accept;
      beat1_fresh_q <= beat0_fresh_q;
    end
  end

  // Descriptors and entries
  wire [159:0] descriptors;
  wire [43:0]  row_base;
  wire [63:0]  local_offset;
  wire         write_valid;
  wire [5:0]   write_group;
  wire [6:0]   group_count;
  wire [12:0]  word_pointer;
  wire         reserved_seen;
  wire         parser_busy;
  wire         entry_busy;

  msu_refill_parser u_parser (
    .clk           (clk),
    .reset         (reset),
    .start         (start),
    .beat0         (beat0_q),
    .beat0_fresh   (beat0_fresh_q),
    .beat0_index   (beat0_index_q),
    .beat1_upper   (beat1_q[255:32]),
    .descriptors   (descriptors),
    .row_base      (row_base),
    .local_offset  (local_offset),
    .write_valid   (write_valid),
    .write_group   (write_group),
    .group_count   (group_count),
    .word_pointer  (word_pointer),
    .reserved_seen (reserved_seen),
    .busy          (parser_busy)
  );

  msu_refill_entry #(
    .P (P)
  ) u_entry (
    .clk          (clk),
    .reset        (reset),
    .descriptors  (descriptors),
    .row_base     (row_base),
    .local_offset (local_offset),
    .write_valid  (write_valid),
    .write_group  (write_group),
    .ptr_valid    (ptr_valid),
    .ptr_addr     (ptr_addr),
    .ptr_wdata    (ptr_wdata),
    .busy         (entry_busy)
  );

  // Colors
  msu_refill_color u_color (
    .clk          (clk),
    .reset        (reset),
    .start        (start),
    .beat1        (beat1_q),
    .beat1_fresh  (beat1_fresh_q),
    .beat1_index  (beat1_index_q),
    .group_count  (group_count),
    .word_pointer (word_pointer),
    .col_valid    (col_valid),
    .col_addr     (col_addr),
    .col_wdata    (col_wdata)
  );

  // Completion
  // Done follows the last write request by one cycle. The descriptor sum
  // equals F when the word pointer after group 63 is F + 512. A stream that
  // ends before the last group's descriptors leaves the parser waiting, which
  // counts as a mismatch.
  reg         active_q;
  reg         done_q;
  reg         overflow_q;
  reg         format_error_q;
  reg         mismatch_q;
  reg  [12:0] fragments_q;
  wire        finish;
  wire [13:0] expected_pointer;
  assign finish = active_q & ~ready_q & ~beat0_fresh_q & ~beat1_fresh_q & ~parser_busy & ~entry_busy;
  assign expected_pointer = {1'b0, fragments_q} + 14'd512;

  always @(posedge clk) begin
    if (start) begin
      fragments_q <= fragments_cmd;
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      active_q <= 1'b0;
      done_q <= 1'b0;
      overflow_q <= 1'b0;
      format_error_q <= 1'b0;
      mismatch_q <= 1'b0;
    end else begin
      active_q <= start | (active_q & ~finish);
      done_q <= finish & ~start;
      if (finish) begin
        overflow_q <= fragments_q > 13'd2048;
        format_error_q <= reserved_seen;
        mismatch_q <= ~group_count[6] | ({1'b0, word_pointer} != expected_pointer);
      end
    end
  end

  assign done = done_q;
  assign overflow = overflow_q;
  assign format_error = format_error_q;
  assign mismatch = mismatch_q;

endmodule
