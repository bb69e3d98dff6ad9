// Multisample fragment store with spill and refill engines, memory BIST and registers
module realgar_msu #(
  parameter P = 16
) (
  input  wire         clk,
  input  wire         rclk,
  input  wire         rst_n,
  input  wire         rrst_n,

  input  wire         be_req_valid,
  output wire         be_req_ready,
  input  wire [299:0] be_req_data,
  output wire         be_rsp_valid,
  input  wire         be_rsp_ready,
  output wire [211:0] be_rsp_data,

  output wire         l2_spill_valid,
  input  wire         l2_spill_ready,
  output wire [255:0] l2_spill_data,
  input  wire         l2_fill_valid,
  output wire         l2_fill_ready,
  input  wire [255:0] l2_fill_data,

  input  wire         cmd_valid,
  output wire         cmd_ready,
  input  wire [63:0]  cmd_data,
  output wire         cmd_done_valid,
  input  wire         cmd_done_ready,
  output wire [31:0]  cmd_done_data,

  input  wire         axi_awvalid,
  output wire         axi_awready,
  input  wire [11:0]  axi_awaddr,
  input  wire [2:0]   axi_awprot,
  input  wire         axi_wvalid,
  output wire         axi_wready,
  input  wire [31:0]  axi_wdata,
  input  wire [3:0]   axi_wstrb,
  output wire         axi_bvalid,
  input  wire         axi_bready,
  output wire [1:0]   axi_bresp,
  input  wire         axi_arvalid,
  output wire         axi_arready,
  input  wire [11:0]  axi_araddr,
  input  wire [2:0]   axi_arprot,
  output wire         axi_rvalid,
  input  wire         axi_rready,
  output wire [31:0]  axi_rdata,
  output wire [1:0]   axi_rresp,

  input  wire         scan_en,
  input  wire         scan_mode,
  input  wire [15:0]  scan_in,
  output wire [15:0]  scan_out
);

  // Scan chains are stitched by the flow
  assign scan_out = 16'd0;

  // Reset synchronizers
  wire core_port_close;
  wire core_reset;
  wire register_port_close;
  wire register_reset;

  msu_rst_sync u_core_reset (
    .clk         (clk),
    .scan_mode   (scan_mode),
    .raw_reset_n (rst_n),
    .port_close  (core_port_close),
    .reset       (core_reset)
  );

  msu_rst_sync u_register_reset (
    .clk         (rclk),
    .scan_mode   (scan_mode),
    .raw_reset_n (rrst_n),
    .port_close  (register_port_close),
    .reset       (register_reset)
  );

  // Bank buses
  wire [15:0]     be_ptr_valid;
  wire [15:0]     be_ptr_write;
  wire [16*6-1:0] be_ptr_addr;
  wire [16*21-1:0] be_ptr_wdata;
  wire [7:0]      be_col_valid;
  wire [7:0]      be_col_write;
  wire [8*8-1:0]  be_col_addr;
  wire [8*32-1:0] be_col_wdata;

  wire [15:0]     spill_ptr_valid;
  wire [5:0]      spill_ptr_addr;
  wire [7:0]      spill_col_valid;
  wire [8*8-1:0]  spill_col_addr;

  wire [15:0]     refill_ptr_valid;
  wire [5:0]      refill_ptr_addr;
  wire [16*21-1:0] refill_ptr_wdata;
  wire [7:0]      refill_col_valid;
  wire [8*8-1:0]  refill_col_addr;
  wire [8*32-1:0] refill_col_wdata;

  wire [16*21-1:0] ptr_rdata;
  wire [8*32-1:0] col_rdata;
  wire [15:0]     ptr_bist_fail;
  wire [7:0]      col_bist_fail;

  // Control signals
  wire [1:0]  owner;
  wire        be_open;
  wire        be_busy;
  wire        error_clear;
  wire        error_conflict;
  wire [15:0] conflict_count;
  wire        error_overflow;
  wire        error_format;
  wire        error_mismatch;
  wire        error_refused;
  wire        core_busy;

  wire        spill_start;
  wire        spill_done;
  wire [12:0] spill_fragments;
  wire        refill_start;
  wire [12:0] refill_fragments;
  wire        refill_done;
  wire        refill_overflow;
  wire        refill_format_error;
  wire        refill_mismatch;

  wire        bist_start;
  wire        bist_done;
  wire [12:0] march_cycles;
  wire        bist_start_toggle;
  wire        error_clear_toggle;
  wire        bist_done_toggle;
  wire        bist_done_start_toggle;
  wire        bist_refused;

  wire        bist_select;
  wire        bist_valid;
  wire        bist_write;
  wire        bist_compare;
  wire        bist_clear;
  wire [7:0]  bist_addr;
  wire [31:0] bist_data;

  // Back-end port
  msu_be u_be (
    .clk             (clk),
    .reset           (core_reset),
    .port_close      (core_port_close),
    .be_open         (be_open),
    .error_clear     (error_clear),
    .be_req_valid    (be_req_valid),
    .be_req_ready    (be_req_ready),
    .be_req_data     (be_req_data),
    .be_rsp_valid    (be_rsp_valid),
    .be_rsp_ready    (be_rsp_ready),
    .be_rsp_data     (be_rsp_data),
    .ptr_valid       (be_ptr_valid),
    .ptr_write       (be_ptr_write),
    .ptr_addr        (be_ptr_addr),
    .ptr_wdata       (be_ptr_wdata),
    .ptr_rdata       (ptr_rdata),
    .col_valid       (be_col_valid),
    .col_write       (be_col_write),
    .col_addr        (be_col_addr),
    .col_wdata       (be_col_wdata),
    .col_rdata       (col_rdata),
    .be_busy         (be_busy),
    .conflict_sticky (error_conflict),
    .conflict_count  (conflict_count)
  );

  // Command queue and owner
  msu_cmd u_cmd (
    .clk                    (clk),
    .reset                  (core_reset),
    .port_close             (core_port_close),
    .register_port_close    (register_port_close),
    .register_reset         (register_reset),
    .cmd_valid              (cmd_valid),
    .cmd_ready              (cmd_ready),
    .cmd_data               (cmd_data),
    .cmd_done_valid         (cmd_done_valid),
    .cmd_done_ready         (cmd_done_ready),
    .cmd_done_data          (cmd_done_data),
    .owner                  (owner),
    .be_open                (be_open),
    .be_busy                (be_busy),
    .spill_start            (spill_start),
    .spill_done             (spill_done),
    .spill_fragments        (spill_fragments),
    .refill_start           (refill_start),
    .refill_fragments       (refill_fragments),
    .refill_done            (refill_done),
    .refill_overflow        (refill_overflow),
    .refill_format_error    (refill_format_error),
    .refill_mismatch        (refill_mismatch),
    .bist_start             (bist_start),
    .bist_done              (bist_done),
    .bist_start_toggle      (bist_start_toggle),
    .error_clear_toggle     (error_clear_toggle),
    .bist_done_toggle       (bist_done_toggle),
    .bist_done_start_toggle (bist_done_start_toggle),
    .bist_refused           (bist_refused),
    .core_busy              (core_busy),
    .error_clear            (error_clear),
    .error_overflow         (error_overflow),
    .error_format           (error_format),
    .error_mismatch         (error_mismatch),
    .error_refused          (error_refused)
  );

  // Spill engine
  msu_spill #(
    .P (P)
  ) u_spill (
    .clk            (clk),
    .reset          (core_reset),
    .start          (spill_start),
    .done           (spill_done),
    .fragments      (spill_fragments),
    .ptr_valid      (spill_ptr_valid),
    .ptr_addr       (spill_ptr_addr),
    .ptr_rdata      (ptr_rdata),
    .col_valid      (spill_col_valid),
    .col_addr       (spill_col_addr),
    .col_rdata      (col_rdata),
    .l2_spill_valid (l2_spill_valid),
    .l2_spill_ready (l2_spill_ready),
    .l2_spill_data  (l2_spill_data),
    .port_close     (core_port_close)
  );

  // Refill engine
  msu_refill #(
    .P (P)
  ) u_refill (
    .clk           (clk),
    .reset         (core_reset),
    .start         (refill_start),
    .fragments_cmd (refill_fragments),
    .done          (refill_done),
    .overflow      (refill_overflow),
    .format_error  (refill_format_error),
    .mismatch      (refill_mismatch),
    .ptr_valid     (refill_ptr_valid),
    .ptr_addr      (refill_ptr_addr),
    .ptr_wdata     (refill_ptr_wdata),
    .col_valid     (refill_col_valid),
    .col_addr      (refill_col_addr),
    .col_wdata     (refill_col_wdata),
    .l2_fill_valid (l2_fill_valid),
    .l2_fill_ready (l2_fill_ready),
    .l2_fill_data  (l2_fill_data),
    .port_close    (core_port_close)
  );

  // March sequencer
  msu_bist u_bist (
    .clk          (clk),
    .reset        (core_reset),
    .start        (bist_start),
    .done         (bist_done),
    .march_cycles (march_cycles),
    .bist_select  (bist_select),
    .bist_valid   (bist_valid),
    .bist_write   (bist_write),
    .bist_compare (bist_compare),
    .bist_clear   (bist_clear),
    .bist_addr    (bist_addr),
    .bist_data    (bist_data)
  );

  // Register file
  msu_regs u_regs (
    .rclk                   (rclk),
    .reset                  (register_reset),
    .port_close             (register_port_close),
    .core_port_close        (core_port_close),
    .core_reset             (core_reset),
    .axi_awvalid            (axi_awvalid),
    .axi_awready            (axi_awready),
    .axi_awaddr             (axi_awaddr),
    .axi_awprot             (axi_awprot),
    .axi_wvalid             (axi_wvalid),
    .axi_wready             (axi_wready),
    .axi_wdata              (axi_wdata),
    .axi_wstrb              (axi_wstrb),
    .axi_bvalid             (axi_bvalid),
    .axi_bready             (axi_bready),
    .axi_bresp              (axi_bresp),
    .axi_arvalid            (axi_arvalid),
    .axi_arready            (axi_arready),
    .axi_araddr             (axi_araddr),
    .axi_arprot             (axi_arprot),
    .axi_rvalid             (axi_rvalid),
    .axi_rready             (axi_rready),
    .axi_rdata              (axi_rdata),
    .axi_rresp              (axi_rresp),
    .bist_start_toggle      (bist_start_toggle),
    .error_clear_toggle     (error_clear_toggle),
    .bist_done_toggle       (bist_done_toggle),
    .bist_done_start_toggle (bist_done_start_toggle),
    .bist_refused           (bist_refused),
    .ptr_bist_fail          (ptr_bist_fail),
    .col_bist_fail          (col_bist_fail),
    .march_cycles           (march_cycles),
    .core_busy              (core_busy),
    .error_conflict         (error_conflict),
    .error_overflow         (error_overflow),
    .error_format           (error_format),
    .error_mismatch         (error_mismatch),
    .error_refused          (error_refused),
    .conflict_count         (conflict_count)
  );

  // Pointer banks
  genvar b;
  generate
    for (b = 0; b < 16; b = b + 1) begin : g_ptr
      msu_ptr_bank u_ptr_bank (
        .clk          (clk),
        .reset        (core_reset),
        .scan_mode    (scan_mode),
        .owner        (owner),
        .be_valid     (be_ptr_valid[b]),
        .be_write     (be_ptr_write[b]),
        .be_addr      (be_ptr_addr[6*b +: 6]),
        .be_wdata     (be_ptr_wdata[21*b +: 21]),
        .spill_valid  (spill_ptr_valid[b]),
        .spill_addr   (spill_ptr_addr),
        .refill_valid (refill_ptr_valid[b]),
        .refill_addr  (refill_ptr_addr),
        .refill_wdata (refill_ptr_wdata[21*b +: 21]),
        .bist_select  (bist_select),
        .bist_valid   (bist_valid),
        .bist_write   (bist_write),
        .bist_compare (bist_compare),
        .bist_clear   (bist_clear),
        .bist_addr    (bist_addr),
        .bist_data    (bist_data),
        .rdata        (ptr_rdata[21*b +: 21]),
        .bist_fail    (ptr_bist_fail[b])
      );
    end
  endgenerate

  // Color banks
  generate
    for (b = 0; b < 8; b = b + 1) begin : g_col
      msu_col_bank u_col_bank (
        .clk          (clk),
        .reset        (core_reset),
        .scan_mode    (scan_mode),
        .owner        (owner),
        .be_valid     (be_col_valid[b]),
        .be_write     (be_col_write[b]),
        .be_addr      (be_col_addr[8*b +: 8]),
        .be_wdata     (be_col_wdata[32*b +: 32]),
        .spill_valid  (spill_col_valid[b]),
        .spill_addr   (spill_col_addr[8*b +: 8]),
        .refill_valid (refill_col_valid[b]),
        .refill_addr  (refill_col_addr[8*b +: 8]),
        .refill_wdata (refill_col_wdata[32*b +: 32]),
        .bist_select  (bist_select),
        .bist_valid   (bist_valid),
        .bist_write   (bist_write),
        .bist_compare (bist_compare),
        .bist_clear   (bist_clear),
        .bist_addr    (bist_addr),
        .bist_data    (bist_data),
        .rdata        (col_rdata[32*b +: 32]),
        .bist_fail    (col_bist_fail[b])
      );
    end
  endgenerate

endmodule
