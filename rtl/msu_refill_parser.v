// Descriptor parser of the refill engine. The descriptors of group g start at
// stream word 8g + J, J being the number of colors before the group, so the
// parser waits for the beat that holds the group's last descriptor word and
// cuts the eight words out of that beat and the one before it. One cycle later
// it has the group total and the row bases, and in the third cycle the running
// word pointer and slot base advance by the total.
module msu_refill_parser (
  input  wire         clk,
  input  wire         reset,
  input  wire         start,

  input  wire [255:0] beat0,
  input  wire         beat0_fresh,
  input  wire [10:0]  beat0_index,
  input  wire [223:0] beat1_upper,

  output wire [159:0] descriptors,
  output wire [43:0]  row_base,
  output wire [63:0]  local_offset,
  output wire         write_valid,
  output wire [5:0]   write_group,

  output wire [6:0]   group_count,
  output wire [12:0]  word_pointer,
  output wire         reserved_seen,
  output wire         busy
);

  // A window word holds two descriptors as {reserved flag, indices, count}
  localparam WORD = 22;

  // Running word pointer and slot base
  reg  [12:0] pointer_q;
  reg  [12:0] pointer_last_q;
  reg  [7:0]  offset_q;
  reg  [10:0] slot_base_q;
  reg  [6:0]  group_q;

  // Stage valids
  reg         extract_valid_q;
  reg         sum_valid_q;

  // Extract
  // A group takes at least three beats (8 descriptor words and 16 colors)
  // and the parser three cycles, so the parser is always waiting when the
  // beat with a group's last descriptor word arrives, and the word before
  // it is still in beat1.
  wire        waiting;
  wire        extract;
  assign waiting = ~group_q[6] & ~extract_valid_q & ~sum_valid_q;
  assign extract = waiting & beat0_fresh & (beat0_index == {1'b0, pointer_last_q[12:3]});

  // Window: words 1 to 7 of the previous beat (beat1_upper), then words 0 to 7
  // of the new one
  wire [15*WORD-1:0] window;
  genvar w;
  generate
    for (w = 0; w < 15; w = w + 1) begin : g_window
      wire [31:0] word;
      if (w < 7) begin : g_previous
        assign word = beat1_upper[32*w +: 32];
      end else begin : g_new
        assign word = beat0[32*(w-7) +: 32];
      end
      assign window[WORD*w +: 11] = {|word[15:10], word[9:0]};
      assign window[WORD*w+11 +: 11] = {|word[31:26], word[25:16]};
    end
  endgenerate

  // Realign by the offset of the last descriptor word
  // offset_q is the one-hot copy of pointer_last_q[2:0], so the realign is
  // one AND-OR level and its wide fanout stays off the pointer's adder.
  reg [8*WORD-1:0] shift1;
  integer          j;
  integer          o;

  always @(*) begin
    shift1 = {8*WORD{1'b0}};
    for (j = 0; j < 8; j = j + 1) begin
      for (o = 0; o < 8; o = o + 1) begin
        if (offset_q[o]) begin
          shift1[WORD*j +: WORD] = shift1[WORD*j +: WORD] | window[WORD*(j+o) +: WORD];
        end
      end
    end
  end

  // Bank order: word k of the group serves banks 2(k ^ {y, 0}) and 2(k ^ {y, 0}) + 1
  wire [1:0]          row_flip;
  wire [8*WORD-1:0]   swap2;
  wire [8*WORD-1:0]   swap4;
  assign row_flip = group_q[2:1];

  generate
    for (w = 0; w < 8; w = w + 1) begin : g_swap
      assign swap2[WORD*w +: WORD] = row_flip[0] ? shift1[WORD*(w^2) +: WORD] : shift1[WORD*w +: WORD];
      assign swap4[WORD*w +: WORD] = row_flip[1] ? swap2[WORD*(w^4) +: WORD] : swap2[WORD*w +: WORD];
    end
  endgenerate

  // Row sums in pixel order, reserved bits
  // Row r holds the realigned words 2r and 2r + 1. The sum of every pair of
  // neighbouring window words is formed before the realign, which then only
  // selects the pair of each row.
  wire [14*5-1:0] pair_sum;
  reg  [19:0]     row_sum;
  wire [7:0]      word_reserved;
  integer         r;
  integer         row_offset;
  generate
    for (w = 0; w < 14; w = w + 1) begin : g_pair_sum
      wire [1:0] count0;
      wire [1:0] count1;
      wire [1:0] count2;
      wire [1:0] count3;
      assign count0 = window[WORD*w +: 2];
      assign count1 = window[WORD*w+11 +: 2];
      assign count2 = window[WORD*(w+1) +: 2];
      assign count3 = window[WORD*(w+1)+11 +: 2];
      assign pair_sum[5*w +: 5] = 5'd4 + {3'd0, count0} + {3'd0, count1} + {3'd0, count2} + {3'd0, count3};
    end
  endgenerate

  always @(*) begin
    row_sum = 20'd0;
    for (r = 0; r < 4; r = r + 1) begin
      for (row_offset = 0; row_offset < 8; row_offset = row_offset + 1) begin
        if (offset_q[row_offset]) begin
          row_sum[5*r +: 5] = row_sum[5*r +: 5] | pair_sum[5*(2*r+row_offset) +: 5];
        end
      end
    end
  end

  generate
    for (w = 0; w < 8; w = w + 1) begin : g_reserved
      assign word_reserved[w] = shift1[WORD*w+10] | shift1[WORD*w+21];
    end
  endgenerate

  // Extract register
  reg [159:0] descriptors_q;
  reg [19:0]  row_sum_q;
  reg         reserved_q;
  integer     k;

  always @(posedge clk) begin
    if (extract) begin
      for (k = 0; k < 8; k = k + 1) begin
        descriptors_q[20*k +: 10] <= swap4[WORD*k +: 10];
        descriptors_q[20*k+10 +: 10] <= swap4[WORD*k+11 +: 10];
      end
      row_sum_q <= row_sum;
    end
  end

  always @(posedge clk) begin
    if (reset | start) begin
      reserved_q <= 1'b0;
    end else if (extract) begin
      reserved_q <= reserved_q | (|word_reserved);
    end
  end

  // Group total and row bases
  // Bank row r holds pixel row r ^ row_flip, whose base is the slot base plus
  // the sums of the pixel rows before it. Those sums come to at most 48, so
  // each base adds them, masked by the flip, to the low six bits of the slot
  // base in one sum (a carry-save tree in synthesis), and the carry out of
  // those bits picks the upper bits of the slot base or the same plus one.
  wire [6:0]  total;
  wire [6:0]  slot_low;
  wire [4:0]  slot_upper;
  wire [4:0]  slot_upper_next;
  reg  [6:0]  low_bank;
  reg  [43:0] base_bank;
  integer     bank_row;
  integer     i;
  assign total = {2'd0, row_sum_q[4:0]} + {2'd0, row_sum_q[9:5]} + {2'd0, row_sum_q[14:10]} + {2'd0, row_sum_q[19:15]};
  assign slot_low = {1'b0, slot_base_q[5:0]};
  assign slot_upper = slot_base_q[10:6];
  assign slot_upper_next = slot_base_q[10:6] + 5'd1;

  always @(*) begin
    for (bank_row = 0; bank_row < 4; bank_row = bank_row + 1) begin
      low_bank = slot_low;
      for (i = 0; i < 3; i = i + 1) begin
        low_bank = low_bank + ((i < (bank_row[1:0] ^ row_flip)) ? {2'd0, row_sum_q[5*i +: 5]} : 7'd0);
      end
      base_bank[11*bank_row +: 11] = {low_bank[6] ? slot_upper_next : slot_upper, low_bank[5:0]};
    end
  end

  // Offsets of the pixels inside their row
  wire [63:0] local_sum;
  genvar b;
  generate
    for (b = 0; b < 16; b = b + 1) begin : g_local
      if (b % 4 == 0) begin : g_first
        assign local_sum[4*b +: 4] = 4'd0;
      end else begin : g_next
        assign local_sum[4*b +: 4] = local_sum[4*(b-1) +: 4] + {2'd0, descriptors_q[10*(b-1) +: 2]} + 4'd1;
      end
    end
  endgenerate

  // Sum register
  reg [6:0]  total_q;
  reg [6:0]  advance_q;
  reg [43:0] row_base_q;
  reg [63:0] local_q;

  always @(posedge clk) begin
    if (extract_valid_q) begin
      total_q <= total;
      advance_q <= total + 7'd8;
      row_base_q <= base_bank;
      local_q <= local_sum;
    end
  end

  // Running base
  // The group total is registered, so this add and the start select are the
  // only logic in the loop from one group to the next.
  wire [2:0] offset_next;
  assign offset_next = pointer_last_q[2:0] + advance_q[2:0];

  always @(posedge clk) begin
    if (start) begin
      pointer_q <= 13'd0;
      pointer_last_q <= 13'd7;
      offset_q <= 8'b1000_0000;
      slot_base_q <= 11'd0;
    end else if (sum_valid_q) begin
      pointer_q <= pointer_q + {6'd0, advance_q};
      pointer_last_q <= pointer_last_q + {6'd0, advance_q};
      offset_q <= 8'd1 << offset_next;
      slot_base_q <= slot_base_q + {4'd0, total_q};
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      group_q <= 7'd64;
      extract_valid_q <= 1'b0;
      sum_valid_q <= 1'b0;
    end else begin
      if (start) begin
        group_q <= 7'd0;
      end else if (sum_valid_q) begin
        group_q <= group_q + 7'd1;
      end
      extract_valid_q <= extract & ~start;
      sum_valid_q <= extract_valid_q & ~start;
    end
  end

  assign descriptors = descriptors_q;
  assign row_base = row_base_q;
  assign local_offset = local_q;
  assign write_valid = sum_valid_q;
  assign write_group = group_q[5:0];
  assign group_count = group_q;
  assign word_pointer = pointer_q;
  assign reserved_seen = reserved_q;
  assign busy = extract_valid_q | sum_valid_q;

endmodule
