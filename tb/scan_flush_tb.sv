// Scan shift through every chain of a netlist of realgar_msu. The chain
// file (+chains=FILE) gives each chain's length in flops and whether it
// inverts, as checks/scan_flush.tcl traced them in the same netlist. A random
// pattern (+pattern_length=N, default 64 bits) goes into every scan_in, and
// each scan_out must give it back after exactly its chain's length in
// cycles, with no unknown in between.
`timescale 1ns / 1ps

module scan_flush_tb;

  localparam int CHAINS = 16;
  localparam int MAX_CYCLES = 65536;
  localparam realtime PERIOD = 10ns;

  reg clk;
  reg rclk;
  reg rst_n;
  reg rrst_n;
  reg scan_en;
  reg scan_mode;
  reg [CHAINS-1:0] scan_in;
  wire [CHAINS-1:0] scan_out;

  // Functional inputs held low, outputs left open
  realgar_msu dut (
    .clk            (clk),
    .rclk           (rclk),
    .rst_n          (rst_n),
    .rrst_n         (rrst_n),
    .be_req_valid   (1'b0),
    .be_req_ready   (),
    .be_req_data    (300'd0),
    .be_rsp_valid   (),
    .be_rsp_ready   (1'b0),
    .be_rsp_data    (),
    .l2_spill_valid (),
    .l2_spill_ready (1'b0),
    .l2_spill_data  (),
    .l2_fill_valid  (1'b0),
    .l2_fill_ready  (),
    .l2_fill_data   (256'd0),
    .cmd_valid      (1'b0),
    .cmd_ready      (),
    .cmd_data       (64'd0),
    .cmd_done_valid (),
    .cmd_done_ready (1'b0),
    .cmd_done_data  (),
    .axi_awvalid    (1'b0),
    .axi_awready    (),
    .axi_awaddr     (12'd0),
    .axi_awprot     (3'd0),
    .axi_wvalid     (1'b0),
    .axi_wready     (),
    .axi_wdata      (32'd0),
    .axi_wstrb      (4'd0),
    .axi_bvalid     (),
    .axi_bready     (1'b0),
    .axi_bresp      (),
    .axi_arvalid    (1'b0),
    .axi_arready    (),
    .axi_araddr     (12'd0),
    .axi_arprot     (3'd0),
    .axi_rvalid     (),
    .axi_rready     (1'b0),
    .axi_rdata      (),
    .axi_rresp      (),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Chains, from the chain file
  int length [CHAINS];
  int inversion [CHAINS];
  int compared [CHAINS];
  int mismatches [CHAINS];
  int unknowns [CHAINS];
  int first_failing_shift [CHAINS];

  // Shift pattern: word k goes into the scan_in pins before edge k + 1
  logic [CHAINS-1:0] pattern [MAX_CYCLES];
  int pattern_length;
  int cycles;
  int edges;

  task automatic read_chains(input string path);
    int file;
    int chain;
    int chain_length;
    int chain_inversion;
    int fields;
    int seen [CHAINS];
    for (int index = 0; index < CHAINS; index++) begin
      seen[index] = 0;
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("scan_flush_tb: error: cannot open chain file %s", path);
      $finish;
    end
    while (!$feof(file)) begin
      fields = $fscanf(file, "%d %d %d\n", chain, chain_length, chain_inversion);
      if (fields != 3 || chain < 0 || chain >= CHAINS || chain_length < 1 || seen[chain]) begin
        $display("scan_flush_tb: error: bad line in chain file %s", path);
        $finish;
      end
      seen[chain] = 1;
      length[chain] = chain_length;
      inversion[chain] = chain_inversion;
    end
    $fclose(file);
    for (int index = 0; index < CHAINS; index++) begin
      if (!seen[index]) begin
        $display("scan_flush_tb: error: chain %0d missing from chain file %s", index, path);
        $finish;
      end
    end
  endtask

  // Each scan_out against the pattern word that entered its chain's length
  // of edges ago
  task automatic compare_outputs();
    int shift;
    logic expected;
    for (int chain = 0; chain < CHAINS; chain++) begin
      shift = edges - length[chain];
      if (shift >= 0 && shift < pattern_length) begin
        expected = pattern[shift][chain] ^ (inversion[chain] != 0);
        compared[chain]++;
        if (scan_out[chain] !== 1'b0 && scan_out[chain] !== 1'b1) begin
          unknowns[chain]++;
        end else if (scan_out[chain] !== expected) begin
          mismatches[chain]++;
        end
        if (scan_out[chain] !== expected && first_failing_shift[chain] < 0) begin
          first_failing_shift[chain] = shift;
        end
      end
    end
  endtask

  initial begin
    string chain_path;
    int seed;
    int longest;

    // Scan shift mode, resets inactive, rclk the same clock as clk
    clk = 1'b0;
    rclk = 1'b0;
    rst_n = 1'b1;
    rrst_n = 1'b1;
    scan_en = 1'b1;
    scan_mode = 1'b1;
    scan_in = '0;

    if (!$value$plusargs("chains=%s", chain_path)) begin
      $display("scan_flush_tb: error: no +chains=FILE");
      $finish;
    end
    read_chains(chain_path);
    seed = 1;

    // Every bit of the pattern passes through every flop of its chain
    if (!$value$plusargs("pattern_length=%d", pattern_length)) begin
      pattern_length = 64;
    end
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      longest = length[chain] > longest ? length[chain] : longest;
      compared[chain] = 0;
      mismatches[chain] = 0;
      unknowns[chain] = 0;
      first_failing_shift[chain] = -1;
    end
    cycles = longest + pattern_length;
    if (cycles > MAX_CYCLES) begin
      $display("scan_flush_tb: error: %0d cycles needed, at most %0d", cycles, MAX_CYCLES);
      $finish;
    end
    for (int index = 0; index < cycles; index++) begin
      pattern[index] = $random(seed);
    end

    // Inputs change a quarter period before the rising edge, outputs are
    // compared a quarter period after the falling edge
    edges = 0;
    #(PERIOD);
    repeat (cycles) begin
      scan_in = pattern[edges];
      #(PERIOD / 4);
      clk = 1'b1;
      rclk = 1'b1;
      edges++;
      #(PERIOD / 2);
      clk = 1'b0;
      rclk = 1'b0;
      #(PERIOD / 4);
      compare_outputs();
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan_flush_tb: chain %0d length %0d inversion %0d compared %0d mismatches %0d unknowns %0d first_failing_shift %0d",
               chain, length[chain], inversion[chain], compared[chain], mismatches[chain], unknowns[chain],
               first_failing_shift[chain]);
    end
    $display("scan_flush_tb: done after %0d edges", edges);
    $finish;
  end

endmodule
