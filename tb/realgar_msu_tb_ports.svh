// Drivers and monitors of the clk ports (be_, l2_, cmd_) and the rclk port
// (axi_). The clk monitor runs once a cycle at the sample point and handles
// every handshake of the coming edge in a fixed order.

static function automatic logic [299:0] random_request_bits();
  logic [299:0] bits;
  for (int part = 0; part < 10; part++) begin
    /*verilator unroll_disable*/
    bits[30 * part +: 30] = $urandom();
  end
  return bits;
endfunction

static function automatic logic [255:0] random_beat();
  logic [255:0] bits;
  for (int part = 0; part < 8; part++) begin
    /*verilator unroll_disable*/
    bits[32 * part +: 32] = $urandom();
  end
  return bits;
endfunction

static task automatic initialize_inputs();
  rst_n_drive = 0;
  rrst_n_drive = 0;
  scan_mode_drive = 0;
  macros_disabled = 0;
  error_count = 0;
  bench_over = 0;
  core_closed_first = 3;
  core_closed_last = NEVER;
  regs_closed_first = 3;
  regs_closed_last = NEVER;
  monitors_on = 0;
  be_presenting = 0;
  be_gap_percent = 0;
  be_accepted = 0;
  be_rsp_ready_mode = 0;
  be_rsp_ready_percent = 100;
  be_rsp_ready_manual = 1;
  rsp_ready_low_edge = -1;
  be_last_accept_edge = -1;
  rsp_hold = 0;
  late_reported_start = -1;
  read_latency_max = 0;
  responses_checked = 0;
  check_read_latency = 1;
  spill_ready_mode = 0;
  spill_ready_percent = 100;
  spill_ready_manual = 1;
  spill_hold = 0;
  spill_capture_beats = 0;
  fill_valid_mode = 0;
  fill_valid_percent = 100;
  fill_valid_manual = 1;
  fill_presenting = 0;
  commands_issued = 0;
  cmd_presenting = 0;
  last_completion_edge = -1;
  cmd_done_ready_mode = 0;
  cmd_done_ready_percent = 100;
  cmd_done_ready_manual = 1;
  done_hold = 0;
  timing_enable = 0;
  refill_excess_max = -1000000;
  spill_excess_sum = 0;
  spills_timed = 0;
  refills_timed = 0;
  axi_write_busy = 0;
  axi_read_busy = 0;
  model_forget_all();
  model_reset_counters();
endtask

