// Test sequences, one task per +test name

static task automatic clear_closure_record();
  be_closed_longest = 0;
  long_closure_start = -1;
  long_closure_end = -1;
endtask

// Case files. Arrays are filled with a marker first, so that a short
// file shows as a marker left in a line it should have written.
static task automatic load_case(input string name, output bit found);
  int handle;
  string path;
  found = 1;
  foreach (case_meta[index]) begin
    /*verilator unroll_disable*/
    case_meta[index] = LINE_MARKER;
  end
  foreach (case_tile[index]) begin
    /*verilator unroll_disable*/
    case_tile[index] = LINE_MARKER;
  end
  for (int beat = 0; beat < MAX_BEATS; beat++) begin
    /*verilator unroll_disable*/
    case_stream[beat] = {8{LINE_MARKER}};
  end
  foreach (name_suffix[index]) begin
    /*verilator unroll_disable*/
    path = {"tests/cases/", name, name_suffix[index]};
    handle = $fopen(path, "r");
    if (handle == 0) begin
      report_error($sformatf("case file %s is missing", path));
      found = 0;
    end else begin
      $fclose(handle);
    end
  end
  if (!found) begin
    return;
  end
  $readmemh({"tests/cases/", name, ".meta.hex"}, case_meta);
  $readmemh({"tests/cases/", name, ".tile.hex"}, case_tile);
  $readmemh({"tests/cases/", name, ".stream.hex"}, case_stream);
  if (case_meta[7] == LINE_MARKER || case_meta[4] > MAX_BEATS || case_meta[4] == 0) begin
    report_error($sformatf("case %s: meta file short or without a beat count", name));
    found = 0;
    return;
  end
  if (case_stream[case_meta[4] - 1] == {8{LINE_MARKER}}) begin
    report_error($sformatf("case %s: stream file has fewer than %0d beats", name, case_meta[4]));
    found = 0;
    return;
  end
  if (case_tile[3071] == LINE_MARKER) begin
    report_error($sformatf("case %s: tile file has fewer than 3072 lines", name));
    found = 0;
  end
endtask

// Bounded waits on bench state, each checked once a cycle
static task automatic wait_beats(input int id, input int count);
  int waited;
  waited = 0;
  while (command_beats[id] < count && waited < 5000) begin
    wait_cycles(1);
    waited++;
  end
  if (command_beats[id] < count) begin
    report_stuck($sformatf("command tag %h moved %0d beats in 5000 cycles, waited for %0d", command_word[id][31:16],
                           command_beats[id], count));
  end
endtask

static task automatic wait_completion_valid(input int id);
  int waited;
  waited = 0;
  while (!command_done_seen[id] && waited < 5000) begin
    wait_cycles(1);
    waited++;
  end
  if (!command_done_seen[id]) begin
    report_stuck($sformatf("no completion for command tag %h in 5000 cycles", command_word[id][31:16]));
  end
endtask

static task automatic wait_accepted(input int count);
  int waited;
  waited = 0;
  while (pending_commands.size() < count && waited < 5000) begin
    wait_cycles(1);
    waited++;
  end
  if (pending_commands.size() < count) begin
    report_stuck($sformatf("%0d commands accepted in 5000 cycles, waited for %0d", pending_commands.size(), count));
  end
endtask

static task automatic wait_back_end_open();
  int waited;
  waited = 0;
  while (!be_req_ready && waited < 8000) begin
    wait_cycles(1);
    waited++;
  end
  if (!be_req_ready) begin
    report_stuck("be_req_ready low for 8000 cycles");
  end
endtask

// Back-end traffic
static function automatic logic [299:0] make_request(input logic [3:0] flags, input logic [73:0] lane0, input logic [73:0] lane1,
                                              input logic [73:0] lane2, input logic [73:0] lane3);
  return {flags, lane3, lane2, lane1, lane0};
endfunction

// Whole tile from the case file through back-end writes: lane k of
// request m writes pixel 4m + k and slot 4m + k (distinct banks)
static function automatic void push_case_tile_writes();
  logic [73:0] lanes [4];
  for (int request = 0; request < 512; request++) begin
    /*verilator unroll_disable*/
    for (int lane = 0; lane < 4; lane++) begin
      /*verilator unroll_disable*/
      lanes[lane] = make_lane(10'((4 * request + lane) % 1024), 11'(4 * request + lane),
                              case_tile[(4 * request + lane) % 1024][20:0], case_tile[1024 + 4 * request + lane]);
    end
    be_queue.push_back(make_request(request < 256 ? (WRITE_ENTRY | WRITE_SLOT) : WRITE_SLOT,
                                    lanes[0], lanes[1], lanes[2], lanes[3]));
  end
endfunction

