`timescale 1ns/1ps

// Lockstep simulation of the RTL against a netlist of the flow, in four-state
// Icarus Verilog without delays (checks/rtl_lockstep.sh runs it). u_rtl is
// realgar_msu from rtl/, u_netlist is realgar_msu_netlist, the netlist as
// checks/rtl_lockstep_netlist.tcl writes it. Both take the same inputs and
// the same SRAM models (tb/models).
//
// Run: both resets are held for 8 clk cycles from time 0, with every
// register of both designs unknown (X) and every SRAM word at the same
// value in both (drawn from the seed). Then, for +cycles=N clk cycles, the
// inputs take random values from $urandom (seed +seed=S): every valid at
// random, the readies mostly high, data at random, command words with a
// random operation (0 to 3) and a fragment count of 0 to 255, and register
// addresses mostly within the register map, so that BIST runs start, are
// refused and are read back. scan_en and scan_mode stay 0, as in
// functional operation; scan_in takes random values. The run is cut into
// windows of 8,192 cycles: commands are offered only in the first 3,072
// cycles of each, so that the command queue drains and a BIST start can
// run its March, and at the end of each window one of the two resets is
// asserted again for 8 cycles.
//
// Comparison: 0.4 ns after each clk rising edge, once both designs have
// settled, each output bit of u_rtl that is 0 or 1 must have the same value
// in u_netlist (an X of the RTL matches anything). These outputs are
// compared in every cycle: the valids, the readies, axi_bresp and
// axi_rresp. A data output is compared in the cycles in which the RTL's
// valid of its port is 1: be_rsp_data with be_rsp_valid, l2_spill_data with
// l2_spill_valid, cmd_done_data with cmd_done_valid, axi_rdata with
// axi_rvalid. scan_out is not compared: the RTL ties it low and the netlist
// carries the scan chains.
//
// Output lines start with "rtl_lockstep_tb: ". The first 20 differences are
// printed as "difference: PORT[BIT] in cycle C: rtl V, netlist V"; the run
// ends with "rtl_lockstep_tb: PASS: ..." and $finish, or with
// "rtl_lockstep_tb: FAIL: ..." and $fatal; a run stops at the end of the
// cycle in which its 20th difference is found. It also counts the cycles in
// which each data output was compared and the BIST runs that the RTL ended
// (u_rtl.u_bist.done), so that a run whose stimulus never reached a port
// or the BIST is seen in its log.
module rtl_lockstep_tb;

  localparam int RESET_CYCLES = 8;
  localparam int RESET_INTERVAL = 8192;
  localparam int COMMAND_CYCLES = 3072;
  localparam int PRINT_LIMIT = 20;

  // Clocks and resets
  logic clk;
  logic rclk;
  logic rst_n;
  logic rrst_n;
  longint cycle;

  // Inputs
  logic be_req_valid;
  logic [299:0] be_req_data;
  logic be_rsp_ready;
  logic l2_spill_ready;
  logic l2_fill_valid;
  logic [255:0] l2_fill_data;
  logic cmd_valid;
  logic [63:0] cmd_data;
  logic cmd_done_ready;
  logic axi_awvalid;
  logic [11:0] axi_awaddr;
  logic [2:0] axi_awprot;
  logic axi_wvalid;
  logic [31:0] axi_wdata;
  logic [3:0] axi_wstrb;
  logic axi_bready;
  logic axi_arvalid;
  logic [11:0] axi_araddr;
  logic [2:0] axi_arprot;
  logic axi_rready;
  logic scan_en;
  logic scan_mode;
  logic [15:0] scan_in;

  // Outputs of the RTL
  logic r_be_req_ready;
  logic r_be_rsp_valid;
  logic [211:0] r_be_rsp_data;
  logic r_l2_spill_valid;
  logic [255:0] r_l2_spill_data;
  logic r_l2_fill_ready;
  logic r_cmd_ready;
  logic r_cmd_done_valid;
  logic [31:0] r_cmd_done_data;
  logic r_axi_awready;
  logic r_axi_wready;
  logic r_axi_bvalid;
  logic [1:0] r_axi_bresp;
  logic r_axi_arready;
  logic r_axi_rvalid;
  logic [31:0] r_axi_rdata;
  logic [1:0] r_axi_rresp;
  logic [15:0] r_scan_out;

  // Outputs of the netlist
  logic n_be_req_ready;
  logic n_be_rsp_valid;
  logic [211:0] n_be_rsp_data;
  logic n_l2_spill_valid;
  logic [255:0] n_l2_spill_data;
  logic n_l2_fill_ready;
  logic n_cmd_ready;
  logic n_cmd_done_valid;
  logic [31:0] n_cmd_done_data;
  logic n_axi_awready;
  logic n_axi_wready;
  logic n_axi_bvalid;
  logic [1:0] n_axi_bresp;
  logic n_axi_arready;
  logic n_axi_rvalid;
  logic [31:0] n_axi_rdata;
  logic [1:0] n_axi_rresp;
  logic [15:0] n_scan_out;

  realgar_msu u_rtl (
    .clk            (clk),
    .rclk           (rclk),
    .rst_n          (rst_n),
    .rrst_n         (rrst_n),
    .be_req_valid   (be_req_valid),
    .be_req_ready   (r_be_req_ready),
    .be_req_data    (be_req_data),
    .be_rsp_valid   (r_be_rsp_valid),
    .be_rsp_ready   (be_rsp_ready),
    .be_rsp_data    (r_be_rsp_data),
    .l2_spill_valid (r_l2_spill_valid),
    .l2_spill_ready (l2_spill_ready),
    .l2_spill_data  (r_l2_spill_data),
    .l2_fill_valid  (l2_fill_valid),
    .l2_fill_ready  (r_l2_fill_ready),
    .l2_fill_data   (l2_fill_data),
    .cmd_valid      (cmd_valid),
    .cmd_ready      (r_cmd_ready),
    .cmd_data       (cmd_data),
    .cmd_done_valid (r_cmd_done_valid),
    .cmd_done_ready (cmd_done_ready),
    .cmd_done_data  (r_cmd_done_data),
    .axi_awvalid    (axi_awvalid),
    .axi_awready    (r_axi_awready),
    .axi_awaddr     (axi_awaddr),
    .axi_awprot     (axi_awprot),
    .axi_wvalid     (axi_wvalid),
    .axi_wready     (r_axi_wready),
    .axi_wdata      (axi_wdata),
    .axi_wstrb      (axi_wstrb),
    .axi_bvalid     (r_axi_bvalid),
    .axi_bready     (axi_bready),
    .axi_bresp      (r_axi_bresp),
    .axi_arvalid    (axi_arvalid),
    .axi_arready    (r_axi_arready),
    .axi_araddr     (axi_araddr),
    .axi_arprot     (axi_arprot),
    .axi_rvalid     (r_axi_rvalid),
    .axi_rready     (axi_rready),
    .axi_rdata      (r_axi_rdata),
    .axi_rresp      (r_axi_rresp),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (r_scan_out)
  );

  realgar_msu_netlist u_netlist (
    .clk            (clk),
    .rclk           (rclk),
    .rst_n          (rst_n),
    .rrst_n         (rrst_n),
    .be_req_valid   (be_req_valid),
    .be_req_ready   (n_be_req_ready),
    .be_req_data    (be_req_data),
    .be_rsp_valid   (n_be_rsp_valid),
    .be_rsp_ready   (be_rsp_ready),
    .be_rsp_data    (n_be_rsp_data),
    .l2_spill_valid (n_l2_spill_valid),
    .l2_spill_ready (l2_spill_ready),
    .l2_spill_data  (n_l2_spill_data),
    .l2_fill_valid  (l2_fill_valid),
    .l2_fill_ready  (n_l2_fill_ready),
    .l2_fill_data   (l2_fill_data),
    .cmd_valid      (cmd_valid),
    .cmd_ready      (n_cmd_ready),
    .cmd_data       (cmd_data),
    .cmd_done_valid (n_cmd_done_valid),
    .cmd_done_ready (cmd_done_ready),
    .cmd_done_data  (n_cmd_done_data),
    .axi_awvalid    (axi_awvalid),
    .axi_awready    (n_axi_awready),
    .axi_awaddr     (axi_awaddr),
    .axi_awprot     (axi_awprot),
    .axi_wvalid     (axi_wvalid),
    .axi_wready     (n_axi_wready),
    .axi_wdata      (axi_wdata),
    .axi_wstrb      (axi_wstrb),
    .axi_bvalid     (n_axi_bvalid),
    .axi_bready     (axi_bready),
    .axi_bresp      (n_axi_bresp),
    .axi_arvalid    (axi_arvalid),
    .axi_arready    (n_axi_arready),
    .axi_araddr     (axi_araddr),
    .axi_arprot     (axi_arprot),
    .axi_rvalid     (n_axi_rvalid),
    .axi_rready     (axi_rready),
    .axi_rdata      (n_axi_rdata),
    .axi_rresp      (n_axi_rresp),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (n_scan_out)
  );

  // Comparison
  longint differences;
  longint compared_bits;
  longint be_rsp_cycles;
  longint spill_cycles;
  longint done_cycles;
  longint rdata_cycles;
  longint bist_runs;

  task automatic compare(input string port, input logic [299:0] rtl_value, input logic [299:0] netlist_value,
                         input int width);
    for (int bit_index = 0; bit_index < width; bit_index++) begin
      if (rtl_value[bit_index] === 1'b0 || rtl_value[bit_index] === 1'b1) begin
        compared_bits = compared_bits + 1;
        if (netlist_value[bit_index] !== rtl_value[bit_index]) begin
          differences = differences + 1;
          if (differences <= PRINT_LIMIT) begin
            $display("rtl_lockstep_tb: difference: %s[%0d] in cycle %0d: rtl %b, netlist %b", port, bit_index, cycle,
                     rtl_value[bit_index], netlist_value[bit_index]);
          end
        end
      end
    end
  endtask

  task automatic compare_outputs();
    compare("be_req_ready", r_be_req_ready, n_be_req_ready, 1);
    compare("be_rsp_valid", r_be_rsp_valid, n_be_rsp_valid, 1);
    compare("l2_spill_valid", r_l2_spill_valid, n_l2_spill_valid, 1);
    compare("l2_fill_ready", r_l2_fill_ready, n_l2_fill_ready, 1);
    compare("cmd_ready", r_cmd_ready, n_cmd_ready, 1);
    compare("cmd_done_valid", r_cmd_done_valid, n_cmd_done_valid, 1);
    compare("axi_awready", r_axi_awready, n_axi_awready, 1);
    compare("axi_wready", r_axi_wready, n_axi_wready, 1);
    compare("axi_bvalid", r_axi_bvalid, n_axi_bvalid, 1);
    compare("axi_bresp", r_axi_bresp, n_axi_bresp, 2);
    compare("axi_arready", r_axi_arready, n_axi_arready, 1);
    compare("axi_rvalid", r_axi_rvalid, n_axi_rvalid, 1);
    compare("axi_rresp", r_axi_rresp, n_axi_rresp, 2);
    if (r_be_rsp_valid === 1'b1) begin
      be_rsp_cycles = be_rsp_cycles + 1;
      compare("be_rsp_data", r_be_rsp_data, n_be_rsp_data, 212);
    end
    if (r_l2_spill_valid === 1'b1) begin
      spill_cycles = spill_cycles + 1;
      compare("l2_spill_data", r_l2_spill_data, n_l2_spill_data, 256);
    end
    if (r_cmd_done_valid === 1'b1) begin
      done_cycles = done_cycles + 1;
      compare("cmd_done_data", r_cmd_done_data, n_cmd_done_data, 32);
    end
    if (r_axi_rvalid === 1'b1) begin
      rdata_cycles = rdata_cycles + 1;
      compare("axi_rdata", r_axi_rdata, n_axi_rdata, 32);
    end
    if (u_rtl.u_bist.done === 1'b1) begin
      bist_runs = bist_runs + 1;
    end
  endtask

  // Random inputs
  function automatic logic [31:0] random_bits();
    return $urandom();
  endfunction

  function automatic logic chance(input int percent);
    return $urandom_range(99) < percent;
  endfunction

  // A register address: mostly one of the eight words of the map, else any
  function automatic logic [11:0] register_address();
    if (chance(90)) begin
      return {7'd0, 3'($urandom_range(7)), 2'd0};
    end
    return 12'(random_bits());
  endfunction

  task automatic drive_clk_inputs();
    logic command_window;
    command_window = cycle % RESET_INTERVAL < COMMAND_CYCLES;
    be_req_valid = chance(command_window ? 40 : 20);
    for (int word = 0; word < 10; word++) begin
      be_req_data[word * 32 +: 32] = random_bits();
    end
    be_rsp_ready = chance(80);
    l2_spill_ready = chance(80);
    l2_fill_valid = chance(40);
    for (int word = 0; word < 8; word++) begin
      l2_fill_data[word * 32 +: 32] = random_bits();
    end
    cmd_valid = command_window && chance(10);
    cmd_data = {random_bits(), random_bits()};
    cmd_data[3:0] = 4'($urandom_range(3));
    cmd_data[44:32] = 13'($urandom_range(255));
    cmd_done_ready = chance(80);
    scan_in = 16'(random_bits());
  endtask

  task automatic drive_rclk_inputs();
    axi_awvalid = chance(10);
    axi_awaddr = register_address();
    axi_awprot = 3'(random_bits());
    axi_wvalid = chance(10);
    axi_wdata = random_bits();
    axi_wstrb = 4'(random_bits());
    axi_bready = chance(80);
    axi_arvalid = chance(10);
    axi_araddr = register_address();
    axi_arprot = 3'(random_bits());
    axi_rready = chance(80);
  endtask

  // Start contents of the SRAMs
  // Every word of every macro starts at the same value in both designs,
  // drawn from +seed, the kind of bank, the bank and the address. Unwritten
  // words would otherwise read X, which the netlist spreads into control
  // that the RTL's "if" takes as false.
  function automatic logic [31:0] memory_word(input int kind, input int bank, input int address);
    int start;
    logic [31:0] mixed;
    start = 1;
    void'($value$plusargs("seed=%d", start));
    mixed = 32'(start) * 32'h9E3779B1;
    mixed = (mixed ^ 32'(kind * 1024 + bank * 256 + address)) * 32'h85EBCA6B;
    mixed = (mixed ^ (mixed >> 13)) * 32'hC2B2AE35;
    return mixed ^ (mixed >> 16);
  endfunction

  for (genvar bank = 0; bank < 16; bank++) begin : g_fill_ptr
    initial begin
      for (int address = 0; address < 64; address++) begin
        u_rtl.g_ptr[bank].u_ptr_bank.u_sram.u_macro.memory[address] = 21'(memory_word(0, bank, address));
      end
    end
  end

  for (genvar bank = 0; bank < 8; bank++) begin : g_fill_col
    initial begin
      for (int address = 0; address < 256; address++) begin
        u_rtl.g_col[bank].u_col_bank.u_sram.u_macro.memory[address] = memory_word(1, bank, address);
      end
    end
  end

  initial begin
    for (int address = 0; address < 64; address++) begin
      u_netlist.\g_ptr[0].u_ptr_bank.u_sram.u_macro .memory[address] = 21'(memory_word(0, 0, address));
      u_netlist.\g_ptr[1].u_ptr_bank.u_sram.u_macro .memory[address] = 21'(memory_word(0, 1, address));
      u_netlist.\g_ptr[2].u_ptr_bank.u_sram.u_macro .memory[address] = 21'(memory_word(0, 2, address));
      u_netlist.\g_ptr[3].u_ptr_bank.u_sram.u_macro .memory[address] = 21'(memory_word(0, 3, address));
      u_netlist.\g_ptr[4].u_ptr_bank.u_sram.u_macro .memory[address] = 21'(memory_word(0, 4, address));
      u_netlist.\g_ptr[5].u_ptr_bank.u_sram.u_macro .memory[address] = 21'(memory_word(0, 5, address));
      u_netlist.\g_ptr[6].u_ptr_bank.u_sram.u_macro .memory[address] = 21'(memory_word(0, 6, address));
      u_netlist.\g_ptr[7].u_ptr_bank.u_sram.u_macro .memory[address] = 21'(memory_word(0, 7, address));
      u_netlist.\g_ptr[8].u_ptr_bank.u_sram.u_macro .memory[address] = 21'(memory_word(0, 8, address));
      u_netlist.\g_ptr[9].u_ptr_bank.u_sram.u_macro .memory[address] = 21'(memory_word(0, 9, address));
      u_netlist.\g_ptr[10].u_ptr_bank.u_sram.u_macro .memory[address] = 21'(memory_word(0, 10, address));
      u_netlist.\g_ptr[11].u_ptr_bank.u_sram.u_macro .memory[address] = 21'(memory_word(0, 11, address));
      u_netlist.\g_ptr[12].u_ptr_bank.u_sram.u_macro .memory[address] = 21'(memory_word(0, 12, address));
      u_netlist.\g_ptr[13].u_ptr_bank.u_sram.u_macro .memory[address] = 21'(memory_word(0, 13, address));
      u_netlist.\g_ptr[14].u_ptr_bank.u_sram.u_macro .memory[address] = 21'(memory_word(0, 14, address));
      u_netlist.\g_ptr[15].u_ptr_bank.u_sram.u_macro .memory[address] = 21'(memory_word(0, 15, address));
    end
    for (int address = 0; address < 256; address++) begin
      u_netlist.\g_col[0].u_col_bank.u_sram.u_macro .memory[address] = memory_word(1, 0, address);
      u_netlist.\g_col[1].u_col_bank.u_sram.u_macro .memory[address] = memory_word(1, 1, address);
      u_netlist.\g_col[2].u_col_bank.u_sram.u_macro .memory[address] = memory_word(1, 2, address);
      u_netlist.\g_col[3].u_col_bank.u_sram.u_macro .memory[address] = memory_word(1, 3, address);
      u_netlist.\g_col[4].u_col_bank.u_sram.u_macro .memory[address] = memory_word(1, 4, address);
      u_netlist.\g_col[5].u_col_bank.u_sram.u_macro .memory[address] = memory_word(1, 5, address);
      u_netlist.\g_col[6].u_col_bank.u_sram.u_macro .memory[address] = memory_word(1, 6, address);
      u_netlist.\g_col[7].u_col_bank.u_sram.u_macro .memory[address] = memory_word(1, 7, address);
    end
  end

  // Clocks: rclk toggles at every clk rising edge, in the same time step, so
  // that its rising edges fall on every second clk rising edge
  initial begin
    clk = 0;
    rclk = 0;
    cycle = 0;
    forever begin
      #0.5;
      cycle = cycle + 1;
      clk = 1;
      rclk = !rclk;
      #0.5;
      clk = 0;
    end
  end

  // Stimulus and comparison
  longint cycles;
  int seed;
  int random_state;
  int reset_choice;
  int reset_left;
  initial begin
    cycles = 20000;
    seed = 1;
    void'($value$plusargs("cycles=%d", cycles));
    void'($value$plusargs("seed=%d", seed));
    random_state = seed;
    void'($urandom(random_state));
    differences = 0;
    compared_bits = 0;
    be_rsp_cycles = 0;
    spill_cycles = 0;
    done_cycles = 0;
    rdata_cycles = 0;
    bist_runs = 0;
    scan_en = 0;
    scan_mode = 0;
    rst_n = 0;
    rrst_n = 0;
    drive_clk_inputs();
    drive_rclk_inputs();
    reset_left = RESET_CYCLES;
    reset_choice = 0;
    while (cycle < cycles + RESET_CYCLES && differences < PRINT_LIMIT) begin
      @(posedge clk);
      #0.4;
      compare_outputs();
      #0.1;
      // The next cycle's inputs, from the falling edge
      if (reset_left > 0) begin
        reset_left = reset_left - 1;
        if (reset_left == 0) begin
          rst_n = 1;
          rrst_n = 1;
        end
      end else if (cycle % RESET_INTERVAL == 0) begin
        reset_choice = $urandom_range(1);
        reset_left = RESET_CYCLES;
        if (reset_choice == 0) begin
          rst_n = 0;
        end else begin
          rrst_n = 0;
        end
      end
      drive_clk_inputs();
      if (rclk) begin
        drive_rclk_inputs();
      end
    end
    $display("rtl_lockstep_tb: compared cycles with valid data: be_rsp %0d, l2_spill %0d, cmd_done %0d, axi_r %0d",
             be_rsp_cycles, spill_cycles, done_cycles, rdata_cycles);
    $display("rtl_lockstep_tb: BIST runs ended in the RTL: %0d", bist_runs);
    if (differences != 0) begin
      $display("rtl_lockstep_tb: FAIL: %0d differences in %0d compared output bits by cycle %0d, seed %0d",
               differences, compared_bits, cycle, seed);
      $fatal(1);
    end
    $display("rtl_lockstep_tb: PASS: %0d output bits compared over %0d cycles, seed %0d, no difference",
             compared_bits, cycles, seed);
    $finish;
  end

endmodule
