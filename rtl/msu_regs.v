// AXI4-Lite register file on the register clock. Address and write data are
// held in their input registers until both are present, then the write is
// performed and answered; a read is answered from a register one cycle after
// its address. Core-clock status is read directly, since the clocks are related.
module msu_regs (
  input  wire        rclk,
  input  wire        reset,
  input  wire        port_close,
  input  wire        core_port_close,
  input  wire        core_reset,

  input  wire        axi_awvalid,
  output wire        axi_awready,
  input  wire [11:0] axi_awaddr,
  input  wire [2:0]  axi_awprot,
  input  wire        axi_wvalid,
  output wire        axi_wready,
  input  wire [31:0] axi_wdata,
  input  wire [3:0]  axi_wstrb,
  output wire        axi_bvalid,
  input  wire        axi_bready,
  output wire [1:0]  axi_bresp,
  input  wire        axi_arvalid,
  output wire        axi_arready,
  input  wire [11:0] axi_araddr,
  input  wire [2:0]  axi_arprot,
  output wire        axi_rvalid,
  input  wire        axi_rready,
  output wire [31:0] axi_rdata,
  output wire [1:0]  axi_rresp,

  output reg         bist_start_toggle,
  output reg         error_clear_toggle,
  input  wire        bist_done_toggle,
  input  wire        bist_done_start_toggle,
  input  wire        bist_refused,
  input  wire [15:0] ptr_bist_fail,
  input  wire [7:0]  col_bist_fail,
  input  wire [12:0] march_cycles,
  input  wire        core_busy,
  input  wire        error_conflict,
  input  wire        error_overflow,
  input  wire        error_format,
  input  wire        error_mismatch,
  input  wire        error_refused,
  input  wire [15:0] conflict_count
);

  localparam RESPONSE_OKAY = 2'b00;
  localparam RESPONSE_SLVERR = 2'b10;

  localparam INDEX_ID = 3'd0;
  localparam INDEX_CONTROL = 3'd1;
  localparam INDEX_STATUS = 3'd2;
  localparam INDEX_BIST_FAIL = 3'd3;
  localparam INDEX_BIST_CYCLES = 3'd4;
  localparam INDEX_ERRORS = 3'd5;
  localparam INDEX_CONFLICT_COUNT = 3'd6;

  localparam ID_VALUE = 32'h4D535501;

  wire core_in_reset;
  assign core_in_reset = core_port_close | core_reset;

  // Write address register
  reg  aw_ready_q;
  reg  aw_full;
  reg  aw_mapped;
  reg  aw_control;
  wire aw_accept;
  assign axi_awready = aw_ready_q & ~port_close;
  assign aw_accept = axi_awvalid & axi_awready;

  always @(posedge rclk) begin
    if (aw_accept) begin
      aw_mapped <= (axi_awaddr[11:5] == 7'd0) & (axi_awaddr[4:2] != 3'd7);
      aw_control <= axi_awaddr[11:2] == {7'd0, INDEX_CONTROL};
    end
  end

  // Write data register
  // Only CONTROL bits 0 and 1 have an effect. An all-zero strobe writes
  // nothing.
  reg  w_ready_q;
  reg  w_full;
  reg  w_start;
  reg  w_clear;
  wire w_accept;
  wire w_strobe;
  assign axi_wready = w_ready_q & ~port_close;
  assign w_accept = axi_wvalid & axi_wready;
  assign w_strobe = axi_wstrb != 4'd0;

  always @(posedge rclk) begin
    if (w_accept) begin
      w_start <= axi_wdata[0] & w_strobe;
      w_clear <= axi_wdata[1] & w_strobe;
    end
  end

  // Write execution
  // A BIST start while the core is in reset is held off without a response,
  // because the core would drop the event.
  reg  b_valid_q;
  reg  [1:0] b_response;
  wire b_accept;
  wire write_control;
  wire write_hold;
  wire write_perform;
  wire bist_request;
  wire clear_request;
  assign axi_bvalid = b_valid_q & ~port_close;
  assign axi_bresp = b_response;
  assign b_accept = axi_bvalid & axi_bready;
  assign write_control = aw_full & w_full & aw_control;
  assign write_hold = write_control & w_start & core_in_reset;
  assign write_perform = aw_full & w_full & ~b_valid_q & ~write_hold;

  always @(posedge rclk) begin
    if (reset) begin
      aw_full <= 1'b0;
      w_full <= 1'b0;
      aw_ready_q <= 1'b0;
      w_ready_q <= 1'b0;
      b_valid_q <= 1'b0;
    end else begin
      aw_full <= aw_accept | (aw_full & ~write_perform);
      w_full <= w_accept | (w_full & ~write_perform);
      aw_ready_q <= ~(aw_accept | (aw_full & ~write_perform));
      w_ready_q <= ~(w_accept | (w_full & ~write_perform));
      b_valid_q <= write_perform | (b_valid_q & ~b_accept);
    end
  end

  // The response code is reset, so that axi_bresp is defined from reset on
  always @(posedge rclk) begin
    if (reset) begin
      b_response <= RESPONSE_OKAY;
    end else if (write_perform) begin
      b_response <= aw_mapped ? RESPONSE_OKAY : RESPONSE_SLVERR;
    end
  end

  // Event senders
  reg  bist_busy;
  assign bist_request = write_perform & write_control & w_start & ~bist_busy;
  assign clear_request = write_perform & write_control & w_clear;

  always @(posedge rclk) begin
    if (reset) begin
      bist_start_toggle <= 1'b0;
      error_clear_toggle <= 1'b0;
    end else begin
      if (bist_request) begin
        bist_start_toggle <= ~bist_start_toggle;
      end
      if (clear_request) begin
        error_clear_toggle <= ~error_clear_toggle;
      end
    end
  end

  // Done event receiver
  // Events are dropped while either domain is in reset and one cycle after,
  // so that a toggle cleared by a reset is never taken as an event.
  reg  done_seen;
  reg  blocked_q;
  wire blocked;
  wire done_event;
  assign blocked = core_in_reset | port_close | reset;
  assign done_event = ~blocked & ~blocked_q & (bist_done_toggle ^ done_seen);

  always @(posedge rclk) begin
    done_seen <= bist_done_toggle;
    blocked_q <= blocked;
  end

  // BIST status
  // A core reset ends a running BIST as aborted. A done event that no start
  // of this register file is waiting for is ignored, and so is one whose
  // bist_done_start_toggle differs from bist_start_toggle: that end came
  // before the core saw the start, which then gets a request of its own.
  wire done_answers_start;
  assign done_answers_start = done_event & (bist_done_start_toggle == bist_start_toggle);
  reg  bist_done;
  reg  bist_pass;
  reg  bist_refused_q;
  reg  bist_aborted;
  wire bist_failed;
  assign bist_failed = (ptr_bist_fail != 16'd0) | (col_bist_fail != 8'd0);

  always @(posedge rclk) begin
    if (reset) begin
      bist_busy <= 1'b0;
      bist_done <= 1'b0;
      bist_pass <= 1'b0;
      bist_refused_q <= 1'b0;
      bist_aborted <= 1'b0;
    end else begin
      if (bist_request) begin
        bist_busy <= 1'b1;
        bist_done <= 1'b0;
        bist_pass <= 1'b0;
        bist_refused_q <= 1'b0;
        bist_aborted <= 1'b0;
      end else if (bist_busy && core_in_reset) begin
        bist_busy <= 1'b0;
        bist_aborted <= 1'b1;
      end else if (bist_busy && done_answers_start) begin
        bist_busy <= 1'b0;
        bist_done <= 1'b1;
        bist_pass <= ~bist_refused & ~bist_failed;
        bist_refused_q <= bist_refused;
      end
    end
  end

  // Read address register
  reg  ar_ready_q;
  reg  ar_full;
  reg  ar_mapped;
  reg  [2:0] ar_index;
  wire ar_accept;
  assign axi_arready = ar_ready_q & ~port_close;
  assign ar_accept = axi_arvalid & axi_arready;

  always @(posedge rclk) begin
    if (ar_accept) begin
      ar_mapped <= (axi_araddr[11:5] == 7'd0) & (axi_araddr[4:2] != 3'd7);
      ar_index <= axi_araddr[4:2];
    end
  end

  // Read data
  reg  [31:0] read_value;
  always @(*) begin
    read_value = 32'd0;
    case (ar_index)
      INDEX_ID: begin
        read_value = ID_VALUE;
      end
      INDEX_STATUS: begin
        read_value[0] = bist_busy;
        read_value[1] = bist_done;
        read_value[2] = bist_pass;
        read_value[3] = bist_refused_q;
        read_value[4] = bist_aborted;
        read_value[8] = core_in_reset;
        read_value[9] = core_busy & ~core_in_reset;
      end
      INDEX_BIST_FAIL: begin
        read_value[23:0] = {col_bist_fail, ptr_bist_fail};
      end
      INDEX_BIST_CYCLES: begin
        read_value[12:0] = march_cycles;
      end
      INDEX_ERRORS: begin
        read_value[4:0] = {error_refused, error_mismatch, error_format, error_overflow, error_conflict};
      end
      INDEX_CONFLICT_COUNT: begin
        read_value[15:0] = conflict_count;
      end
      default: begin
        read_value = 32'd0;
      end
    endcase
  end

  reg         r_valid_q;
  reg  [31:0] r_data;
  reg  [1:0]  r_response;
  wire        r_accept;
  wire        read_perform;
  assign axi_rvalid = r_valid_q & ~port_close;
  assign axi_rdata = r_data;
  assign axi_rresp = r_response;
  assign r_accept = axi_rvalid & axi_rready;
  assign read_perform = ar_full & ~r_valid_q;

  always @(posedge rclk) begin
    if (reset) begin
      ar_full <= 1'b0;
      ar_ready_q <= 1'b0;
      r_valid_q <= 1'b0;
    end else begin
      ar_full <= ar_accept | (ar_full & ~read_perform);
      ar_ready_q <= ~(ar_accept | (ar_full & ~read_perform));
      r_valid_q <= read_perform | (r_valid_q & ~r_accept);
    end
  end

  always @(posedge rclk) begin
    if (read_perform) begin
      r_data <= ar_mapped ? read_value : 32'd0;
    end
  end

  // The response code is reset, so that axi_rresp is defined from reset on
  always @(posedge rclk) begin
    if (reset) begin
      r_response <= RESPONSE_OKAY;
    end else if (read_perform) begin
      r_response <= ar_mapped ? RESPONSE_OKAY : RESPONSE_SLVERR;
    end
  end

endmodule
