`timescale 1ns/1ps

// Self-checking testbench of realgar_msu. One run per +test name: each run
// drives the ports from the clock edges and checks every response against a
// reference model of the tile kept here, in the same order as the design.
// Inputs change a fifth of a clk period after an edge; outputs are sampled a
// fifth of a period before the next edge, which gives the value at that edge.
module realgar_msu_tb;

  localparam int PIXELS_PER_CYCLE = 16;
  localparam int MAX_BEATS = 64 + 4096 / 8;
  localparam int MAX_COMMANDS = 1024;
  localparam int ERROR_LIMIT = 20;
  localparam longint WATCHDOG_CYCLES = 200000;

  // Clocks and resets
  real period_ns;
  realtime drive_delay;
  realtime sample_delay;
  realtime rclk_to_sample;
  realtime rclk_to_drive;
  string test_name;
  logic clk;
  logic rclk;
  logic rst_n;
  logic rrst_n;
  longint cycle;
  longint rcycle;

  // Back-end port
  logic be_req_valid;
  logic be_req_ready;
  logic [299:0] be_req_data;
  logic be_rsp_valid;
  logic be_rsp_ready;
  logic [211:0] be_rsp_data;

  // L2 port
  logic l2_spill_valid;
  logic l2_spill_ready;
  logic [255:0] l2_spill_data;
  logic l2_fill_valid;
  logic l2_fill_ready;
  logic [255:0] l2_fill_data;

  // Command port
  logic cmd_valid;
  logic cmd_ready;
  logic [63:0] cmd_data;
  logic cmd_done_valid;
  logic cmd_done_ready;
  logic [31:0] cmd_done_data;

  // Register port
  logic axi_awvalid;
  logic axi_awready;
  logic [11:0] axi_awaddr;
  logic [2:0] axi_awprot;
  logic axi_wvalid;
  logic axi_wready;
  logic [31:0] axi_wdata;
  logic [3:0] axi_wstrb;
  logic axi_bvalid;
  logic axi_bready;
  logic [1:0] axi_bresp;
  logic axi_arvalid;
  logic axi_arready;
  logic [11:0] axi_araddr;
  logic [2:0] axi_arprot;
  logic axi_rvalid;
  logic axi_rready;
  logic [31:0] axi_rdata;
  logic [1:0] axi_rresp;

  // Test port
  logic scan_en;
  logic scan_mode;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  realgar_msu dut (
    .clk(clk),
    .rclk(rclk),
    .rst_n(rst_n),
    .rrst_n(rrst_n),
    .be_req_valid(be_req_valid),
    .be_req_ready(be_req_ready),
    .be_req_data(be_req_data),
    .be_rsp_valid(be_rsp_valid),
    .be_rsp_ready(be_rsp_ready),
    .be_rsp_data(be_rsp_data),
    .l2_spill_valid(l2_spill_valid),
    .l2_spill_ready(l2_spill_ready),
    .l2_spill_data(l2_spill_data),
    .l2_fill_valid(l2_fill_valid),
    .l2_fill_ready(l2_fill_ready),
    .l2_fill_data(l2_fill_data),
    .cmd_valid(cmd_valid),
    .cmd_ready(cmd_ready),
    .cmd_data(cmd_data),
    .cmd_done_valid(cmd_done_valid),
    .cmd_done_ready(cmd_done_ready),
    .cmd_done_data(cmd_done_data),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_awaddr(axi_awaddr),
    .axi_awprot(axi_awprot),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .axi_bresp(axi_bresp),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_araddr(axi_araddr),
    .axi_arprot(axi_arprot),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Error state
  int error_count;
  bit bench_over;

  `include "realgar_msu_tb_state.svh"

  // The steps are static methods of one class: Verilator compiles each as
  // a function of its own instead of copying it into every caller
  class bench;

    // Error reporting
    static function automatic void report_error(input string message);
      error_count++;
      if (error_count <= ERROR_LIMIT) begin
        $display("ERROR at %0.1f ns, clk edge %0d: %s", $realtime, cycle + 1, message);
      end
      if (error_count == ERROR_LIMIT && !bench_over) begin
        bench_over = 1;
        $display("too many errors, stopping");
        $display("BENCH FAIL");
        $finish;
      end
    endfunction

    // A wait that timed out leaves nothing worth checking after it
    static function automatic void report_stuck(input string message);
      report_error(message);
      if (!bench_over) begin
        bench_over = 1;
        $display("BENCH FAIL");
        $finish;
      end
    endfunction

    static task automatic finish_bench();
      if (!bench_over) begin
        bench_over = 1;
        if (error_count == 0) begin
          $display("BENCH PASS");
        end else begin
          $display("%0d errors", error_count);
          $display("BENCH FAIL");
        end
      end
      $finish;
    endtask

    `include "realgar_msu_tb_model.svh"
    `include "realgar_msu_tb_ports.svh"
    `include "realgar_msu_tb_tests.svh"
  endclass

  `include "realgar_msu_tb_drivers.svh"

  // clk port process
  initial begin
    forever begin
      @(posedge clk);
      #(drive_delay);
      drive_clk_ports();
      rst_n = rst_n_drive;
      rrst_n = rrst_n_drive;
      scan_mode = scan_mode_drive;
      #(sample_delay);
      bench::sample_clk_ports();
    end
  end

  // rclk port monitor: closed while the register logic is in reset, and no
  // response without a request
  initial begin
    longint edge_number;
    forever begin
      @(posedge rclk);
      #(rclk_to_sample + drive_delay);
      edge_number = rcycle + 1;
      if (edge_number >= regs_closed_first && edge_number <= regs_closed_last) begin
        if (axi_awready || axi_wready || axi_bvalid || axi_arready || axi_rvalid) begin
          bench::report_error($sformatf("axi port open while the registers are in reset: awready %b wready %b bvalid %b arready %b rvalid %b",
                                 axi_awready, axi_wready, axi_bvalid, axi_arready, axi_rvalid));
        end
      end else if (monitors_on) begin
        if (axi_bvalid && !axi_write_busy) begin
          bench::report_error("axi_bvalid with no write outstanding");
        end
        if (axi_rvalid && !axi_read_busy) begin
          bench::report_error("axi_rvalid with no read outstanding");
        end
      end
    end
  end

  // AXI transfers, one process per direction
  initial begin
    write_posted = 0;
    forever begin
      wait (write_posted);
      axi_write_transfer();
      write_posted = 0;
    end
  end

  initial begin
    read_posted = 0;
    forever begin
      wait (read_posted);
      axi_read_transfer();
      read_posted = 0;
    end
  end

  // Runs of be_req_ready low: BIST and commands close the back-end port
  always @(posedge clk) begin
    #(drive_delay + sample_delay);
    if (monitors_on && !(cycle + 1 >= core_closed_first && cycle + 1 <= core_closed_last)) begin
      if (!be_req_ready) begin
        if (!be_closed) begin
          be_closed = 1;
          be_closed_start = cycle + 1;
        end
      end else if (be_closed) begin
        be_closed = 0;
        if (int'(cycle + 1 - be_closed_start) > be_closed_longest) begin
          be_closed_longest = int'(cycle + 1 - be_closed_start);
        end
        if (cycle + 1 - be_closed_start >= 2000) begin
          long_closure_start = be_closed_start;
          long_closure_end = cycle + 1;
        end
      end
    end else begin
      be_closed = 0;
    end
  end

  // Clock generation: rclk toggles at every clk rising edge, so its rising
  // edges fall on every second clk rising edge in the same time step
  initial begin
    period_ns = 1.0;
    void'($value$plusargs("period_ns=%f", period_ns));
    drive_delay = period_ns * 0.2;
    sample_delay = period_ns * 0.6;
    rclk_to_sample = period_ns * 1.6;
    rclk_to_drive = period_ns * 0.4;
    clk = 0;
    rclk = 0;
    cycle = 0;
    rcycle = 0;
    forever begin
      #(period_ns * 0.5);
      cycle = cycle + 1;
      if (!rclk) begin
        rcycle = rcycle + 1;
      end
      clk = 1;
      rclk = !rclk;
      #(period_ns * 0.5);
      clk = 0;
    end
  end

  // Watchdog
  initial begin
    #1;
    wait (cycle >= WATCHDOG_CYCLES);
    bench::report_error("watchdog: the run did not finish");
    bench::finish_bench();
  end

  // Test selection
  task automatic run_test(input string name);
    case (name)
      "workload": bench::test_workload();
      "spill_cases": bench::test_spill_cases();
      "refill_cases": bench::test_refill_cases();
      "backpressure": bench::test_backpressure();
      "conflicts": bench::test_conflicts();
      "bist": bench::test_bist();
      "bist_fault": bench::test_bist_fault();
      "bist_busy": bench::test_bist_busy();
      "reset_core": bench::test_reset_core();
      "reset_spill": bench::test_reset_spill();
      "reset_bist": bench::test_reset_bist();
      "reset_regs": bench::test_reset_regs();
      "axi_map": bench::test_axi_map();
      default: bench::report_error($sformatf("unknown test %s", name));
    endcase
  endtask

  initial begin
    string remaining;
    int comma;
    bit first_test;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    rst_n = 0;
    rrst_n = 0;
    be_req_valid = 0;
    be_req_data = 0;
    be_rsp_ready = 0;
    l2_spill_ready = 0;
    l2_fill_valid = 0;
    l2_fill_data = 0;
    cmd_valid = 0;
    cmd_data = 0;
    cmd_done_ready = 0;
    axi_awvalid = 0;
    axi_awaddr = 0;
    axi_awprot = 0;
    axi_wvalid = 0;
    axi_wdata = 0;
    axi_wstrb = 0;
    axi_bready = 0;
    axi_arvalid = 0;
    axi_araddr = 0;
    axi_arprot = 0;
    axi_rready = 0;
    scan_en = 0;
    scan_mode = 0;
    scan_in = 0;
    bench::initialize_inputs();
    #(period_ns * 0.1);
    // +test names one test, or several separated by commas. These run one
    // after the other, and each later one starts from the bench state of a
    // new run and a reset of both domains.
    remaining = test_name;
    first_test = 1;
    while (remaining.len() > 0) begin
      comma = 0;
      while (comma < remaining.len() && remaining.getc(comma) != ",") begin
        comma++;
      end
      if (!first_test) begin
        bench::start_next_test();
      end
      run_test(remaining.substr(0, comma - 1));
      first_test = 0;
      remaining = comma + 1 < remaining.len() ? remaining.substr(comma + 1, remaining.len() - 1) : "";
    end
    bench::finish_bench();
  end

endmodule
