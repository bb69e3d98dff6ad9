// Four-state reset check of realgar_msu. Every register starts unknown (X),
// as Icarus Verilog leaves it. After a reset, no control output may be X or Z.
//
// Three instances of the top run side by side on the same clocks and idle
// inputs, each with its own rst_n and rrst_n:
//
//   g_run[0] (cases 1, 4 and 5)
//     case 1: from power-up, rst_n and rrst_n asserted together and released
//             together. Every control output is checked.
//     case 4: then rst_n alone, asserted and released while rrst_n stays
//             high. Both domains were reset in case 1, so every control
//             output is checked.
//     case 5: then rrst_n alone, asserted and released while rst_n stays
//             high. Every control output is checked.
//   g_run[1] (case 2)
//     case 2: from power-up, only rst_n asserted and released; rrst_n is
//             high from time 0. The rclk domain was never reset and stays X,
//             so only the clk-domain outputs (be_, l2_, cmd_) and the scan
//             outputs are checked. Unknown axi_ outputs are printed as notes.
//   g_run[2] (case 3)
//     case 3: from power-up, only rrst_n asserted and released; rst_n is high
//             from time 0. Only the rclk-domain outputs (axi_) and the scan
//             outputs are checked. Unknown clk-domain outputs are notes.
//
// Each reset is held low for its minimum (interface document, Resets): 4 clk
// cycles for rst_n and 2 rclk cycles for rrst_n. After the release the bench
// waits the synchronizer depth (3 edges) plus the 8 edges within which the
// readies rise again, counted on rclk, the slower clock, and then samples the
// outputs in each of 16 clk cycles.
//
// Inputs are idle: every valid input low, every ready input high (a parent
// that would take any response at once), data inputs 0, scan_en, scan_mode
// and scan_in 0.
//
// Control outputs are chosen from the full list of the top's outputs (see
// check_all_outputs below) by this rule: the last field of the name, after
// its last underscore, ends in valid, ready, resp, busy, done or error; and
// the scan outputs, which the RTL ties to 0 until the chains are stitched.
// The other outputs are data qualified by a valid (be_rsp_data,
// l2_spill_data, cmd_done_data, axi_rdata); an unknown one is printed as a
// note. The list is compared with the ports of rtl/realgar_msu.v by
// checks/reset_x.sh before the result counts.
//
// Four-state RTL simulation is optimistic where an unknown condition
// selects: an "if" on X takes its else branch. In case 2, for example, the
// never-reset BIST start toggle from the rclk domain reaches msu_cmd as X and
// is dropped by such an "if". The check therefore shows the unknowns that
// the RTL spreads, not every one that a netlist simulation would.
//
// Finding: on the RTL before the fix, axi_bresp and axi_rresp were unknown
// after every reset that includes the rclk domain's, since msu_regs loaded
// b_response and r_response only when it answered a write or a read. Both
// registers now reset to OKAY, and the check passes.
//
// Output lines start with "reset_x_tb: ". A checked output found unknown is
// reported once per case as "case N: NAME is unknown (value) at T", and the
// run ends with "reset_x_tb: PASS: ..." and $finish, or with
// "reset_x_tb: FAIL: ..." and $fatal.
`timescale 1ns / 1ps

module reset_x_tb;

  localparam realtime PERIOD = 1ns;
  localparam realtime DRIVE_DELAY = PERIOD * 0.2;
  localparam realtime SAMPLE_DELAY = PERIOD * 0.6;
  localparam int CORE_RESET_CYCLES = 4;
  localparam int REGISTER_RESET_CYCLES = 2;
  localparam int SYNC_DEPTH = 3;
  localparam int OPEN_EDGES = 8;
  localparam int CHECK_CYCLES = 16;
  localparam int WATCHDOG_CYCLES = 2000;

  localparam int CASES = 5;
  localparam int INSTANCES = 3;
  localparam int OUTPUTS = 18;
  localparam int MAX_WIDTH = 256;

  // Domains of the outputs, as a bit mask of the resets that define them
  localparam int DOMAIN_CORE = 1;
  localparam int DOMAIN_REGISTER = 2;
  localparam int DOMAIN_TEST = 0;
  localparam int DOMAIN_NONE = -1;

  // Clocks: rclk toggles at every rising edge of clk, so it rises with
  // every second one, in the same time step
  reg clk;
  reg rclk;
  int clk_cycles;

  initial begin
    clk = 1'b0;
    rclk = 1'b0;
    clk_cycles = 0;
    forever begin
      #(PERIOD / 2);
      clk = 1'b1;
      rclk = ~rclk;
      clk_cycles = clk_cycles + 1;
      #(PERIOD / 2);
      clk = 1'b0;
    end
  end

  // Idle inputs, shared by all instances
  reg          valid_idle;
  reg          ready_idle;
  reg  [299:0] be_req_data;
  reg  [255:0] l2_fill_data;
  reg  [63:0]  cmd_data;
  reg  [11:0]  axi_address;
  reg  [2:0]   axi_prot;
  reg  [31:0]  axi_wdata;
  reg  [3:0]   axi_wstrb;
  reg          scan_en;
  reg          scan_mode;
  reg  [15:0]  scan_in;

  initial begin
    valid_idle = 1'b0;
    ready_idle = 1'b1;
    be_req_data = 300'd0;
    l2_fill_data = 256'd0;
    cmd_data = 64'd0;
    axi_address = 12'd0;
    axi_prot = 3'd0;
    axi_wdata = 32'd0;
    axi_wstrb = 4'd0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = 16'd0;
  end

  // The rule for control outputs
  function automatic bit ends_with(input string text, input string suffix);
    if (text.len() < suffix.len()) begin
      return 1'b0;
    end
    return text.substr(text.len() - suffix.len(), text.len() - 1) == suffix;
  endfunction

  function automatic bit starts_with(input string text, input string prefix);
    if (text.len() < prefix.len()) begin
      return 1'b0;
    end
    return text.substr(0, prefix.len() - 1) == prefix;
  endfunction

  function automatic string last_field(input string name);
    int start;
    start = 0;
    for (int k = 0; k < name.len(); k = k + 1) begin
      if (name[k] == "_") begin
        start = k + 1;
      end
    end
    return name.substr(start, name.len() - 1);
  endfunction

  function automatic bit is_control(input string name);
    string field;
    field = last_field(name);
    return ends_with(field, "valid") || ends_with(field, "ready") || ends_with(field, "resp")
      || ends_with(field, "busy") || ends_with(field, "done") || ends_with(field, "error")
      || starts_with(name, "scan_");
  endfunction

  // Domain of an output by its port prefix
  function automatic int domain_of(input string name);
    if (starts_with(name, "be_") || starts_with(name, "l2_") || starts_with(name, "cmd_")) begin
      return DOMAIN_CORE;
    end
    if (starts_with(name, "axi_")) begin
      return DOMAIN_REGISTER;
    end
    if (starts_with(name, "scan_")) begin
      return DOMAIN_TEST;
    end
    return DOMAIN_NONE;
  endfunction

  function automatic string domain_name(input int domain);
    case (domain)
      DOMAIN_CORE: return "clk domain";
      DOMAIN_REGISTER: return "rclk domain";
      DOMAIN_TEST: return "test";
      default: return "no domain";
    endcase
  endfunction

  // Value of the low width bits as text, one character per bit
  function automatic string bits_text(input logic [MAX_WIDTH-1:0] value, input int width);
    string text;
    text = "";
    for (int k = width - 1; k >= 0; k = k - 1) begin
      case (value[k])
        1'b0: text = {text, "0"};
        1'b1: text = {text, "1"};
        1'bz: text = {text, "z"};
        default: text = {text, "x"};
      endcase
    end
    return text;
  endfunction

  // Results, all two-state and therefore 0 from the start. Each output is
  // reported at most once per case.
  int failures;
  int output_checks;
  int checked_in_case [1:CASES];
  int unknown_in_case [1:CASES];
  bit reported [1:CASES][0:OUTPUTS-1];
  bit counted [1:CASES][0:OUTPUTS-1];
  int control_outputs;
  int instances_done;

  initial begin
    $timeformat(-9, 1, " ns", 0);
  end

  // One output in one sample of a case. Case 0 only lists the output and
  // its class. reset_domains is the mask of the domains reset in the case.
  task automatic check_output(input int case_number, input int reset_domains, input int index,
                              input string name, input int width, input logic [MAX_WIDTH-1:0] value);
    bit control;
    bit unknown;
    int domain;
    bit domain_reset;
    string class_name;
    control = is_control(name);
    domain = domain_of(name);
    unknown = (^value) === 1'bx;
    domain_reset = (domain & reset_domains) == domain;
    if (case_number == 0) begin
      class_name = "data";
      if (control) begin
        class_name = "control";
        control_outputs = control_outputs + 1;
      end
      $display("reset_x_tb: output %s %0d %s %s", name, width, class_name, domain_name(domain));
      if (domain == DOMAIN_NONE) begin
        $display("reset_x_tb: error: output %s has no known port prefix", name);
        failures = failures + 1;
      end
    end else begin
      if (control && domain_reset) begin
        output_checks = output_checks + 1;
        if (!counted[case_number][index]) begin
          counted[case_number][index] = 1'b1;
          checked_in_case[case_number] = checked_in_case[case_number] + 1;
        end
      end
      if (unknown && !reported[case_number][index]) begin
        reported[case_number][index] = 1'b1;
        if (control && domain_reset) begin
          $display("reset_x_tb: case %0d: %s is unknown (%s) at %0t", case_number, name,
                   bits_text(value, width), $time);
          unknown_in_case[case_number] = unknown_in_case[case_number] + 1;
          failures = failures + 1;
        end else if (control) begin
          $display("reset_x_tb: case %0d: note: %s is unknown, not checked: its %s was not reset",
                   case_number, name, domain_name(domain));
        end else begin
          $display("reset_x_tb: case %0d: note: %s is unknown, not checked: data", case_number, name);
        end
      end
    end
  endtask

  // One instance of the top for each reset sequence
  genvar run;
  generate
    for (run = 0; run < INSTANCES; run = run + 1) begin : g_run
      reg          rst_n;
      reg          rrst_n;
      wire         be_req_ready;
      wire         be_rsp_valid;
      wire [211:0] be_rsp_data;
      wire         l2_spill_valid;
      wire [255:0] l2_spill_data;
      wire         l2_fill_ready;
      wire         cmd_ready;
      wire         cmd_done_valid;
      wire [31:0]  cmd_done_data;
      wire         axi_awready;
      wire         axi_wready;
      wire         axi_bvalid;
      wire [1:0]   axi_bresp;
      wire         axi_arready;
      wire         axi_rvalid;
      wire [31:0]  axi_rdata;
      wire [1:0]   axi_rresp;
      wire [15:0]  scan_out;

      realgar_msu u_msu (
        .clk            (clk),
        .rclk           (rclk),
        .rst_n          (rst_n),
        .rrst_n         (rrst_n),
        .be_req_valid   (valid_idle),
        .be_req_ready   (be_req_ready),
        .be_req_data    (be_req_data),
        .be_rsp_valid   (be_rsp_valid),
        .be_rsp_ready   (ready_idle),
        .be_rsp_data    (be_rsp_data),
        .l2_spill_valid (l2_spill_valid),
        .l2_spill_ready (ready_idle),
        .l2_spill_data  (l2_spill_data),
        .l2_fill_valid  (valid_idle),
        .l2_fill_ready  (l2_fill_ready),
        .l2_fill_data   (l2_fill_data),
        .cmd_valid      (valid_idle),
        .cmd_ready      (cmd_ready),
        .cmd_data       (cmd_data),
        .cmd_done_valid (cmd_done_valid),
        .cmd_done_ready (ready_idle),
        .cmd_done_data  (cmd_done_data),
        .axi_awvalid    (valid_idle),
        .axi_awready    (axi_awready),
        .axi_awaddr     (axi_address),
        .axi_awprot     (axi_prot),
        .axi_wvalid     (valid_idle),
        .axi_wready     (axi_wready),
        .axi_wdata      (axi_wdata),
        .axi_wstrb      (axi_wstrb),
        .axi_bvalid     (axi_bvalid),
        .axi_bready     (ready_idle),
        .axi_bresp      (axi_bresp),
        .axi_arvalid    (valid_idle),
        .axi_arready    (axi_arready),
        .axi_araddr     (axi_address),
        .axi_arprot     (axi_prot),
        .axi_rvalid     (axi_rvalid),
        .axi_rready     (ready_idle),
        .axi_rdata      (axi_rdata),
        .axi_rresp      (axi_rresp),
        .scan_en        (scan_en),
        .scan_mode      (scan_mode),
        .scan_in        (scan_in),
        .scan_out       (scan_out)
      );

      // Every output of the top, in the order of its port list
      task automatic check_all_outputs(input int case_number, input int reset_domains);
        check_output(case_number, reset_domains, 0, "be_req_ready", 1, be_req_ready);
        check_output(case_number, reset_domains, 1, "be_rsp_valid", 1, be_rsp_valid);
        check_output(case_number, reset_domains, 2, "be_rsp_data", 212, be_rsp_data);
        check_output(case_number, reset_domains, 3, "l2_spill_valid", 1, l2_spill_valid);
        check_output(case_number, reset_domains, 4, "l2_spill_data", 256, l2_spill_data);
        check_output(case_number, reset_domains, 5, "l2_fill_ready", 1, l2_fill_ready);
        check_output(case_number, reset_domains, 6, "cmd_ready", 1, cmd_ready);
        check_output(case_number, reset_domains, 7, "cmd_done_valid", 1, cmd_done_valid);
        check_output(case_number, reset_domains, 8, "cmd_done_data", 32, cmd_done_data);
        check_output(case_number, reset_domains, 9, "axi_awready", 1, axi_awready);
        check_output(case_number, reset_domains, 10, "axi_wready", 1, axi_wready);
        check_output(case_number, reset_domains, 11, "axi_bvalid", 1, axi_bvalid);
        check_output(case_number, reset_domains, 12, "axi_bresp", 2, axi_bresp);
        check_output(case_number, reset_domains, 13, "axi_arready", 1, axi_arready);
        check_output(case_number, reset_domains, 14, "axi_rvalid", 1, axi_rvalid);
        check_output(case_number, reset_domains, 15, "axi_rdata", 32, axi_rdata);
        check_output(case_number, reset_domains, 16, "axi_rresp", 2, axi_rresp);
        check_output(case_number, reset_domains, 17, "scan_out", 16, scan_out);
      endtask

      // Wait for the synchronizers and the readies, then sample in each of
      // CHECK_CYCLES clk cycles
      task automatic settle_and_check(input int case_number, input int reset_domains, input string what);
        repeat (SYNC_DEPTH + OPEN_EDGES) @(posedge rclk);
        repeat (CHECK_CYCLES) begin
          #(SAMPLE_DELAY);
          check_all_outputs(case_number, reset_domains);
          @(posedge clk);
        end
        $display("reset_x_tb: case %0d (%s): %0d control outputs checked in %0d cycles, %0d unknown",
                 case_number, what, checked_in_case[case_number], CHECK_CYCLES, unknown_in_case[case_number]);
      endtask

      initial begin
        case (run)
          0: begin
            // Case 1: both resets from power-up. Four clk edges hold rst_n
            // low for its minimum and rrst_n for two rclk edges.
            rst_n = 1'b0;
            rrst_n = 1'b0;
            check_all_outputs(0, 0);
            repeat (CORE_RESET_CYCLES) @(posedge clk);
            #(DRIVE_DELAY);
            rst_n = 1'b1;
            rrst_n = 1'b1;
            settle_and_check(1, DOMAIN_CORE | DOMAIN_REGISTER, "rst_n and rrst_n from power-up");
            // Case 4: rst_n alone after case 1
            @(posedge clk);
            #(DRIVE_DELAY);
            rst_n = 1'b0;
            repeat (CORE_RESET_CYCLES) @(posedge clk);
            #(DRIVE_DELAY);
            rst_n = 1'b1;
            settle_and_check(4, DOMAIN_CORE | DOMAIN_REGISTER, "rst_n alone after case 1");
            // Case 5: rrst_n alone after case 4
            @(posedge rclk);
            #(DRIVE_DELAY);
            rrst_n = 1'b0;
            repeat (REGISTER_RESET_CYCLES) @(posedge rclk);
            #(DRIVE_DELAY);
            rrst_n = 1'b1;
            settle_and_check(5, DOMAIN_CORE | DOMAIN_REGISTER, "rrst_n alone after case 4");
          end
          1: begin
            // Case 2: only rst_n from power-up, rrst_n high from time 0
            rst_n = 1'b0;
            rrst_n = 1'b1;
            repeat (CORE_RESET_CYCLES) @(posedge clk);
            #(DRIVE_DELAY);
            rst_n = 1'b1;
            settle_and_check(2, DOMAIN_CORE, "rst_n alone from power-up");
          end
          default: begin
            // Case 3: only rrst_n from power-up, rst_n high from time 0
            rst_n = 1'b1;
            rrst_n = 1'b0;
            repeat (REGISTER_RESET_CYCLES) @(posedge rclk);
            #(DRIVE_DELAY);
            rrst_n = 1'b1;
            settle_and_check(3, DOMAIN_REGISTER, "rrst_n alone from power-up");
          end
        endcase
        instances_done = instances_done + 1;
      end
    end
  endgenerate

  // Result
  initial begin
    wait (instances_done == INSTANCES);
    if (failures == 0) begin
      $display("reset_x_tb: PASS: %0d cases, %0d control outputs of %0d outputs, %0d output samples, none unknown",
               CASES, control_outputs, OUTPUTS, output_checks);
      $finish;
    end else begin
      $display("reset_x_tb: FAIL: %0d unknown control outputs, counted once per case, in %0d cases (%0d control outputs of %0d outputs, %0d output samples)",
               failures, CASES, control_outputs, OUTPUTS, output_checks);
      $fatal(1, "reset_x_tb: control outputs unknown after reset");
    end
  end

  // Watchdog
  initial begin
    wait (clk_cycles >= WATCHDOG_CYCLES);
    $display("reset_x_tb: FAIL: time-out after %0d clk cycles", clk_cycles);
    $fatal(1, "reset_x_tb: time-out");
  end

endmodule