// Commands
static function automatic int issue_command(input logic [3:0] operation, input logic [15:0] tag,
                                     input int fragments, input int stream_first, input int stream_beats);
  int id;
  id = commands_issued;
  commands_issued++;
  if (id >= MAX_COMMANDS) begin
    report_error("bench: too many commands in one run");
    return 0;
  end
  command_word[id] = {19'($urandom()), 13'(fragments), tag, 12'($urandom()), operation};
  if (operation != OPERATION_REFILL) begin
    // F is ignored outside a refill; give it a value to ignore
    command_word[id][44:32] = 13'($urandom());
  end
  command_started[id] = 0;
  command_beats[id] = 0;
  command_expect_beats[id] = operation == OPERATION_REFILL ? beats_of(fragments) : 0;
  command_expect_fragments[id] = 0;
  command_stream_first[id] = stream_first;
  command_done_seen[id] = 0;
  command_completed[id] = 0;
  command_dropped[id] = 0;
  command_status_given[id] = 0;
  command_status[id] = -1;
  command_cycles[id] = 0;
  command_queue.push_back(id);
  if (operation == OPERATION_REFILL) begin
    for (int beat = 0; beat < stream_beats; beat++) begin
      /*verilator unroll_disable*/
      fill_queue.push_back(stream_first + beat);
      fill_owner.push_back(id);
    end
  end
  return id;
endfunction

static function automatic int issue_spill(input logic [15:0] tag);
  return issue_command(OPERATION_SPILL, tag, 0, 0, 0);
endfunction

static function automatic int issue_refill(input logic [15:0] tag, input int fragments, input int stream_first, input int stream_beats);
  return issue_command(OPERATION_REFILL, tag, fragments, stream_first, stream_beats);
endfunction

static function automatic bit arrays_owned();
  int id;
  if (pending_commands.size() == 0) begin
    return 0;
  end
  id = pending_commands[0];
  return command_started[id] && !command_done_seen[id];
endfunction


// Spill start: the stream the model tile gives at this point
static function automatic void start_spill(input int id);
  int fragments;
  int beats;
  command_started[id] = 1;
  spill_capture_beats = 0;
  if (!model_tile_entries_known()) begin
    report_error("bench: spill of a tile whose entries the model does not know");
    fragments = 1024;
    beats = beats_of(fragments);
    for (int beat = 0; beat < beats; beat++) begin
      /*verilator unroll_disable*/
      spill_expect[beat] = 0;
      spill_expect_mask[beat] = 0;
    end
  end else begin
    fragments = model_spill_words();
    beats = beats_of(fragments);
    for (int beat = 0; beat < beats; beat++) begin
      /*verilator unroll_disable*/
      pack_beat(beat, spill_expect[beat], spill_expect_mask[beat]);
    end
  end
  command_expect_fragments[id] = fragments;
  command_expect_beats[id] = beats;
endfunction

// First edge with cmd_done_valid high for a command
static function automatic void completion_seen(input int id, input longint edge_number);
  logic [3:0] operation;
  int fragments;
  int status;
  int bound;
  int excess;
  longint start;
  logic [4:0] flags;
  operation = command_word[id][3:0];
  command_done_seen[id] = 1;
  start = command_accept_edge[id] > last_completion_edge ? command_accept_edge[id] : last_completion_edge;
  command_cycles[id] = int'(edge_number - 1 - start);
  if (fill_valid_mode != 0 || cmd_done_ready_mode != 0 || be_last_accept_edge >= start) begin
    command_clean[id] = 0;
  end
  if (operation == OPERATION_SPILL) begin
    if (!command_started[id]) begin
      report_error($sformatf("spill tag %h completed without sending a beat", command_word[id][31:16]));
    end else if (command_beats[id] != command_expect_beats[id]) begin
      report_error($sformatf("spill tag %h sent %0d beats, expected 64 + ceil(%0d/8) = %0d",
                             command_word[id][31:16], command_beats[id], command_expect_fragments[id],
                             command_expect_beats[id]));
    end
    fragments = command_expect_fragments[id];
    command_status_expect[id] = STATUS_DONE;
    bound = 1024 / PIXELS_PER_CYCLE + 32 + fragments / 8;
    if (timing_enable) begin
      excess = command_cycles[id] - bound;
      spill_excess_sum += excess;
      spills_timed++;
      $display("spill F=%0d: %0d cycles, bound %0d", fragments, command_cycles[id], bound);
    end
  end else if (operation == OPERATION_REFILL) begin
    fragments = command_word[id][44:32];
    if (command_beats[id] != command_expect_beats[id]) begin
      report_error($sformatf("refill tag %h with F=%0d took %0d beats, expected %0d",
                             command_word[id][31:16], fragments, command_beats[id], command_expect_beats[id]));
    end
    model_refill(command_stream_first[id], command_expect_beats[id], fragments, 1, status, flags);
    model_errors = model_errors | flags;
    if (command_status_given[id]) begin
      if (status != command_status_expect[id]) begin
        report_error($sformatf("bench model gives status %0d for refill tag %h, the case file %0d",
                               status, command_word[id][31:16], command_status_expect[id]));
      end
    end else begin
      command_status_expect[id] = status;
    end
    // The L2 side drops what the refill did not take
    for (int index = fill_owner.size() - 1; index >= 0; index--) begin
      /*verilator unroll_disable*/
      if (fill_owner[index] == id) begin
        fill_owner.delete(index);
        fill_queue.delete(index);
      end
    end
    bound = 1024 / PIXELS_PER_CYCLE + 32 + fragments / 8;

    // The bound holds for every refill whose stream never stalls
    if (command_clean[id] && command_cycles[id] > bound) begin
      report_error($sformatf("refill F=%0d took %0d cycles, more than its bound of %0d", fragments,
                             command_cycles[id], bound));
    end
    if (timing_enable) begin
      excess = command_cycles[id] - bound;
      if (excess > refill_excess_max) begin
        refill_excess_max = excess;
      end
      refills_timed++;
      $display("refill F=%0d: %0d cycles, bound %0d", fragments, command_cycles[id], bound);
    end
  end else begin
    command_status_expect[id] = STATUS_REFUSED;
    model_errors[ERROR_REFUSED] = 1;
  end
endfunction

static function automatic logic [31:0] expected_completion(input int id);
  logic [3:0] operation;
  logic [12:0] fragments;
  operation = command_word[id][3:0];
  if (operation == OPERATION_SPILL) begin
    fragments = 13'(command_expect_fragments[id]);
  end else if (operation == OPERATION_REFILL) begin
    fragments = command_word[id][44:32];
  end else begin
    fragments = 0;
  end
  return {3'(command_status_expect[id]), fragments, command_word[id][31:16]};
endfunction

// Response mismatch message, lane by lane
static function automatic string response_difference(input logic [211:0] got, input logic [211:0] expected,
                                              input logic [211:0] mask);
  string text;
  text = "";
  for (int lane = 0; lane < 4; lane++) begin
    /*verilator unroll_disable*/
    if (((got[53 * lane +: 53] ^ expected[53 * lane +: 53]) & mask[53 * lane +: 53]) != 0) begin
      text = {text, $sformatf(" lane %0d color %h entry %h, expected color %h entry %h;", lane,
                              got[53 * lane + 21 +: 32], got[53 * lane +: 21],
                              expected[53 * lane + 21 +: 32], expected[53 * lane +: 21])};
    end
  end
  return text;
endfunction

// Sample point of the clk ports: the handshakes of edge E
static function automatic void sample_clk_ports();
  longint edge_number;
  logic [299:0] request;
  bit has_response;
  logic [211:0] response;
  logic [211:0] mask;
  response_t head;
  int id;
  int owner;
  int beat;
  edge_number = cycle + 1;

  // Ports closed around a core reset
  if (edge_number >= core_closed_first && edge_number <= core_closed_last) begin
    if (be_req_ready || be_rsp_valid || l2_spill_valid || l2_fill_ready || cmd_ready || cmd_done_valid) begin
      report_error($sformatf("clk port open while the core is in reset: be_req_ready %b be_rsp_valid %b l2_spill_valid %b l2_fill_ready %b cmd_ready %b cmd_done_valid %b",
                             be_req_ready, be_rsp_valid, l2_spill_valid, l2_fill_ready, cmd_ready, cmd_done_valid));
    end
    return;
  end
  if (!monitors_on) begin
    return;
  end

  // Back-end request
  if (be_req_valid && be_req_ready) begin
    if (arrays_owned()) begin
      report_error("back-end request accepted while a spill or refill owns the arrays");
    end
    request = be_queue.pop_front();
    be_presenting = 0;
    model_be_access(request, has_response, response, mask);
    if (has_response) begin
      response_queue.push_back('{data: response, mask: mask, start: edge_number});
      if (response_queue.size() > 9) begin
        report_error($sformatf("%0d reads outstanding, more than the response register and queue hold",
                               response_queue.size()));
      end
    end
    recent_request.push_back(request);
    recent_edge.push_back(edge_number);
    if (recent_request.size() > 16) begin
      void'(recent_request.pop_front());
      void'(recent_edge.pop_front());
    end
    be_accepted++;
    be_last_accept_edge = edge_number;
  end

  // Back-end response
  if (!be_rsp_ready) begin
    rsp_ready_low_edge = edge_number;
  end
  if (be_rsp_valid) begin
    if (rsp_hold && be_rsp_data !== rsp_hold_data) begin
      report_error("be_rsp_data changed while be_rsp_ready was low");
    end
    if (response_queue.size() == 0) begin
      report_error("be_rsp_valid with no read outstanding");
    end else begin
      head = response_queue[0];
      if (edge_number < head.start + 5) begin
        report_error($sformatf("response %0d cycles after its request, before the fifth", edge_number - head.start));
      end
      if (be_rsp_ready) begin
        if (((be_rsp_data ^ head.data) & head.mask) != 0) begin
          report_error({"back-end response mismatch:", response_difference(be_rsp_data, head.data, head.mask)});
        end
        if (check_read_latency && rsp_ready_low_edge < head.start + 1
            && edge_number - head.start > read_latency_max) begin
          read_latency_max = int'(edge_number - head.start);
        end
        responses_checked++;
        void'(response_queue.pop_front());
      end
    end
    rsp_hold = !be_rsp_ready;
    rsp_hold_data = be_rsp_data;
  end else begin
    if (rsp_hold) begin
      report_error("be_rsp_valid fell before its handshake");
    end
    rsp_hold = 0;
    if (response_queue.size() > 0) begin
      head = response_queue[0];
      if (edge_number >= head.start + 5 && rsp_ready_low_edge < head.start + 1 && late_reported_start != head.start) begin
        late_reported_start = head.start;
        report_error($sformatf("no response at edge %0d, 5 cycles after the request at edge %0d with be_rsp_ready high",
                               edge_number, head.start));
      end
    end
  end

  // Spill beats
  if (l2_spill_valid) begin
    if (spill_hold && l2_spill_data !== spill_hold_data) begin
      report_error("l2_spill_data changed while l2_spill_ready was low");
    end
    if (pending_commands.size() == 0 || command_word[pending_commands[0]][3:0] != OPERATION_SPILL
        || command_done_seen[pending_commands[0]]) begin
      report_error("l2_spill_valid with no spill running");
    end else begin
      id = pending_commands[0];
      if (!command_started[id]) begin
        start_spill(id);
      end
      if (l2_spill_ready) begin
        beat = command_beats[id];
        if (beat >= command_expect_beats[id]) begin
          report_error($sformatf("spill beat %0d past the %0d beats of F=%0d", beat, command_expect_beats[id],
                                 command_expect_fragments[id]));
        end else begin
          if (((l2_spill_data ^ spill_expect[beat]) & spill_expect_mask[beat]) != 0) begin
            report_error($sformatf("spill beat %0d is %h, expected %h", beat, l2_spill_data, spill_expect[beat]));
          end
          spill_capture[beat] = l2_spill_data;
          spill_capture_beats = beat + 1;
        end
        command_beats[id]++;
      end
    end
    spill_hold = !l2_spill_ready;
    spill_hold_data = l2_spill_data;
  end else begin
    if (spill_hold) begin
      report_error("l2_spill_valid fell before its handshake");
    end
    spill_hold = 0;
  end

  // Fill beats
  if (l2_fill_valid && l2_fill_ready) begin
    owner = fill_owner.pop_front();
    void'(fill_queue.pop_front());
    fill_presenting = 0;
    if (pending_commands.size() == 0 || pending_commands[0] != owner
        || command_done_seen[pending_commands[0]]) begin
      report_error("l2_fill beat taken outside the refill it belongs to");
    end else begin
      command_started[owner] = 1;
      command_beats[owner]++;
      if (command_beats[owner] > command_expect_beats[owner]) begin
        report_error($sformatf("refill took beat %0d, more than 64 + ceil(F/8) = %0d", command_beats[owner],
                               command_expect_beats[owner]));
      end
    end
  end

  // Command
  if (cmd_valid && cmd_ready) begin
    id = command_queue.pop_front();
    cmd_presenting = 0;
    pending_commands.push_back(id);
    command_accept_edge[id] = edge_number;
    command_clean[id] = fill_valid_mode == 0 && cmd_done_ready_mode == 0;
    if (pending_commands.size() > 3) begin
      report_error($sformatf("%0d commands accepted and not completed, more than queue and completion hold",
                             pending_commands.size()));
    end
  end

  // Completion
  if (cmd_done_valid) begin
    if (done_hold && cmd_done_data !== done_hold_data) begin
      report_error("cmd_done_data changed while cmd_done_ready was low");
    end
    if (pending_commands.size() == 0) begin
      report_error("cmd_done_valid with no command accepted");
    end else begin
      id = pending_commands[0];
      if (!command_done_seen[id]) begin
        completion_seen(id, edge_number);
      end
      if (cmd_done_ready) begin
        if (cmd_done_data !== expected_completion(id)) begin
          report_error($sformatf("completion %h (tag %h F %0d status %0d), expected %h (tag %h F %0d status %0d)",
                                 cmd_done_data, cmd_done_data[15:0], cmd_done_data[28:16], cmd_done_data[31:29],
                                 expected_completion(id), expected_completion(id)[15:0],
                                 expected_completion(id)[28:16], expected_completion(id)[31:29]));
        end
        command_completion[id] = cmd_done_data;
        command_status[id] = cmd_done_data[31:29];
        command_completed[id] = 1;
        void'(pending_commands.pop_front());
        last_completion_edge = edge_number;
      end
    end
    done_hold = !cmd_done_ready;
    done_hold_data = cmd_done_data;
  end else begin
    if (done_hold) begin
      report_error("cmd_done_valid fell before its handshake");
    end
    done_hold = 0;
  end
endfunction

// Everything in flight is lost in a core reset
static function automatic void flush_core_state();
  int id;
  response_queue.delete();
  rsp_hold = 0;
  spill_hold = 0;
  done_hold = 0;
  late_reported_start = -1;
  while (pending_commands.size() > 0) begin
    id = pending_commands.pop_front();
    command_dropped[id] = 1;
    if (command_word[id][3:0] == OPERATION_REFILL && command_started[id]) begin
      model_forget_all();
    end
  end
  for (int index = fill_owner.size() - 1; index >= 0; index--) begin
    /*verilator unroll_disable*/
    if (command_dropped[fill_owner[index]]) begin
      fill_owner.delete(index);
      fill_queue.delete(index);
    end
  end
  fill_presenting = 0;
  for (int index = 0; index < recent_request.size(); index++) begin
    /*verilator unroll_disable*/
    if (recent_edge[index] + 8 >= core_closed_first) begin
      model_forget_writes(recent_request[index]);
    end
  end
endfunction

// Waiting
static task automatic wait_cycles(input int count);
  repeat (count) @(posedge clk);
  #(drive_delay);
endtask

static task automatic wait_rclk_cycles(input int count);
  repeat (count) @(posedge rclk);
  #(drive_delay);
endtask

static task automatic wait_back_end_idle(input int timeout);
  int waited;
  waited = 0;
  while ((be_queue.size() > 0 || response_queue.size() > 0) && waited < timeout) begin
    @(posedge clk);
    waited++;
  end
  if (be_queue.size() > 0 || response_queue.size() > 0) begin
    report_stuck($sformatf("back-end traffic not finished after %0d cycles: %0d requests waiting, %0d responses outstanding",
                           timeout, be_queue.size(), response_queue.size()));
  end
  #(drive_delay);
endtask

static task automatic wait_commands_done(input int timeout);
  int waited;
  waited = 0;
  while ((command_queue.size() > 0 || pending_commands.size() > 0) && waited < timeout) begin
    @(posedge clk);
    waited++;
  end
  if (command_queue.size() > 0 || pending_commands.size() > 0) begin
    report_stuck($sformatf("commands not finished after %0d cycles: %0d waiting, %0d accepted",
                           timeout, command_queue.size(), pending_commands.size()));
  end
  #(drive_delay);
endtask

static task automatic wait_command(input int id, input int timeout);
  int waited;
  waited = 0;
  while (!command_completed[id] && !command_dropped[id] && waited < timeout) begin
    @(posedge clk);
    waited++;
  end
  if (!command_completed[id] && !command_dropped[id]) begin
    report_stuck($sformatf("command tag %h not completed after %0d cycles, %0d beats moved, completion %s",
                           command_word[id][31:16], timeout, command_beats[id], command_done_seen[id] ? "offered" : "not offered"));
  end
  #(drive_delay);
endtask

static task automatic wait_all_idle();
  wait_commands_done(20000);
  wait_back_end_idle(20000);
endtask

// Resets: the level goes to the pin at the next drive point
static task automatic core_reset_assert();
  @(posedge clk);
  rst_n_drive = 0;
  core_closed_first = cycle + 3;
  core_closed_last = NEVER;
  wait_cycles(4);
  flush_core_state();
  model_reset_counters();
endtask

static task automatic core_reset_release();
  @(posedge clk);
  rst_n_drive = 1;
  core_closed_last = cycle + 3;
  #(drive_delay);
endtask

static task automatic regs_reset_assert();
  @(posedge rclk);
  rrst_n_drive = 0;
  regs_closed_first = rcycle + 3;
  regs_closed_last = NEVER;
  #(drive_delay);
endtask

static task automatic regs_reset_release();
  @(posedge rclk);
  rrst_n_drive = 1;
  regs_closed_last = rcycle + 3;
  #(drive_delay);
endtask

// Both resets from time zero, then the ports open
static task automatic initial_reset();
  int waited;
  rst_n_drive = 0;
  rrst_n_drive = 0;
  wait_cycles(9);
  @(posedge rclk);
  rst_n_drive = 1;
  rrst_n_drive = 1;
  #(drive_delay);
  core_closed_last = cycle + 3;
  regs_closed_last = rcycle + 3;
  monitors_on = 1;
  waited = 0;
  while (!(be_req_ready && cmd_ready) && waited < 40) begin
    wait_cycles(1);
    waited++;
  end
  if (!(be_req_ready && cmd_ready)) begin
    report_error("be_req_ready and cmd_ready not high 40 cycles after reset");
  end
endtask

// Between two tests of one run: once everything is idle, the bench state of
// a new run (the error count kept) and both resets low with the ports'
// closed windows; the next test's initial_reset releases them
static task automatic start_next_test();
  int errors;
  wait_all_idle();
  @(posedge rclk);
  errors = error_count;
  initialize_inputs();
  error_count = errors;
  core_closed_first = cycle + 3;
  regs_closed_first = rcycle + 3;
  #(drive_delay);
endtask

// AXI write, with the address and data channels each opened after a delay
// and bready raised a delay after both handshakes
static task automatic axi_write_full(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                              input int address_delay, input int data_delay, input int response_delay,
                              input int timeout, output logic [1:0] response, output bit finished);
  wait (!write_posted);
  write_address = address;
  write_data = data;
  write_strobe = strobe;
  write_address_delay = address_delay;
  write_data_delay = data_delay;
  write_response_delay = response_delay;
  write_timeout = timeout;
  write_posted = 1;
  wait (!write_posted);
  response = write_response;
  finished = write_finished;
endtask

static task automatic axi_read_full(input logic [11:0] address, input int response_delay, input int timeout,
                             output logic [31:0] data, output logic [1:0] response, output bit finished);
  wait (!read_posted);
  read_address = address;
  read_response_delay = response_delay;
  read_timeout = timeout;
  read_posted = 1;
  wait (!read_posted);
  data = read_data;
  response = read_response;
  finished = read_finished;
endtask



static task automatic axi_write_expect(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                                input logic [1:0] expected_response);
  logic [1:0] response;
  bit finished;
  axi_write_full(address, data, strobe, 0, 0, 0, 2000, response, finished);
  if (!finished) begin
    report_error($sformatf("axi write of %h to %h got no response", data, address));
  end else if (response !== expected_response) begin
    report_error($sformatf("axi write of %h to %h answered %b, expected %b", data, address, response, expected_response));
  end
endtask

static task automatic axi_write(input logic [11:0] address, input logic [31:0] data);
  axi_write_expect(address, data, 4'hF, RESPONSE_OKAY);
endtask

static task automatic axi_read(input logic [11:0] address, output logic [31:0] data);
  logic [1:0] response;
  bit finished;
  axi_read_full(address, 0, 2000, data, response, finished);
  if (!finished) begin
    report_error($sformatf("axi read of %h got no response", address));
  end else if (response !== RESPONSE_OKAY) begin
    report_error($sformatf("axi read of %h answered %b, expected OKAY", address, response));
  end
endtask

static task automatic axi_read_expect(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask,
                               input logic [1:0] expected_response);
  logic [31:0] data;
  logic [1:0] response;
  bit finished;
  axi_read_full(address, 0, 2000, data, response, finished);
  if (!finished) begin
    report_error($sformatf("axi read of %h got no response", address));
  end else begin
    if (response !== expected_response) begin
      report_error($sformatf("axi read of %h answered %b, expected %b", address, response, expected_response));
    end
    if (((data ^ expected) & mask) != 0 || $isunknown(data & mask)) begin
      report_error($sformatf("axi read of %h gave %h, expected %h (mask %h)", address, data, expected, mask));
    end
  end
endtask

static task automatic check_register(input logic [11:0] address, input logic [31:0] expected);
  axi_read_expect(address, expected, 32'hFFFF_FFFF, RESPONSE_OKAY);
endtask

// STATUS until (value & mask) == expected, or a time-out in rclk cycles
static task automatic wait_status(input logic [31:0] mask, input logic [31:0] expected, input int timeout,
                           output logic [31:0] status);
  int waited;
  waited = 0;
  axi_read(REG_STATUS, status);
  while ((status & mask) != expected && waited < timeout) begin
    axi_read(REG_STATUS, status);
    waited += 3;
  end
  if ((status & mask) != expected) begin
    report_error($sformatf("STATUS %h after %0d rclk cycles, waited for %h under mask %h", status, timeout, expected, mask));
  end
endtask