// Reads of every entry and every slot
static function automatic void push_tile_reads();
  logic [73:0] lanes [4];
  for (int request = 0; request < 512; request++) begin
    /*verilator unroll_disable*/
    for (int lane = 0; lane < 4; lane++) begin
      /*verilator unroll_disable*/
      lanes[lane] = make_lane(10'((4 * request + lane) % 1024), 11'(4 * request + lane), 21'($urandom()), $urandom());
    end
    be_queue.push_back(make_request(request < 256 ? (READ_ENTRY | READ_SLOT) : READ_SLOT,
                                    lanes[0], lanes[1], lanes[2], lanes[3]));
  end
endfunction

static task automatic read_back_tile();
  push_tile_reads();
  wait_back_end_idle(20000);
endtask

// Random requests over a few pixels and slots, so that lanes repeat and
// share banks often
static function automatic void push_random_requests(input int count, input bit allow_entry_writes, input bit allow_writes);
  logic [73:0] lanes [4];
  logic [3:0] flags;
  logic [9:0] pixel;
  logic [10:0] slot;
  for (int request = 0; request < count; request++) begin
    /*verilator unroll_disable*/
    for (int lane = 0; lane < 4; lane++) begin
      /*verilator unroll_disable*/
      pixel = 10'($urandom_range(1023));
      slot = 11'($urandom_range(2047));
      if ($urandom_range(3) == 0) begin
        // Rows 0..3, x a multiple of 4: 32 pixels in 4 pointer banks
        pixel = 10'(32 * $urandom_range(3) + 4 * $urandom_range(7));
        slot = 11'($urandom_range(63));
      end
      if (lane > 0 && $urandom_range(5) == 0) begin
        pixel = lanes[$urandom_range(lane - 1)][9:0];
      end
      if (lane > 0 && $urandom_range(5) == 0) begin
        slot = lanes[$urandom_range(lane - 1)][20:10];
      end
      lanes[lane] = make_lane(pixel, slot, 21'($urandom()), $urandom());
    end
    flags = 4'($urandom_range(1, 15));
    if (!allow_writes) begin
      flags[3:2] = 0;
      if (flags == 0) begin
        flags = READ_SLOT;
      end
    end
    if (!allow_entry_writes) begin
      flags[2] = 0;
      if (flags == 0) begin
        flags = READ_ENTRY;
      end
    end
    be_queue.push_back(make_request(flags, lanes[0], lanes[1], lanes[2], lanes[3]));
  end
endfunction

// Generated tiles: counts drawn from weights (percent of 1, 2, 3 and 4
// colors), total capped, random sample indices and colors
static function automatic int generate_tile(input int weight1, input int weight2, input int weight3, input int maximum);
  int total;
  int allowed;
  int draw;
  int colors;
  logic [7:0] indices;
  total = 0;
  for (int pixel = 0; pixel < 1024; pixel++) begin
    /*verilator unroll_disable*/
    draw = $urandom_range(99);
    colors = draw < weight1 ? 1 : draw < weight1 + weight2 ? 2 : draw < weight1 + weight2 + weight3 ? 3 : 4;
    allowed = maximum - total - (1023 - pixel);
    if (colors > allowed) begin
      colors = allowed < 1 ? 1 : allowed;
    end
    for (int sample = 0; sample < 4; sample++) begin
      /*verilator unroll_disable*/
      indices[2 * sample +: 2] = 2'($urandom_range(colors - 1));
    end
    generated_descriptor[pixel] = {6'b0, indices, 2'(colors - 1)};
    total += colors;
  end
  for (int color = 0; color < total; color++) begin
    /*verilator unroll_disable*/
    generated_color[color] = $urandom();
  end
  return total;
endfunction

static function automatic int generate_uniform_tile(input int colors);
  return generate_tile(colors == 1 ? 100 : 0, colors == 2 ? 100 : 0, colors == 3 ? 100 : 0, 4096);
endfunction

// Groups alternating 16 and 64 colors
static function automatic int generate_alternating_tile();
  logic [7:0] indices;
  int total;
  total = 0;
  for (int pixel = 0; pixel < 1024; pixel++) begin
    /*verilator unroll_disable*/
    for (int sample = 0; sample < 4; sample++) begin
      /*verilator unroll_disable*/
      indices[2 * sample +: 2] = 2'($urandom_range(3));
    end
    if ((pixel / 16) % 2 == 0) begin
      generated_descriptor[pixel] = 0;
      total += 1;
    end else begin
      generated_descriptor[pixel] = {6'b0, indices, 2'd3};
      total += 4;
    end
  end
  for (int color = 0; color < total; color++) begin
    /*verilator unroll_disable*/
    generated_color[color] = $urandom();
  end
  return total;
endfunction

static function automatic int refill_generated(input logic [15:0] tag, input int fragments_described, input int fragments_command);
  int first;
  first = generated_stream(fragments_described, beats_of(fragments_command));
  return issue_refill(tag, fragments_command, first, beats_of(fragments_command));
endfunction

// A fresh dense tile with two colors a pixel: every entry and slot known
static task automatic establish_full_tile(input logic [15:0] tag);
  int fragments;
  int id;
  fragments = generate_uniform_tile(2);
  id = refill_generated(tag, fragments, fragments);
  wait_command(id, 5000);
endtask

// Workload: quads rewritten in raster order, colors from a bump allocator,
// with reads of what was just written and some read-and-write requests
static function automatic void push_quad_rewrite(input int weight1, input int weight2, input int weight3, input int maximum);
  int total;
  int colors [4];
  int quad_colors;
  int allowed;
  int draw;
  int sent;
  logic [9:0] pixels [4];
  logic [20:0] entries [4];
  logic [7:0] indices;
  logic [73:0] lanes [4];
  logic [10:0] first_slot;
  logic [10:0] slot;
  total = 0;
  for (int quad = 0; quad < 256; quad++) begin
    /*verilator unroll_disable*/
    quad_colors = 0;
    first_slot = 11'(bump);
    for (int corner = 0; corner < 4; corner++) begin
      /*verilator unroll_disable*/
      pixels[corner] = 10'(32 * (2 * (quad / 16) + corner / 2) + 2 * (quad % 16) + corner % 2);
      draw = $urandom_range(99);
      colors[corner] = draw < weight1 ? 1 : draw < weight1 + weight2 ? 2 : draw < weight1 + weight2 + weight3 ? 3 : 4;
      allowed = maximum - total - (1023 - (4 * quad + corner));
      if (colors[corner] > allowed) begin
        colors[corner] = allowed < 1 ? 1 : allowed;
      end
      for (int sample = 0; sample < 4; sample++) begin
        /*verilator unroll_disable*/
        indices[2 * sample +: 2] = 2'($urandom_range(colors[corner] - 1));
      end
      entries[corner] = {indices, 11'(bump), 2'(colors[corner] - 1)};
      bump = (bump + colors[corner]) % 2048;
      total += colors[corner];
      quad_colors += colors[corner];
    end
    // Entries with the first four colors, then four colors a request; a
    // short last request repeats its first slot in the idle lanes
    sent = 0;
    while (sent < quad_colors) begin
      for (int lane = 0; lane < 4; lane++) begin
        /*verilator unroll_disable*/
        slot = first_slot + 11'(sent + (sent + lane < quad_colors ? lane : 0));
        lanes[lane] = make_lane(pixels[lane], slot, entries[lane], $urandom());
      end
      be_queue.push_back(make_request(sent == 0 ? (WRITE_ENTRY | WRITE_SLOT) : WRITE_SLOT,
                                      lanes[0], lanes[1], lanes[2], lanes[3]));
      sent += 4;
    end
    for (int lane = 0; lane < 4; lane++) begin
      /*verilator unroll_disable*/
      lanes[lane] = make_lane(pixels[lane], first_slot + 11'(lane), 21'($urandom()), $urandom());
    end
    be_queue.push_back(make_request(quad % 8 == 7 ? (READ_ENTRY | READ_SLOT | WRITE_SLOT) : (READ_ENTRY | READ_SLOT),
                                    lanes[0], lanes[1], lanes[2], lanes[3]));
  end
endfunction

// Registers
static task automatic clear_errors();
  axi_write(REG_CONTROL, 32'h2);
  wait_cycles(6);
  model_errors = 0;
endtask

static task automatic check_errors(input logic [4:0] mask);
  axi_read_expect(REG_ERRORS, {27'b0, model_errors}, {27'h7FFFFFF, mask}, RESPONSE_OKAY);
endtask

static task automatic check_conflict_count();
  check_register(REG_CONFLICT_COUNT, model_conflicts);
endtask

// The clear event clears the sticky bits; the specification does not say
// whether it also clears the conflict counter, so both are taken
static task automatic check_conflict_count_after_clear();
  logic [31:0] count;
  axi_read(REG_CONFLICT_COUNT, count);
  if (count != 0 && count != model_conflicts) begin
    report_error($sformatf("CONFLICT_COUNT %0d after a clear, expected 0 or %0d", count, model_conflicts));
  end
  model_conflicts = count;
endtask

static task automatic start_bist();
  axi_write(REG_CONTROL, 32'h1);
endtask

// BIST start, then wait for bist_busy to fall
static task automatic run_bist(output logic [31:0] status);
  clear_closure_record();
  start_bist();
  model_forget_all();
  wait_status(32'h1, 32'h0, 8000, status);
endtask

// Expected BIST_FAIL from +ram_fault
static function automatic logic [31:0] expected_bist_fail();
  string fault;
  int bank;
  if (!$value$plusargs("ram_fault=%s", fault)) begin
    return 0;
  end
  for (int index = 0; index + 6 < fault.len(); index++) begin
    /*verilator unroll_disable*/
    if (fault.substr(index, index + 5) == "g_col[" || fault.substr(index, index + 5) == "g_ptr[") begin
      bank = fault.substr(index + 6, fault.len() - 1).atoi();
      return fault.substr(index, index + 5) == "g_col[" ? 32'(1) << (16 + bank) : 32'(1) << bank;
    end
  end
  return 32'hFFFFFF;
endfunction

static task automatic check_march(input bit print_figure);
  logic [31:0] cycles;
  axi_read(REG_BIST_CYCLES, cycles);
  if (cycles < 2560 || cycles > 6000) begin
    report_error($sformatf("BIST_CYCLES %0d outside 2,560 to 6,000", cycles));
  end
  if (cycles > be_closed_longest) begin
    report_error($sformatf("BIST_CYCLES %0d, but the back-end port was closed for only %0d cycles",
                           cycles, be_closed_longest));
  end
  if (be_closed_longest > cycles + 64) begin
    report_error($sformatf("back-end port closed for %0d cycles around a March of %0d cycles",
                           be_closed_longest, cycles));
  end
  if (print_figure) begin
    $display("FIGURE march_cycles %0d", cycles);
    $display("back-end port closed for %0d cycles", be_closed_longest);
  end
endtask

// Throughput figures of the workload
static task automatic print_figures();
  $display("FIGURE refill_excess_cycles %0d", refill_excess_max);
  $display("FIGURE spill_excess_cycles %0d", spill_excess_sum);
  // The spill bound holds summed over the sustained workload
  if (spill_excess_sum > 0) begin
    report_error($sformatf("spills took %0d cycles more than their bounds over the workload", spill_excess_sum));
  end
  $display("FIGURE read_latency_cycles %0d", read_latency_max);
  $display("%0d refills and %0d spills timed, %0d responses checked", refills_timed, spills_timed, responses_checked);
endtask

// Copy of the last spill into the stream pool
static function automatic int keep_spill_stream();
  int first;
  first = stream_pool.size();
  for (int beat = 0; beat < spill_capture_beats; beat++) begin
    /*verilator unroll_disable*/
    stream_pool.push_back(spill_capture[beat]);
  end
  return first;
endfunction

// ---------------------------------------------------------------------------

static task automatic test_workload();
  int fragments;
  int id;
  int spill_id;
  int kept_first;
  int kept_beats;
  int kept_fragments;
  int weights [3][3];
  int maximum [3];
  initial_reset();
  timing_enable = 1;
  weights = '{'{70, 25, 5}, '{45, 35, 15}, '{30, 40, 20}};
  maximum = '{1400, 1800, 2048};

  // First tile
  fragments = generate_tile(60, 30, 8, 1600);
  id = refill_generated(16'h1000, fragments, fragments);
  wait_command(id, 5000);
  bump = fragments;
  kept_first = -1;

  for (int round = 0; round < 3; round++) begin
    /*verilator unroll_disable*/
    // Commands are timed with no competing traffic
    push_quad_rewrite(weights[round][0], weights[round][1], weights[round][2], maximum[round]);
    wait_back_end_idle(20000);
    spill_id = issue_spill(16'(16'h2000 + round));
    if (kept_first >= 0) begin
      void'(issue_refill(16'(16'h3000 + round), kept_fragments, kept_first, kept_beats));
    end
    wait_all_idle();
    kept_fragments = command_expect_fragments[spill_id];
    kept_beats = spill_capture_beats;
    kept_first = keep_spill_stream();
    if (round > 0) begin
      read_back_tile();
    end
    bump = model_fragments() % 2048;
  end

  // Round trip of the last spill
  id = issue_refill(16'h3100, kept_fragments, kept_first, kept_beats);
  wait_command(id, 5000);
  read_back_tile();
  id = issue_spill(16'h2100);
  wait_all_idle();
  print_figures();
endtask

// ---------------------------------------------------------------------------

static task automatic test_spill_cases();
  string names [4] = '{"spill_dense_f1024", "spill_mixed", "spill_quad_order", "spill_random_order"};
  bit found;
  int id;
  int fragments;
  logic [255:0] data;
  logic [255:0] mask;
  initial_reset();
  foreach (names[index]) begin
    /*verilator unroll_disable*/
    load_case(names[index], found);
    if (!found) begin
      continue;
    end
    if (case_meta[0] != 1) begin
      report_error($sformatf("case %s is not a spill case", names[index]));
      continue;
    end
    push_case_tile_writes();
    wait_back_end_idle(5000);

    // The bench model and the case must agree
    fragments = model_spill_words();
    if (fragments != case_meta[3] || beats_of(fragments) != case_meta[4]) begin
      report_error($sformatf("case %s: bench model gives F=%0d (%0d beats), the case F=%0d (%0d beats)", names[index],
                             fragments, beats_of(fragments), case_meta[3], case_meta[4]));
    end
    for (int beat = 0; beat < beats_of(fragments) && beat < MAX_BEATS; beat++) begin
      /*verilator unroll_disable*/
      pack_beat(beat, data, mask);
      if (data !== case_stream[beat]) begin
        report_error($sformatf("case %s: bench model beat %0d differs from the case stream", names[index], beat));
        break;
      end
    end

    id = issue_spill(16'(16'h5100 + index));
    wait_command(id, 5000);
    if (command_status[id] != case_meta[2] || command_completion[id][28:16] != case_meta[3]) begin
      report_error($sformatf("case %s: completion %h, expected status %0d F %0d", names[index],
                             command_completion[id], case_meta[2], case_meta[3]));
    end
    if (spill_capture_beats != case_meta[4]) begin
      report_error($sformatf("case %s: %0d beats, expected %0d", names[index], spill_capture_beats, case_meta[4]));
    end
    for (int beat = 0; beat < spill_capture_beats && beat < case_meta[4]; beat++) begin
      /*verilator unroll_disable*/
      if (spill_capture[beat] !== case_stream[beat]) begin
        report_error($sformatf("case %s: beat %0d is %h, the case stream %h", names[index], beat,
                               spill_capture[beat], case_stream[beat]));
        break;
      end
    end
    $display("case %s: F=%0d, %0d beats in %0d cycles", names[index], command_expect_fragments[id],
             spill_capture_beats, command_cycles[id]);
  end
endtask

// ---------------------------------------------------------------------------

// Refill of a case: completion as the case says, then entries and slots
// read back as far as the case defines them
static task automatic refill_case(input string name, input logic [15:0] tag);
  bit found;
  int id;
  int first;
  load_case(name, found);
  if (!found) begin
    return;
  end
  if (case_meta[0] != 2) begin
    report_error($sformatf("case %s is not a refill case", name));
    return;
  end
  if (case_meta[4] != beats_of(case_meta[1])) begin
    report_error($sformatf("case %s: %0d beats for F=%0d", name, case_meta[4], case_meta[1]));
  end
  first = stream_pool.size();
  for (int beat = 0; beat < case_meta[4]; beat++) begin
    /*verilator unroll_disable*/
    stream_pool.push_back(case_stream[beat]);
  end
  id = issue_refill(tag, case_meta[1], first, case_meta[4]);
  command_status_given[id] = 1;
  command_status_expect[id] = case_meta[2];
  wait_command(id, 5000);
  if (command_completion[id][28:16] != case_meta[3]) begin
    report_error($sformatf("case %s: completion F %0d, the case %0d", name, command_completion[id][28:16], case_meta[3]));
  end

  // Bench model against the case, then the case's view of the tile
  for (int pixel = 0; pixel < 1024; pixel++) begin
    /*verilator unroll_disable*/
    if (case_meta[6] != 0) begin
      if (!model_entry_known[pixel] || model_entry[pixel] !== case_tile[pixel][20:0]) begin
        report_error($sformatf("case %s: bench model entry %0d is %h, the case %h", name, pixel,
                               model_entry[pixel], case_tile[pixel][20:0]));
        break;
      end
    end
  end
  for (int slot = 0; slot < case_meta[5] && slot < 2048; slot++) begin
    /*verilator unroll_disable*/
    if (!model_slot_known[slot] || model_slot[slot] !== case_tile[1024 + slot]) begin
      report_error($sformatf("case %s: bench model slot %0d is %h, the case %h", name, slot,
                             model_slot[slot], case_tile[1024 + slot]));
      break;
    end
  end
  model_forget_all();
  for (int pixel = 0; pixel < 1024; pixel++) begin
    /*verilator unroll_disable*/
    if (case_meta[6] != 0) begin
      model_entry[pixel] = case_tile[pixel][20:0];
      model_entry_known[pixel] = 1;
    end
  end
  for (int slot = 0; slot < case_meta[5] && slot < 2048; slot++) begin
    /*verilator unroll_disable*/
    model_slot[slot] = case_tile[1024 + slot];
    model_slot_known[slot] = 1;
  end
  read_back_tile();
  $display("case %s: status %0d in %0d cycles", name, command_status[id], command_cycles[id]);
endtask

// Bench-made stream with reserved bits set in some descriptors
static function automatic void set_reserved_bits(input int count);
  for (int index = 0; index < count; index++) begin
    /*verilator unroll_disable*/
    generated_descriptor[$urandom_range(1023)][10 + $urandom_range(5)] = 1'b1;
  end
endfunction

static task automatic refill_and_check_errors(input logic [15:0] tag, input int fragments_described,
                                       input int fragments_command, input int expected_status,
                                       input logic [4:0] error_mask);
  int id;
  id = refill_generated(tag, fragments_described, fragments_command);
  wait_command(id, 5000);
  if (command_status[id] != expected_status) begin
    report_error($sformatf("refill tag %h: status %0d, expected %0d", tag, command_status[id], expected_status));
  end
  wait_cycles(4);
  check_errors(error_mask);
  clear_errors();
  check_errors(5'h1F);
endtask

static task automatic test_refill_cases();
  int fragments;
  initial_reset();
  refill_case("refill_f1024", 16'h6001);
  check_errors(5'h1F);
  refill_case("refill_f2048", 16'h6002);
  refill_case("refill_alternating", 16'h6003);
  refill_case("refill_overflow", 16'h6004);
  wait_cycles(4);
  check_errors(5'h1F);
  clear_errors();
  refill_case("refill_reserved_bits", 16'h6005);
  wait_cycles(4);
  check_errors(5'h1F);
  clear_errors();
  refill_case("refill_mismatch_more", 16'h6006);
  wait_cycles(4);
  check_errors(5'h09);
  clear_errors();
  refill_case("refill_f1024", 16'h6007);
  refill_case("refill_mismatch_less", 16'h6008);
  wait_cycles(4);
  check_errors(5'h09);
  clear_errors();
  refill_case("refill_f2048", 16'h6009);
  check_errors(5'h1F);

  // Status priority and sticky bits, on bench-made streams
  fragments = generate_tile(20, 20, 30, 4096);
  set_reserved_bits(3);
  refill_and_check_errors(16'h6101, fragments, fragments, STATUS_FORMAT, 5'h1F);
  fragments = generate_uniform_tile(1);
  set_reserved_bits(1);
  refill_and_check_errors(16'h6102, fragments, fragments - 8, STATUS_MISMATCH, 5'h09);
  fragments = generate_uniform_tile(1);
  refill_and_check_errors(16'h6103, fragments, fragments + 1, STATUS_MISMATCH, 5'h09);
  fragments = generate_tile(0, 0, 0, 4096);
  refill_and_check_errors(16'h6104, fragments, fragments, STATUS_OVERFLOW, 5'h1F);
  read_back_tile();
  fragments = generate_alternating_tile();
  refill_and_check_errors(16'h6105, fragments, fragments, fragments > 2048 ? STATUS_OVERFLOW : STATUS_DONE, 5'h1F);
  read_back_tile();
endtask

// ---------------------------------------------------------------------------

// One-cycle drops, a long run, then random drops
static function automatic bit stall_pattern(input int step);
  if (step == 12 || step == 15 || step == 40) begin
    return 0;
  end
  if (step >= 60 && step < 100) begin
    return 0;
  end
  if (step >= 130 && step < 330) begin
    return $urandom_range(99) >= 35;
  end
  return 1;
endfunction

static task automatic test_backpressure();
  int fragments;
  int id;
  int spill_id;
  int ids [4];
  longint accepted_before;
  initial_reset();

  // Refill with l2_fill_valid dropping
  fill_valid_mode = 2;
  fragments = generate_tile(30, 40, 20, 2048);
  id = refill_generated(16'h7001, fragments, fragments);
  for (int step = 0; step < 400 && !command_completed[id]; step++) begin
    /*verilator unroll_disable*/
    fill_valid_manual = stall_pattern(step);
    wait_cycles(1);
  end
  fill_valid_mode = 0;
  wait_command(id, 5000);

  // Reads with be_rsp_ready dropping, requests with gaps
  be_rsp_ready_mode = 2;
  push_tile_reads();
  for (int step = 0; step < 400; step++) begin
    /*verilator unroll_disable*/
    be_rsp_ready_manual = stall_pattern(step);
    wait_cycles(1);
  end
  be_rsp_ready_manual = 1;
  wait_back_end_idle(5000);
  be_gap_percent = 30;
  be_rsp_ready_mode = 1;
  be_rsp_ready_percent = 40;
  push_random_requests(600, 0, 1);
  wait_back_end_idle(10000);
  be_gap_percent = 0;
  be_rsp_ready_mode = 2;
  be_rsp_ready_manual = 0;
  push_random_requests(40, 0, 0);
  wait_cycles(60);
  if (response_queue.size() == 0 || be_queue.size() == 0) begin
    report_error("be_req_ready stayed high with be_rsp_ready held low");
  end
  be_rsp_ready_mode = 0;
  wait_back_end_idle(5000);

  // Spill with l2_spill_ready dropping
  spill_ready_mode = 2;
  spill_ready_manual = 0;
  spill_id = issue_spill(16'h7002);
  wait_cycles(30);
  for (int step = 0; step < 600 && !command_completed[spill_id]; step++) begin
    /*verilator unroll_disable*/
    spill_ready_manual = stall_pattern(step);
    wait_cycles(1);
  end
  spill_ready_mode = 0;
  wait_command(spill_id, 5000);

  // Random stalls on every port at once
  fill_valid_mode = 1;
  fill_valid_percent = 60;
  spill_ready_mode = 1;
  spill_ready_percent = 50;
  be_rsp_ready_mode = 1;
  be_rsp_ready_percent = 50;
  cmd_done_ready_mode = 1;
  cmd_done_ready_percent = 30;
  fragments = generate_tile(50, 30, 10, 2048);
  id = refill_generated(16'h7003, fragments, fragments);
  push_random_requests(100, 0, 1);
  spill_id = issue_spill(16'h7004);
  push_random_requests(100, 0, 1);
  wait_all_idle();
  fill_valid_mode = 0;
  spill_ready_mode = 0;
  be_rsp_ready_mode = 0;
  cmd_done_ready_mode = 0;

  // cmd_done_ready held low: the completion waits, the next command does
  // not start, the back-end port works again
  cmd_done_ready_mode = 2;
  cmd_done_ready_manual = 0;
  ids[0] = issue_spill(16'h7101);
  ids[1] = issue_spill(16'h7102);
  ids[2] = issue_command(4'd7, 16'h7103, 0, 0, 0);
  ids[3] = issue_command(4'd0, 16'h7104, 0, 0, 0);
  wait_completion_valid(ids[0]);
  wait_cycles(20);
  accepted_before = be_accepted;
  push_random_requests(20, 0, 0);
  wait_cycles(200);
  if (command_started[ids[1]]) begin
    report_error("a spill started while the previous completion was not accepted");
  end
  if (be_accepted - accepted_before != 20) begin
    report_error($sformatf("%0d of 20 back-end reads accepted while a completion waited", be_accepted - accepted_before));
  end
  // Whether a command leaves the queue when it starts or when its
  // completion is taken is not fixed, so 2 or 3 can be accepted
  if (pending_commands.size() < 2 || pending_commands.size() + command_queue.size() != 4) begin
    report_error($sformatf("with the completion held, %0d commands accepted and %0d waiting",
                           pending_commands.size(), command_queue.size()));
  end
  cmd_done_ready_manual = 1;
  wait_all_idle();
  cmd_done_ready_mode = 0;
  for (int index = 0; index < 4; index++) begin
    /*verilator unroll_disable*/
    if (!command_completed[ids[index]]) begin
      report_error($sformatf("command %0d of the held sequence did not complete", index));
    end
  end
  read_back_tile();
endtask

// ---------------------------------------------------------------------------

static task automatic test_conflicts();
  logic [73:0] lanes [4];
  initial_reset();
  establish_full_tile(16'h8001);

  // Quad case: slots 0, 4, 8, 12 go to banks 0, 4, 4, 0; lanes 2 and 3 drop
  for (int lane = 0; lane < 4; lane++) begin
    /*verilator unroll_disable*/
    lanes[lane] = make_lane(10'(lane), 11'(4 * lane), 21'($urandom()), $urandom());
  end
  be_queue.push_back(make_request(READ_SLOT, lanes[0], lanes[1], lanes[2], lanes[3]));
  be_queue.push_back(make_request(WRITE_SLOT | READ_SLOT, lanes[0], lanes[1], lanes[2], lanes[3]));
  be_queue.push_back(make_request(READ_SLOT, lanes[0], lanes[1], lanes[2], lanes[3]));
  wait_back_end_idle(1000);
  wait_cycles(4);
  check_conflict_count();
  check_errors(5'h1F);

  // Idle lanes: a lane repeating a lower lane's pixel or slot, no error
  for (int lane = 0; lane < 4; lane++) begin
    /*verilator unroll_disable*/
    lanes[lane] = make_lane(10'(lane == 2 ? 32 : 32 + lane), 11'(lane == 3 ? 100 : 100 + lane),
                            21'($urandom()), $urandom());
  end
  be_queue.push_back(make_request(READ_ENTRY | READ_SLOT | WRITE_ENTRY | WRITE_SLOT, lanes[0], lanes[1], lanes[2], lanes[3]));
  be_queue.push_back(make_request(READ_ENTRY | READ_SLOT, lanes[0], lanes[1], lanes[2], lanes[3]));
  wait_back_end_idle(1000);
  wait_cycles(4);
  check_conflict_count();
  clear_errors();
  check_errors(5'h1F);
  check_conflict_count_after_clear();

  // Pointer bank conflicts: pixels (0,0), (16,0), (4,1) all in bank 0
  lanes[0] = make_lane(10'd0, 11'd200, 21'($urandom()), $urandom());
  lanes[1] = make_lane(10'd16, 11'd201, 21'($urandom()), $urandom());
  lanes[2] = make_lane(10'd36, 11'd202, 21'($urandom()), $urandom());
  lanes[3] = make_lane(10'd16, 11'd203, 21'($urandom()), $urandom());
  be_queue.push_back(make_request(READ_ENTRY | WRITE_ENTRY, lanes[0], lanes[1], lanes[2], lanes[3]));
  be_queue.push_back(make_request(READ_ENTRY | READ_SLOT, lanes[0], lanes[1], lanes[2], lanes[3]));

  // Entry and slot conflicts in one request count once
  lanes[0] = make_lane(10'd0, 11'd0, 21'($urandom()), $urandom());
  lanes[1] = make_lane(10'd16, 11'd16, 21'($urandom()), $urandom());
  lanes[2] = make_lane(10'd1, 11'd1, 21'($urandom()), $urandom());
  lanes[3] = make_lane(10'd2, 11'd2, 21'($urandom()), $urandom());
  be_queue.push_back(make_request(READ_ENTRY | READ_SLOT, lanes[0], lanes[1], lanes[2], lanes[3]));
  wait_back_end_idle(1000);
  wait_cycles(4);
  check_conflict_count();
  check_errors(5'h1F);

  // Random traffic over few pixels and slots
  push_random_requests(1500, 1, 1);
  wait_back_end_idle(10000);
  wait_cycles(4);
  check_conflict_count();
  check_errors(5'h1F);
  clear_errors();
  check_errors(5'h1F);
  check_conflict_count_after_clear();

  // Saturation: one conflicting write a cycle, slot 0 kept as it is
  for (int request = 0; request < 65540 - model_conflicts; request++) begin
    /*verilator unroll_disable*/
    lanes[0] = make_lane(10'd0, 11'd0, 21'd0, model_slot[0]);
    lanes[1] = make_lane(10'd1, 11'd16, 21'd0, $urandom());
    lanes[2] = make_lane(10'd2, 11'd0, 21'd0, $urandom());
    lanes[3] = make_lane(10'd3, 11'd0, 21'd0, $urandom());
    be_queue.push_back(make_request(WRITE_SLOT, lanes[0], lanes[1], lanes[2], lanes[3]));
  end
  wait_back_end_idle(80000);
  wait_cycles(4);
  check_register(REG_CONFLICT_COUNT, 32'hFFFF);
  check_errors(5'h1F);
  for (int lane = 0; lane < 4; lane++) begin
    /*verilator unroll_disable*/
    lanes[lane] = make_lane(10'(lane), 11'(16 * lane), 21'd0, 32'd0);
  end
  be_queue.push_back(make_request(READ_SLOT, lanes[0], lanes[1], lanes[2], lanes[3]));
  wait_back_end_idle(1000);
  clear_errors();
  check_errors(5'h1F);
  check_conflict_count_after_clear();
  read_back_tile();
endtask

// ---------------------------------------------------------------------------

static task automatic test_bist();
  logic [31:0] status;
  logic [31:0] first_cycles;
  logic [31:0] cycles;
  int id;
  initial_reset();
  establish_full_tile(16'h9001);

  // First March
  clear_closure_record();
  start_bist();
  model_forget_all();
  axi_read(REG_STATUS, status);
  if (status[4:0] != 5'h01) begin
    report_error($sformatf("STATUS %h just after the BIST start, expected bist_busy alone", status));
  end
  wait_status(32'h200, 32'h200, 60, status);
  wait_status(32'h1, 32'h0, 8000, status);
  if (status != 32'h6) begin
    report_error($sformatf("STATUS %h after the March, expected bist_done and bist_pass only", status));
  end
  check_register(REG_BIST_FAIL, expected_bist_fail());
  check_march(1);
  axi_read(REG_BIST_CYCLES, first_cycles);

  // Second March: done and pass clear at the start; a request and a
  // command wait for the ports
  clear_closure_record();
  start_bist();
  axi_read(REG_STATUS, status);
  if (status[4:0] != 5'h01) begin
    report_error($sformatf("STATUS %h during the second March, expected bist_busy alone", status));
  end
  push_random_requests(8, 0, 0);
  id = issue_command(4'd9, 16'h9002, 0, 0, 0);
  wait_status(32'h1, 32'h0, 8000, status);
  if (status != 32'h6) begin
    report_error($sformatf("STATUS %h after the second March", status));
  end
  check_march(0);
  wait_command(id, 200);
  if (command_accept_edge[id] < long_closure_end - 1) begin
    report_error($sformatf("command taken at edge %0d, before the March ended at edge %0d", command_accept_edge[id],
                           long_closure_end));
  end
  axi_read(REG_BIST_CYCLES, cycles);
  if (cycles != first_cycles) begin
    report_error($sformatf("BIST_CYCLES %0d on the second March, %0d on the first", cycles, first_cycles));
  end
  wait_all_idle();

  // The arrays work after BIST
  establish_full_tile(16'h9003);
  read_back_tile();
endtask

static task automatic test_bist_fault();
  logic [31:0] status;
  logic [31:0] expected;
  int fault_ns;
  initial_reset();
  expected = expected_bist_fail();
  run_bist(status);
  if (status != (expected == 0 ? 32'h6 : 32'h2)) begin
    report_error($sformatf("STATUS %h after a March with BIST_FAIL expected %h", status, expected));
  end
  check_register(REG_BIST_FAIL, expected);
  check_march(0);
  $display("BIST_FAIL expected %h", expected);

  // A fault that goes away: the next March starts from clear fail bits
  if ($value$plusargs("ram_fault_ns=%d", fault_ns)) begin
    if ($time >= fault_ns * 1ns) begin
      report_error($sformatf("first March ended at %0t, after the fault was removed", $time));
    end
    while ($time < fault_ns * 1ns) begin
      wait_cycles(64);
    end
    run_bist(status);
    if (status != 32'h6) begin
      report_error($sformatf("STATUS %h after a March with the fault removed, expected done and pass", status));
    end
    check_register(REG_BIST_FAIL, 32'h0);
  end
endtask

// ---------------------------------------------------------------------------

// Done and pass only after a March that ran: the back-end port was closed
// for it, and BIST_CYCLES (cleared by the core reset) holds it
static task automatic check_march_ran(input logic [31:0] status);
  if (status[4:0] == 5'h06) begin
    check_march(0);
  end
endtask

// BIST start and a refill command close together: the refill is issued
// offset clk cycles after the BIST start write begins (before it, if
// negative). Either BIST runs or it is refused, and the tile is what the
// order of the two says.
static task automatic bist_against_refill(input int offset, input bit use_refill, input int stream_first, input int fragments,
                                   inout int ran, inout int refused);
  logic [31:0] status;
  int id;
  logic [15:0] tag;
  tag = 16'(16'hA400 + offset + (use_refill ? 16'h100 : 0));
  clear_closure_record();
  if (offset < 0) begin
    id = use_refill ? issue_refill(tag, fragments, stream_first, beats_of(fragments)) : issue_command(4'd11, tag, 0, 0, 0);
    wait_cycles(-offset);
    start_bist();
  end else begin
    fork
      start_bist();
      begin
        wait (axi_awvalid);
        #(drive_delay);
        wait_cycles(offset);
        id = use_refill ? issue_refill(tag, fragments, stream_first, beats_of(fragments)) : issue_command(4'd11, tag, 0, 0, 0);
      end
    join
  end
  wait_status(32'h1, 32'h0, 8000, status);
  wait_all_idle();
  if (status[STATUS_BIST_REFUSED]) begin
    refused++;
    if (status[STATUS_BIST_PASS] || status[STATUS_BIST_ABORTED]) begin
      report_error($sformatf("offset %0d: STATUS %h, refused together with pass or aborted", offset, status));
    end
    if (be_closed_longest >= 2000) begin
      report_error($sformatf("offset %0d: BIST refused, yet the back-end port closed for %0d cycles", offset,
                             be_closed_longest));
    end
  end else begin
    ran++;
    if (status[4:0] != 5'h06) begin
      report_error($sformatf("offset %0d: STATUS %h, expected done and pass or refused", offset, status));
    end
    if (long_closure_start < 0) begin
      report_error($sformatf("offset %0d: BIST ran, yet the back-end port never closed for a March", offset));
    end else if (command_accept_edge[id] >= long_closure_start && command_accept_edge[id] < long_closure_end - 1) begin
      report_error($sformatf("offset %0d: command accepted at edge %0d while BIST ran (edges %0d to %0d)", offset,
                             command_accept_edge[id], long_closure_start, long_closure_end));
    end
    if (!use_refill || command_accept_edge[id] < long_closure_start) begin
      model_forget_all();
    end
  end
  if (use_refill && model_entry_known[0]) begin
    read_back_tile();
  end
endtask

static task automatic test_bist_busy();
  logic [31:0] status;
  int fragments;
  int first;
  int id;
  int ran;
  int refused;
  logic [1:0] response;
  bit finished;
  realtime release_time;
  realtime response_time;
  initial_reset();
  fragments = generate_uniform_tile(1);
  first = generated_stream(fragments, beats_of(fragments));

  // BIST start while a refill runs and nothing waits: BIST runs after it
  fill_valid_mode = 2;
  fill_valid_manual = 1;
  clear_closure_record();
  id = issue_refill(16'hA001, fragments, first, beats_of(fragments));
  wait_beats(id, 20);
  fill_valid_manual = 0;
  start_bist();

  // Longer than a March: BIST must still wait
  wait_cycles(3000);
  axi_read(REG_STATUS, status);
  if (status != 32'h201 || command_done_seen[id]) begin
    report_error($sformatf("STATUS %h while BIST waits for a refill, expected bist_busy and core_busy", status));
  end
  fill_valid_manual = 1;
  wait_command(id, 5000);
  fill_valid_mode = 0;
  wait_status(32'h1, 32'h0, 8000, status);
  if (status[4:0] != 5'h06) begin
    report_error($sformatf("STATUS %h after BIST that waited for a refill", status));
  end
  model_forget_all();

  // BIST start while a refill runs and another waits: refused
  fill_valid_mode = 2;
  fill_valid_manual = 1;
  clear_closure_record();
  id = issue_refill(16'hA002, fragments, first, beats_of(fragments));
  void'(issue_refill(16'hA003, fragments, first, beats_of(fragments)));
  wait_beats(id, 20);
  fill_valid_manual = 0;
  wait_accepted(2);
  start_bist();
  wait_cycles(20);
  fill_valid_manual = 1;
  wait_status(32'h1, 32'h0, 8000, status);
  wait_all_idle();
  fill_valid_mode = 0;
  if (!status[STATUS_BIST_REFUSED] || status[STATUS_BIST_PASS] || status[STATUS_BIST_ABORTED]) begin
    report_error($sformatf("STATUS %h with a command waiting, expected bist_refused", status));
  end
  if (be_closed_longest >= 2000) begin
    report_error("BIST ran although a command waited");
  end
  read_back_tile();

  // A command arriving in the same cycle, swept over the alignment
  ran = 0;
  refused = 0;
  for (int offset = -3; offset <= 9; offset++) begin
    /*verilator unroll_disable*/
    bist_against_refill(offset, 0, first, fragments, ran, refused);
  end
  for (int offset = -2; offset <= 8; offset += 2) begin
    /*verilator unroll_disable*/
    bist_against_refill(offset, 1, first, fragments, ran, refused);
  end
  $display("BIST against a command: %0d ran, %0d refused", ran, refused);

  // BIST start written while rst_n is low: held off, then performed
  id = refill_generated(16'hA010, fragments, fragments);
  wait_command(id, 5000);
  clear_closure_record();
  core_reset_assert();
  fork
    begin
      axi_write_full(REG_CONTROL, 32'h1, 4'hF, 0, 0, 0, 4000, response, finished);
      response_time = $realtime;
    end
    begin
      wait_rclk_cycles(4);
      axi_read(REG_STATUS, status);
      if (!status[STATUS_CORE_IN_RESET]) begin
        report_error($sformatf("STATUS %h while rst_n is low, expected core_in_reset", status));
      end
      wait_rclk_cycles(20);
      if (!axi_write_busy) begin
        report_error("BIST start write answered while the core was in reset");
      end
      release_time = $realtime;
      core_reset_release();
    end
  join
  if (!finished || response !== RESPONSE_OKAY) begin
    report_error("BIST start write held off by reset got no OKAY response");
  end else if (response_time <= release_time + 3 * period_ns) begin
    report_error("BIST start write answered before the core left reset");
  end
  model_forget_all();
  wait_status(32'h1, 32'h0, 8000, status);
  if (status[4:0] != 5'h06 && status[4:0] != 5'h10) begin
    report_error($sformatf("STATUS %h after a held-off BIST start, expected done and pass or aborted", status));
  end
  check_march_ran(status);

  // BIST start just after rst_n rises
  for (int delay = 0; delay <= 6; delay++) begin
    /*verilator unroll_disable*/
    core_reset_assert();
    wait_cycles(6);
    core_reset_release();
    wait_cycles(delay);
    clear_closure_record();
    start_bist();
    wait_status(32'h1, 32'h0, 8000, status);
    if (status[4:0] != 5'h06 && status[4:0] != 5'h10) begin
      report_error($sformatf("STATUS %h after a BIST start %0d cycles after reset", status, delay));
    end
    check_march_ran(status);
  end
  establish_full_tile(16'hA020);
  read_back_tile();
endtask

// ---------------------------------------------------------------------------

// Register checks after a core reset: the sticky errors and the counter
// start again from zero, so they hold what the model counted since
static task automatic check_core_reset_registers(input logic [4:0] bist_bits);
  logic [31:0] status;
  for (int poll = 0; poll < 4; poll++) begin
    /*verilator unroll_disable*/
    axi_read(REG_STATUS, status);
    if (status != {22'b0, 1'b0, 1'b0, 3'b0, bist_bits}) begin
      report_error($sformatf("STATUS %h after a core reset, expected %h", status, {27'b0, bist_bits}));
    end
    wait_rclk_cycles(20);
  end
  check_errors(5'h1F);
  check_conflict_count();
  check_register(REG_BIST_FAIL, 0);
  check_register(REG_BIST_CYCLES, 0);
endtask

static task automatic check_core_in_reset(input logic [4:0] bist_bits);
  logic [31:0] status;
  axi_read(REG_STATUS, status);
  if (status != {22'b0, 1'b0, 1'b1, 3'b0, bist_bits}) begin
    report_error($sformatf("STATUS %h while rst_n is low, expected %h", status, {22'b0, 1'b0, 1'b1, 3'b0, bist_bits}));
  end
endtask

// One conflicting read, so that a reset has errors to clear
static task automatic make_conflict();
  logic [73:0] lanes [4];
  for (int lane = 0; lane < 4; lane++) begin
    /*verilator unroll_disable*/
    lanes[lane] = make_lane(10'(lane), 11'(lane == 3 ? 16 : lane), 21'd0, 32'd0);
  end
  be_queue.push_back(make_request(READ_SLOT, lanes[0], lanes[1], lanes[2], lanes[3]));
  wait_back_end_idle(1000);
  wait_cycles(4);
  check_errors(5'h1F);
  check_conflict_count();
endtask

// The first request after the port reopens: it waits at the port during
// the reset and must be taken and answered correctly
static task automatic check_first_access(input longint accepted_before, input int count);
  int waited;
  waited = 0;
  while (be_accepted == accepted_before && waited < 20) begin
    wait_cycles(1);
    waited++;
  end
  if (be_accepted == accepted_before) begin
    report_error("no back-end request taken 20 cycles after rst_n rose");
  end
  wait_back_end_idle(5000);
  if (be_accepted - accepted_before != count) begin
    report_error($sformatf("%0d back-end requests taken after the reset, expected %0d",
                           be_accepted - accepted_before, count));
  end
endtask

static task automatic test_reset_core();
  logic [31:0] status;
  int id;
  int spill_id;
  int refill_id;
  int fragments;
  longint accepted_before;
  initial_reset();

  // Crossing toggles at 1: one March done, one clear
  run_bist(status);
  if (status != 32'h6) begin
    report_error($sformatf("STATUS %h after the March", status));
  end
  clear_errors();
  establish_full_tile(16'hB001);

  // rst_n during a spill, back-end reads waiting at the port
  make_conflict();
  spill_ready_mode = 1;
  spill_ready_percent = 50;
  spill_id = issue_spill(16'hB002);
  wait_beats(spill_id, 40);
  push_random_requests(30, 0, 0);
  accepted_before = be_accepted;
  core_reset_assert();
  check_core_in_reset(5'h06);
  wait_cycles(8);
  core_reset_release();
  spill_ready_mode = 0;
  check_first_access(accepted_before, 30);
  check_core_reset_registers(5'h06);
  spill_id = issue_spill(16'hB003);
  wait_command(spill_id, 5000);

  // rst_n during a refill, a command waiting at the port
  fill_valid_mode = 1;
  fill_valid_percent = 50;
  fragments = generate_tile(20, 40, 30, 2048);
  refill_id = refill_generated(16'hB004, fragments, fragments);
  wait_beats(refill_id, 60);
  core_reset_assert();
  fill_valid_mode = 0;
  fragments = generate_uniform_tile(2);
  id = refill_generated(16'hB005, fragments, fragments);
  wait_cycles(10);
  core_reset_release();
  wait_command(id, 5000);
  if (command_accept_edge[id] > core_closed_last + 20) begin
    report_error("the waiting command was taken late after the reset");
  end
  read_back_tile();

  // rst_n in mid-March with the done toggle at 1
  run_bist(status);
  make_conflict();
  establish_full_tile(16'hB006);
  start_bist();
  model_forget_all();
  wait_cycles(1000);
  core_reset_assert();
  check_core_in_reset(5'h10);
  wait_cycles(8);
  core_reset_release();
  wait_cycles(10);
  check_core_reset_registers(5'h10);
  axi_read(REG_STATUS, status);
  if (status != 32'h10) begin
    report_error($sformatf("STATUS %h after the aborted March", status));
  end

  // rst_n during back-end reads and slot writes, responses backed up
  establish_full_tile(16'hB007);
  make_conflict();
  be_rsp_ready_mode = 1;
  be_rsp_ready_percent = 60;
  push_random_requests(200, 0, 1);
  wait_cycles(40);
  core_reset_assert();
  be_rsp_ready_mode = 0;
  accepted_before = be_accepted;
  wait_cycles(8);
  core_reset_release();
  check_first_access(accepted_before, int'(be_queue.size()));
  check_core_reset_registers(5'h10);
  spill_id = issue_spill(16'hB008);
  wait_command(spill_id, 5000);

  // scan_mode holds the macros' chip enables low: writes are lost
  establish_full_tile(16'hB009);
  @(posedge clk);
  scan_mode_drive = 1;
  macros_disabled = 1;
  wait_cycles(2);
  push_random_requests(100, 1, 1);
  wait_back_end_idle(5000);
  @(posedge clk);
  scan_mode_drive = 0;
  macros_disabled = 0;
  wait_cycles(2);
  read_back_tile();

  // scan_mode bypasses the reset synchronizers: both ports close at once
  @(posedge clk);
  scan_mode_drive = 1;
  wait_cycles(2);
  @(posedge clk);
  rst_n_drive = 0;
  rrst_n_drive = 0;
  core_closed_first = cycle + 1;
  core_closed_last = NEVER;
  regs_closed_first = rcycle + 1;
  regs_closed_last = NEVER;
  wait_cycles(8);
  flush_core_state();
  model_reset_counters();
  @(posedge clk);
  rst_n_drive = 1;
  rrst_n_drive = 1;
  core_closed_last = cycle;
  regs_closed_last = rcycle;
  wait_cycles(6);
  @(posedge clk);
  scan_mode_drive = 0;
  wait_cycles(2);
  check_register(REG_STATUS, 0);
  check_register(REG_BIST_CYCLES, 0);
  read_back_tile();
endtask

// ---------------------------------------------------------------------------

// rst_n low for exactly its minimum of 4 clk cycles: it goes low after edge
// N, and edges N + 1 to N + 4 sample it low
static task automatic core_reset_minimum();
  @(posedge clk);
  rst_n_drive = 0;
  core_closed_first = cycle + 3;
  core_closed_last = NEVER;
  repeat (3) @(posedge clk);
  flush_core_state();
  model_reset_counters();
  @(posedge clk);
  rst_n_drive = 1;
  core_closed_last = cycle + 3;
  #(drive_delay);
endtask

// Spills cut by a core reset of the minimum length, one for each cycle from
// 0 to 47 after the spill command's handshake. The interface requires
// l2_spill_valid to be low while no spill runs: the clk port monitor reports
// any beat offered between a reset and the next spill. A whole spill and a
// read of the tile follow the last reset, since a reset keeps the entries and
// slots of a spill.
static task automatic test_reset_spill();
  int id;
  initial_reset();
  establish_full_tile(16'hC001);
  for (int offset = 0; offset < 48; offset++) begin
    /*verilator unroll_disable*/
    id = issue_spill(16'(16'hC100 + offset));
    wait_accepted(1);
    wait_cycles(offset);
    core_reset_minimum();
    wait_cycles(40);
    if (command_completed[id]) begin
      report_error($sformatf("spill tag %h completed though a reset cut it", command_word[id][31:16]));
    end
  end
  id = issue_spill(16'hC200);
  wait_command(id, 5000);
  read_back_tile();
endtask

// Marches cut by a core reset in their second element (r0, w1) at two
// adjacent cycles, so that the last operation is the read of address 32 in
// one and its write in the other. After each, a refill writes a whole tile
// and a March must pass: the interface says that a March clears BIST_FAIL at
// its start and that only an SRAM with a fault sets its bit.
static task automatic test_reset_bist();
  logic [31:0] status;
  initial_reset();
  for (int attempt = 0; attempt < 2; attempt++) begin
    /*verilator unroll_disable*/
    establish_full_tile(16'(16'hC300 + attempt));
    start_bist();
    model_forget_all();
    wait_cycles(320 + attempt);
    core_reset_assert();
    wait_cycles(8);
    core_reset_release();
    wait_cycles(10);
    axi_read(REG_STATUS, status);
    if (status != 32'h10) begin
      report_error($sformatf("STATUS %h after the aborted March", status));
    end
    establish_full_tile(16'(16'hC310 + attempt));
    run_bist(status);
    if (status != 32'h6) begin
      report_error($sformatf("STATUS %h after a March that followed an aborted one and a refill", status));
    end
    check_register(REG_BIST_FAIL, 0);
  end
endtask

// ---------------------------------------------------------------------------

// rrst_n during a March, then a BIST start written at each clk edge around
// the end of that March. The start is answered by that March's end, or, if
// taken after it, by a March of its own. Once STATUS shows bist_done, no
// March runs and BIST_CYCLES keeps the March length. The March waits behind
// a refill of 192 beats, then of 193, so that its end falls in either phase
// of rclk.
static task automatic start_at_orphaned_march_end();
  logic [31:0] status;
  logic [31:0] march;
  logic [31:0] cycles;
  longint closed_at;
  int closure;
  int fragments;
  int id;
  int offset;
  int waited;

  // Reference March: how long cmd_ready stays low
  fork
    start_bist();
    begin
      while (cmd_ready) begin
        wait_cycles(1);
      end
      closed_at = cycle;
    end
  join
  model_forget_all();
  while (!cmd_ready) begin
    wait_cycles(1);
  end
  closure = int'(cycle - closed_at);
  wait_status(32'h1, 32'h0, 8000, status);
  axi_read(REG_BIST_CYCLES, march);

  for (int round = 0; round < 14; round++) begin
    /*verilator unroll_disable*/
    offset = -9 + round % 7;
    fragments = round < 7 ? generate_uniform_tile(1) : generate_tile(98, 2, 0, 1032);
    id = refill_generated(16'(16'hC100 + round), fragments, fragments);
    fork
      start_bist();
      begin
        while (cmd_ready) begin
          wait_cycles(1);
        end
        closed_at = cycle;
      end
    join
    wait_command(id, 5000);
    model_forget_all();
    wait_cycles(600);
    regs_reset_assert();
    wait_rclk_cycles(2);
    regs_reset_release();
    while (cycle < closed_at + closure + offset) begin
      wait_cycles(1);
    end
    start_bist();
    wait_status(32'h1, 32'h0, 8000, status);
    axi_read(REG_BIST_CYCLES, cycles);
    if (status !== 32'h6 || cycles !== march) begin
      report_error($sformatf("start written %0d cycles from the end of a March that rrst_n left running: STATUS %h and BIST_CYCLES %0d at bist_done, expected 00000006 and %0d",
                             offset, status, cycles, march));
    end
    wait_cycles(100);
    axi_read(REG_STATUS, status);
    axi_read(REG_BIST_CYCLES, cycles);
    if (status !== 32'h6 || cycles !== march || !cmd_ready) begin
      report_error($sformatf("start written %0d cycles from the end of a March that rrst_n left running: 100 cycles after bist_done, STATUS %h, BIST_CYCLES %0d, cmd_ready %b",
                             offset, status, cycles, cmd_ready));
    end
    waited = 0;
    while (!cmd_ready && waited < 8000) begin
      wait_cycles(1);
      waited++;
    end
  end
endtask

static task automatic test_reset_regs();
  logic [31:0] status;
  logic [31:0] march;
  logic [31:0] data;
  logic [1:0] response;
  bit finished;
  int spill_id;
  logic [73:0] lanes [4];
  longint accepted_before;
  initial_reset();

  // Crossing toggles at 1, errors and a count to keep
  run_bist(status);
  axi_read(REG_BIST_CYCLES, march);
  clear_errors();
  establish_full_tile(16'hC001);
  for (int lane = 0; lane < 4; lane++) begin
    /*verilator unroll_disable*/
    lanes[lane] = make_lane(10'(lane), 11'(4 * lane), 21'd0, 32'd0);
  end
  repeat (5) be_queue.push_back(make_request(READ_SLOT, lanes[0], lanes[1], lanes[2], lanes[3]));
  wait_back_end_idle(1000);
  wait_cycles(4);
  check_errors(5'h1F);
  check_conflict_count();

  // rrst_n during a spill; a read waits at the closed port
  spill_ready_mode = 1;
  spill_ready_percent = 40;
  spill_id = issue_spill(16'hC002);
  wait_beats(spill_id, 30);
  @(posedge rclk);
  #(drive_delay);
  regs_reset_assert();
  fork
    begin
      wait_rclk_cycles(3);
      axi_read_full(REG_ID, 0, 100, data, response, finished);
      if (!finished || data !== ID_VALUE || response !== RESPONSE_OKAY) begin
        report_error($sformatf("first read after rrst_n: %h %b, expected ID and OKAY", data, response));
      end
    end
    begin
      wait_rclk_cycles(5);
      regs_reset_release();
    end
  join
  spill_ready_mode = 0;
  wait_command(spill_id, 5000);
  check_register(REG_STATUS, 0);
  check_errors(5'h1F);
  check_conflict_count();
  check_register(REG_BIST_CYCLES, march);
  check_register(REG_BIST_FAIL, 0);
  accepted_before = be_accepted;
  push_random_requests(50, 0, 0);
  wait_cycles(60);
  if (be_accepted - accepted_before != 50) begin
    report_error("back-end port not open after rrst_n: an invented BIST start?");
  end
  wait_back_end_idle(5000);
  check_register(REG_STATUS, 0);

  // rrst_n during a March: the March finishes; a write waits at the port
  clear_closure_record();
  start_bist();
  model_forget_all();
  wait_cycles(800);
  @(posedge rclk);
  #(drive_delay);
  regs_reset_assert();
  fork
    begin
      wait_rclk_cycles(2);
      axi_write_full(REG_CONTROL, 32'h2, 4'hF, 0, 0, 0, 100, response, finished);
      if (!finished || response !== RESPONSE_OKAY) begin
        report_error("first write after rrst_n not answered OKAY");
      end
    end
    begin
      wait_rclk_cycles(3);
      regs_reset_release();
    end
  join
  wait_cycles(6);
  model_errors = 0;
  check_errors(5'h1F);
  wait_back_end_open();
  wait_cycles(4);
  check_march(0);
  check_register(REG_BIST_FAIL, 0);
  axi_read(REG_STATUS, status);
  if (status[STATUS_BIST_BUSY] || status[STATUS_CORE_BUSY] || status[STATUS_CORE_IN_RESET]) begin
    report_error($sformatf("STATUS %h after a March that outlived rrst_n", status));
  end

  // A start at the end of a March that rrst_n left running
  start_at_orphaned_march_end();

  // Registers work again
  run_bist(status);
  if (status != 32'h6) begin
    report_error($sformatf("STATUS %h after the March following rrst_n", status));
  end
  establish_full_tile(16'hC003);
  read_back_tile();
endtask

// ---------------------------------------------------------------------------

static task automatic test_axi_map();
  logic [11:0] unmapped [10] = '{12'h01C, 12'h020, 12'h040, 12'h080, 12'h100, 12'h200, 12'h400, 12'h800, 12'hFFC, 12'h024};
  logic [11:0] read_only [6] = '{REG_ID, REG_STATUS, REG_BIST_FAIL, REG_BIST_CYCLES, REG_ERRORS, REG_CONFLICT_COUNT};
  logic [31:0] reset_value [7] = '{ID_VALUE, 0, 0, 0, 0, 0, 0};
  logic [31:0] data;
  logic [31:0] status;
  logic [1:0] response;
  bit finished;
  logic [73:0] lanes [4];
  int id;
  int fragments;
  initial_reset();

  // Reset values
  for (int index = 0; index < 7; index++) begin
    /*verilator unroll_disable*/
    check_register(12'(4 * index), reset_value[index]);
  end

  // Unmapped addresses
  foreach (unmapped[index]) begin
    /*verilator unroll_disable*/
    axi_read_expect(unmapped[index], 0, 32'hFFFF_FFFF, RESPONSE_SLVERR);
    axi_write_expect(unmapped[index], 32'hFFFF_FFFF, 4'hF, RESPONSE_SLVERR);
  end

  // Read-only registers ignore writes
  foreach (read_only[index]) begin
    /*verilator unroll_disable*/
    axi_write_expect(read_only[index], 32'hFFFF_FFFF, 4'hF, RESPONSE_OKAY);
  end
  for (int index = 0; index < 7; index++) begin
    /*verilator unroll_disable*/
    check_register(12'(4 * index), reset_value[index]);
  end

  // Channel order and response stalls
  axi_write_full(REG_ID, 32'h1234_5678, 4'hF, 3, 0, 0, 200, response, finished);
  if (!finished || response !== RESPONSE_OKAY) begin
    report_error("write with data ahead of address not answered OKAY");
  end
  axi_write_full(12'h030, 32'h1234_5678, 4'hF, 0, 4, 5, 200, response, finished);
  if (!finished || response !== RESPONSE_SLVERR) begin
    report_error("write with address ahead of data to an unmapped address not answered SLVERR");
  end
  axi_read_full(REG_ID, 6, 200, data, response, finished);
  if (!finished || data !== ID_VALUE || response !== RESPONSE_OKAY) begin
    report_error($sformatf("read with rready late gave %h %b", data, response));
  end
  axi_read_full(12'h700, 4, 200, data, response, finished);
  if (!finished || data !== 0 || response !== RESPONSE_SLVERR) begin
    report_error($sformatf("unmapped read with rready late gave %h %b", data, response));
  end
  fork
    check_register(REG_ID, ID_VALUE);
    axi_write_expect(12'h0F0, 32'h0, 4'hF, RESPONSE_SLVERR);
  join
  fork
    axi_read_expect(12'h3FC, 0, 32'hFFFF_FFFF, RESPONSE_SLVERR);
    axi_write_expect(REG_ERRORS, 32'h1F, 4'hF, RESPONSE_OKAY);
  join

  // ERRORS, bit by bit
  id = issue_command(4'd3, 16'hD001, 0, 0, 0);
  wait_command(id, 200);
  wait_cycles(4);
  check_errors(5'h1F);
  check_register(REG_ERRORS, 32'h10);
  for (int lane = 0; lane < 4; lane++) begin
    /*verilator unroll_disable*/
    lanes[lane] = make_lane(10'(lane == 1 ? 16 : lane), 11'(lane), 21'd0, 32'd0);
  end
  be_queue.push_back(make_request(READ_ENTRY, lanes[0], lanes[1], lanes[2], lanes[3]));
  wait_back_end_idle(1000);
  wait_cycles(4);
  check_register(REG_ERRORS, 32'h11);
  check_register(REG_CONFLICT_COUNT, 1);

  // All-zero strobes write nothing; other strobes are ignored
  axi_write_expect(REG_CONTROL, 32'h3, 4'h0, RESPONSE_OKAY);
  wait_cycles(6);
  check_register(REG_ERRORS, 32'h11);
  check_register(REG_STATUS, 0);
  axi_write_expect(REG_CONTROL, 32'h2, 4'h4, RESPONSE_OKAY);
  wait_cycles(6);
  model_errors = 0;
  check_register(REG_ERRORS, 0);
  check_conflict_count_after_clear();
  check_register(REG_CONTROL, 0);

  // CONTROL with data ahead of the address, then address ahead of data;
  // the idle channel carries other data meanwhile
  for (int order = 0; order < 2; order++) begin
    /*verilator unroll_disable*/
    id = issue_command(4'd5, 16'(16'hD00A + order), 0, 0, 0);
    wait_command(id, 200);
    wait_cycles(4);
    check_register(REG_ERRORS, 32'h10);
    axi_write_full(REG_CONTROL, 32'h2, 4'hF, order == 0 ? 3 : 0, order == 0 ? 0 : 4, 2, 200, response, finished);
    if (!finished || response !== RESPONSE_OKAY) begin
      report_error($sformatf("CONTROL write, order %0d, not answered OKAY", order));
    end
    wait_cycles(6);
    model_errors = 0;
    check_register(REG_ERRORS, 0);
    check_register(REG_STATUS, 0);
  end
  clear_closure_record();
  axi_write_full(REG_CONTROL, 32'h1, 4'hF, 3, 0, 2, 200, response, finished);
  if (!finished || response !== RESPONSE_OKAY) begin
    report_error("BIST start with data ahead of address not answered OKAY");
  end
  model_forget_all();
  axi_read(REG_STATUS, status);
  if (status[4:0] != 5'h01) begin
    report_error($sformatf("STATUS %h after a BIST start with data ahead of address", status));
  end
  wait_status(32'h1, 32'h0, 8000, status);
  if (status != 32'h6) begin
    report_error($sformatf("STATUS %h after that March", status));
  end
  check_march(0);
  check_register(REG_BIST_FAIL, 0);

  fragments = generate_tile(0, 0, 0, 4096);
  refill_and_check_errors(16'hD002, fragments, fragments, STATUS_OVERFLOW, 5'h1F);
  fragments = generate_uniform_tile(1);
  set_reserved_bits(2);
  refill_and_check_errors(16'hD003, fragments, fragments, STATUS_FORMAT, 5'h1F);
  fragments = generate_uniform_tile(1);
  refill_and_check_errors(16'hD004, fragments, fragments + 8, STATUS_MISMATCH, 5'h09);
  fragments = generate_uniform_tile(2);
  refill_and_check_errors(16'hD005, fragments, fragments, STATUS_DONE, 5'h1F);
  read_back_tile();

  // STATUS while a command runs: core_busy
  fill_valid_mode = 2;
  fill_valid_manual = 0;
  fragments = generate_uniform_tile(1);
  id = refill_generated(16'hD006, fragments, fragments);
  wait_cycles(20);
  axi_read(REG_STATUS, status);
  if (status != 32'h206) begin
    report_error($sformatf("STATUS %h while a refill waits for beats, expected core_busy beside done and pass", status));
  end
  fill_valid_manual = 1;
  wait_command(id, 5000);
  fill_valid_mode = 0;
  wait_cycles(4);
  check_register(REG_STATUS, 32'h6);
  read_back_tile();
endtask
