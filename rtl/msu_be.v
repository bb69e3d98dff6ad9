// Back-end port unit. The input register holds a request for one cycle while
// its four lanes are steered to the pointer and color banks. A lane that
// repeats a lower lane's pixel or slot stays idle, and a lane whose bank a
// lower lane already has is dropped and counted as a conflict; these checks
// run before the input register, which keeps their outcome. A tag pipeline
// runs beside the bank accesses and gathers each lane's read data into the
// response register, or into the 8-entry queue behind it while that is held.
module msu_be (
  input  wire           clk,
  input  wire           reset,
  input  wire           port_close,
  input  wire           be_open,
  input  wire           error_clear,

  input  wire           be_req_valid,
  output wire           be_req_ready,
  input  wire [299:0]   be_req_data,
  output wire           be_rsp_valid,
  input  wire           be_rsp_ready,
  output wire [211:0]   be_rsp_data,

  output reg  [15:0]    ptr_valid,
  output reg  [15:0]    ptr_write,
  output reg  [16*6-1:0]  ptr_addr,
  output reg  [16*21-1:0] ptr_wdata,
  input  wire [16*21-1:0] ptr_rdata,
  output reg  [7:0]     col_valid,
  output reg  [7:0]     col_write,
  output reg  [8*8-1:0]   col_addr,
  output reg  [8*32-1:0]  col_wdata,
  input  wire [8*32-1:0]  col_rdata,

  output wire           be_busy,
  output reg            conflict_sticky,
  output reg  [15:0]    conflict_count
);

  localparam QUEUE_DEPTH = 8;

  // Request handshake
  reg  ready_q;
  wire accept;
  wire accept_read;
  assign be_req_ready = ready_q & ~port_close;
  assign accept = be_req_valid & be_req_ready;
  assign accept_read = accept & (be_req_data[296] | be_req_data[297]);

  // Lane checks of the incoming request
  // The lane compares and the bank decode run on be_req_data before the
  // input register, where the port budget leaves time, so that the input
  // register already holds each lane's one-hot banks, its keep bits and its
  // repeat bits. A lane that repeats a lower lane's pixel also repeats its
  // bank, so the bank compare alone decides which lanes access; the pixel
  // compare only separates idle lanes from conflicts.
  wire [9:0]  next_pixel [0:3];
  wire [10:0] next_slot [0:3];
  wire [3:0]  next_ptr_bank [0:3];
  wire [2:0]  next_col_bank [0:3];
  genvar lane;
  generate
    for (lane = 0; lane < 4; lane = lane + 1) begin : g_next_lane
      assign next_pixel[lane] = be_req_data[74*lane +: 10];
      assign next_slot[lane] = be_req_data[74*lane+10 +: 11];
      assign next_ptr_bank[lane] = {next_pixel[lane][3:2] ^ next_pixel[lane][6:5], next_pixel[lane][1:0]};
      assign next_col_bank[lane] = {next_slot[lane][2] ^ next_slot[lane][3], next_slot[lane][1:0]};
    end
  endgenerate

  reg [3:0] pixel_repeat;
  reg [3:0] ptr_bank_taken;
  reg [3:0] slot_repeat;
  reg [3:0] col_bank_taken;
  integer upper;
  integer lower;
  always @(*) begin
    pixel_repeat = 4'b0000;
    ptr_bank_taken = 4'b0000;
    slot_repeat = 4'b0000;
    col_bank_taken = 4'b0000;
    for (upper = 1; upper < 4; upper = upper + 1) begin
      for (lower = 0; lower < upper; lower = lower + 1) begin
        if (next_pixel[upper] == next_pixel[lower]) begin
          pixel_repeat[upper] = 1'b1;
        end
        if (next_ptr_bank[upper] == next_ptr_bank[lower]) begin
          ptr_bank_taken[upper] = 1'b1;
        end
        if (next_slot[upper] == next_slot[lower]) begin
          slot_repeat[upper] = 1'b1;
        end
        if (next_col_bank[upper] == next_col_bank[lower]) begin
          col_bank_taken[upper] = 1'b1;
        end
      end
    end
  end

  // One-hot banks: bit 16k + b (8k + b) is set when lane k maps to pointer
  // bank b (color bank b).
  reg  [63:0] next_ptr_onehot;
  reg  [31:0] next_col_onehot;
  integer select_lane;
  integer select_bank;
  always @(*) begin
    next_ptr_onehot = 64'd0;
    next_col_onehot = 32'd0;
    for (select_lane = 0; select_lane < 4; select_lane = select_lane + 1) begin
      for (select_bank = 0; select_bank < 16; select_bank = select_bank + 1) begin
        if (next_ptr_bank[select_lane] == select_bank[3:0]) begin
          next_ptr_onehot[16*select_lane + select_bank] = 1'b1;
        end
      end
      for (select_bank = 0; select_bank < 8; select_bank = select_bank + 1) begin
        if (next_col_bank[select_lane] == select_bank[2:0]) begin
          next_col_onehot[8*select_lane + select_bank] = 1'b1;
        end
      end
    end
  end

  // Input register
  reg         request_valid;
  reg [299:0] request_data;
  reg [3:0]   request_ptr_keep;
  reg [3:0]   request_col_keep;
  reg [63:0]  request_ptr_onehot;
  reg [31:0]  request_col_onehot;
  reg [3:0]   request_pixel_repeat;
  reg [3:0]   request_slot_repeat;
  always @(posedge clk) begin
    if (reset) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= accept;
    end
  end

  always @(posedge clk) begin
    if (accept) begin
      request_data <= be_req_data;
      request_ptr_keep <= ~ptr_bank_taken;
      request_col_keep <= ~col_bank_taken;
      request_ptr_onehot <= next_ptr_onehot;
      request_col_onehot <= next_col_onehot;
      request_pixel_repeat <= pixel_repeat;
      request_slot_repeat <= slot_repeat;
    end
  end

  // Request fields
  wire read_entry;
  wire read_slot;
  wire write_entry;
  wire write_slot;
  wire entry_access;
  wire slot_access;
  wire request_read;
  assign read_entry = request_data[296];
  assign read_slot = request_data[297];
  assign write_entry = request_data[298];
  assign write_slot = request_data[299];
  assign entry_access = request_valid & (read_entry | write_entry);
  assign slot_access = request_valid & (read_slot | write_slot);
  assign request_read = request_valid & (read_entry | read_slot);

  // Lane fields, banks and addresses
  wire [9:0]  pixel [0:3];
  wire [10:0] slot [0:3];
  wire [20:0] entry [0:3];
  wire [31:0] color [0:3];
  wire [3:0]  ptr_bank [0:3];
  wire [5:0]  ptr_index [0:3];
  wire [2:0]  col_bank [0:3];
  wire [7:0]  col_index [0:3];
  generate
    for (lane = 0; lane < 4; lane = lane + 1) begin : g_lane
      assign pixel[lane] = request_data[74*lane +: 10];
      assign slot[lane] = request_data[74*lane+10 +: 11];
      assign entry[lane] = request_data[74*lane+21 +: 21];
      assign color[lane] = request_data[74*lane+42 +: 32];
      assign ptr_bank[lane] = {pixel[lane][3:2] ^ pixel[lane][6:5], pixel[lane][1:0]};
      assign ptr_index[lane] = {pixel[lane][9:5], pixel[lane][4]};
      assign col_bank[lane] = {slot[lane][2] ^ slot[lane][3], slot[lane][1:0]};
      assign col_index[lane] = slot[lane][10:3];
    end
  endgenerate

  wire [3:0] entry_keep;
  wire [3:0] slot_keep;
  wire       entry_conflict;
  wire       slot_conflict;
  wire       conflict;
  assign entry_keep = {4{entry_access}} & request_ptr_keep;
  assign slot_keep = {4{slot_access}} & request_col_keep;
  assign entry_conflict = entry_access & |(~request_ptr_keep & ~request_pixel_repeat);
  assign slot_conflict = slot_access & |(~request_col_keep & ~request_slot_repeat);
  assign conflict = entry_conflict | slot_conflict;

  // Pointer bank steering
  // At most one lane keeps each bank, so the lanes are merged by AND-OR. The
  // address and data of a bank without access are don't-care, since the
  // collar loads them only with its valid.
  integer ptr_bank_number;
  integer ptr_lane;
  always @(*) begin
    ptr_valid = 16'd0;
    ptr_write = 16'd0;
    ptr_addr = {16*6{1'b0}};
    ptr_wdata = {16*21{1'b0}};
    for (ptr_bank_number = 0; ptr_bank_number < 16; ptr_bank_number = ptr_bank_number + 1) begin
      for (ptr_lane = 0; ptr_lane < 4; ptr_lane = ptr_lane + 1) begin
        if (request_ptr_keep[ptr_lane] && request_ptr_onehot[16*ptr_lane + ptr_bank_number]) begin
          ptr_valid[ptr_bank_number] = entry_access;
          ptr_write[ptr_bank_number] = entry_access & write_entry;
          ptr_addr[6*ptr_bank_number +: 6] = ptr_addr[6*ptr_bank_number +: 6] | ptr_index[ptr_lane];
          ptr_wdata[21*ptr_bank_number +: 21] = ptr_wdata[21*ptr_bank_number +: 21] | entry[ptr_lane];
        end
      end
    end
  end

  // Color bank steering
  integer col_bank_number;
  integer col_lane;
  always @(*) begin
    col_valid = 8'd0;
    col_write = 8'd0;
    col_addr = {8*8{1'b0}};
    col_wdata = {8*32{1'b0}};
    for (col_bank_number = 0; col_bank_number < 8; col_bank_number = col_bank_number + 1) begin
      for (col_lane = 0; col_lane < 4; col_lane = col_lane + 1) begin
        if (request_col_keep[col_lane] && request_col_onehot[8*col_lane + col_bank_number]) begin
          col_valid[col_bank_number] = slot_access;
          col_write[col_bank_number] = slot_access & write_slot;
          col_addr[8*col_bank_number +: 8] = col_addr[8*col_bank_number +: 8] | col_index[col_lane];
          col_wdata[32*col_bank_number +: 32] = col_wdata[32*col_bank_number +: 32] | color[col_lane];
        end
      end
    end
  end

  // Conflict record
  // A conflict in the cycle of a clear is kept.
  always @(posedge clk) begin
    if (reset) begin
      conflict_sticky <= 1'b0;
      conflict_count <= 16'd0;
    end else begin
      conflict_sticky <= conflict | (conflict_sticky & ~error_clear);
      if (error_clear) begin
        conflict_count <= {15'd0, conflict};
      end else if (conflict && conflict_count != 16'hffff) begin
        conflict_count <= conflict_count + 16'd1;
      end
    end
  end

  // Tag pipeline
  // Stages 2 and 3 run beside the collar request register and the macro and
  // keep each lane's bank number. Stage 4 runs beside the read-data register
  // and holds one-hot bank selects, zero for lanes and fields not read.
  reg        response_stage2;
  reg        response_stage3;
  reg        response_stage4;
  reg [3:0]  entry_read_stage2;
  reg [3:0]  entry_read_stage3;
  reg [3:0]  slot_read_stage2;
  reg [3:0]  slot_read_stage3;
  reg [15:0] entry_bank_stage2;
  reg [15:0] entry_bank_stage3;
  reg [11:0] slot_bank_stage2;
  reg [11:0] slot_bank_stage3;
  reg [63:0] entry_select_stage4;
  reg [31:0] slot_select_stage4;
  always @(posedge clk) begin
    if (reset) begin
      response_stage2 <= 1'b0;
      response_stage3 <= 1'b0;
      response_stage4 <= 1'b0;
    end else begin
      response_stage2 <= request_read;
      response_stage3 <= response_stage2;
      response_stage4 <= response_stage3;
    end
  end

  always @(posedge clk) begin
    if (request_read) begin
      entry_read_stage2 <= entry_keep & {4{read_entry}};
      slot_read_stage2 <= slot_keep & {4{read_slot}};
      entry_bank_stage2 <= {ptr_bank[3], ptr_bank[2], ptr_bank[1], ptr_bank[0]};
      slot_bank_stage2 <= {col_bank[3], col_bank[2], col_bank[1], col_bank[0]};
    end
  end

  always @(posedge clk) begin
    if (response_stage2) begin
      entry_read_stage3 <= entry_read_stage2;
      slot_read_stage3 <= slot_read_stage2;
      entry_bank_stage3 <= entry_bank_stage2;
      slot_bank_stage3 <= slot_bank_stage2;
    end
  end

  // One-hot selects
  reg [63:0] entry_select_next;
  reg [31:0] slot_select_next;
  always @(*) begin
    entry_select_next = 64'd0;
    slot_select_next = 32'd0;
    for (select_lane = 0; select_lane < 4; select_lane = select_lane + 1) begin
      for (select_bank = 0; select_bank < 16; select_bank = select_bank + 1) begin
        if (entry_read_stage3[select_lane] && entry_bank_stage3[4*select_lane +: 4] == select_bank[3:0]) begin
          entry_select_next[16*select_lane + select_bank] = 1'b1;
        end
      end
      for (select_bank = 0; select_bank < 8; select_bank = select_bank + 1) begin
        if (slot_read_stage3[select_lane] && slot_bank_stage3[3*select_lane +: 3] == select_bank[2:0]) begin
          slot_select_next[8*select_lane + select_bank] = 1'b1;
        end
      end
    end
  end

  always @(posedge clk) begin
    if (response_stage3) begin
      entry_select_stage4 <= entry_select_next;
      slot_select_stage4 <= slot_select_next;
    end
  end

  // Read-data gather
  integer gather_lane;
  integer gather_bank;
  reg [211:0] gather;
  always @(*) begin
    gather = 212'd0;
    for (gather_lane = 0; gather_lane < 4; gather_lane = gather_lane + 1) begin
      for (gather_bank = 0; gather_bank < 16; gather_bank = gather_bank + 1) begin
        if (entry_select_stage4[16*gather_lane + gather_bank]) begin
          gather[53*gather_lane +: 21] = gather[53*gather_lane +: 21] | ptr_rdata[21*gather_bank +: 21];
        end
      end
      for (gather_bank = 0; gather_bank < 8; gather_bank = gather_bank + 1) begin
        if (slot_select_stage4[8*gather_lane + gather_bank]) begin
          gather[53*gather_lane+21 +: 32] = gather[53*gather_lane+21 +: 32] | col_rdata[32*gather_bank +: 32];
        end
      end
    end
  end

  // Response register and queue control
  reg         output_valid;
  reg [211:0] output_data;
  reg [211:0] queue_data [0:QUEUE_DEPTH-1];
  reg [2:0]   queue_write_pointer;
  reg [2:0]   queue_read_pointer;
  reg [3:0]   queue_count;
  wire        response_pop;
  wire        output_free;
  wire        queue_empty;
  wire        load_queue;
  wire        load_gather;
  wire        queue_push;
  assign be_rsp_valid = output_valid & ~port_close;
  assign be_rsp_data = output_data;
  assign response_pop = be_rsp_valid & be_rsp_ready;
  assign output_free = ~output_valid | response_pop;
  assign queue_empty = queue_count == 4'd0;
  assign load_queue = output_free & ~queue_empty;
  assign load_gather = output_free & queue_empty & response_stage4;
  assign queue_push = response_stage4 & ~load_gather;

  // The count is prepared for both outcomes of be_rsp_ready, which comes
  // late from its pin and only selects.
  wire [3:0] queue_count_kept;
  wire [3:0] queue_count_drained;
  assign queue_count_kept = queue_count + {3'd0, response_stage4};
  assign queue_count_drained = queue_empty ? 4'd0 : queue_count - {3'd0, ~response_stage4};

  always @(posedge clk) begin
    if (reset) begin
      output_valid <= 1'b0;
      queue_write_pointer <= 3'd0;
      queue_read_pointer <= 3'd0;
      queue_count <= 4'd0;
    end else begin
      output_valid <= load_queue | load_gather | ~output_free;
      if (queue_push) begin
        queue_write_pointer <= queue_write_pointer + 3'd1;
      end
      if (load_queue) begin
        queue_read_pointer <= queue_read_pointer + 3'd1;
      end
      if (output_free) begin
        queue_count <= queue_count_drained;
      end else begin
        queue_count <= queue_count_kept;
      end
    end
  end

  // Response register
  always @(posedge clk) begin
    if (load_queue | load_gather) begin
      output_data <= queue_empty ? gather : queue_data[queue_read_pointer];
    end
  end

  // Response queue
  integer entry_number;
  always @(posedge clk) begin
    for (entry_number = 0; entry_number < QUEUE_DEPTH; entry_number = entry_number + 1) begin
      if (queue_push && queue_write_pointer == entry_number[2:0]) begin
        queue_data[entry_number] <= gather;
      end
    end
  end

  // Response credits
  // Every accepted read holds one of the nine places (response register and
  // queue) from its request handshake to its response handshake, and ready
  // stays high only while one more read would still find a place. Both
  // handshakes come late from their pins, so they only select between sums
  // and compares prepared from the register.
  reg  [3:0] reads_pending;
  wire [3:0] reads_pending_up;
  wire [3:0] reads_pending_down;
  wire       room_after_read;
  wire       room_now;
  wire       pending_up;
  wire       pending_down;
  assign reads_pending_up = reads_pending + 4'd1;
  assign reads_pending_down = reads_pending - 4'd1;
  assign room_after_read = reads_pending < QUEUE_DEPTH;
  assign room_now = reads_pending <= QUEUE_DEPTH;
  assign pending_up = accept_read & ~response_pop;
  assign pending_down = response_pop & ~accept_read;

  always @(posedge clk) begin
    if (reset) begin
      reads_pending <= 4'd0;
      ready_q <= 1'b0;
    end else if (pending_up) begin
      reads_pending <= reads_pending_up;
      ready_q <= be_open & room_after_read;
    end else if (pending_down) begin
      reads_pending <= reads_pending_down;
      ready_q <= be_open;
    end else begin
      ready_q <= be_open & room_now;
    end
  end

  // Engine start guard
  // The port can still take a request while be_open or ready_q is high, and
  // a request in the input register has not reached the collars yet.
  assign be_busy = be_open | ready_q | request_valid;

endmodule
