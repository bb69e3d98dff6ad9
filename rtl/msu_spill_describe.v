// Descriptor reader of the spill engine. It reads each group's entries a second time, a few
// groups ahead of the output, into three entries; in order it adds up each group's colors to
// find where the group's eight descriptor words fall in the stream (first beat and word offset).
// An entry is put in word position order when it finishes, since its word offset and row are
// known then, so that the head's descriptor words need only the entry select. The output gets
// the head entry's first beat and word offset as they stand in the next cycle if the head stays,
// as two candidates: the head entry when it is ready, and the head entry when it finishes now.
// The output compares its beats with both and selects afterwards, so that it decodes its word
// positions a cycle ahead with the finish late in the decode.
module msu_spill_describe #(
  parameter P = 16
) (
  input  wire             clk,
  input  wire             reset,
  input  wire             start,

  output wire             read_request,
  output wire [5:0]       read_group,
  output wire             read_half,
  input  wire             read_grant,
  input  wire             arrive,
  input  wire             arrive_bank_half,
  input  wire [16*21-1:0] ptr_rdata,

  output wire             head_ready,
  output wire [9:0]       head_first_beat,
  output wire [2:0]       head_offset,
  output wire             head_finish,
  output wire [9:0]       head_finish_first_beat,
  output wire [2:0]       head_finish_offset,
  output wire [255:0]     head_words,
  input  wire             head_advance,

  output reg  [12:0]      fragments,
  output reg              fragments_valid
);

  localparam FREE = 2'd0;
  localparam READING = 2'd1;
  localparam ARRIVED = 2'd2;
  localparam READY = 2'd3;

  reg  [3*160-1:0] entry_data;
  reg  [3*2-1:0]   entry_state;
  reg  [3*10-1:0]  entry_first_beat;
  reg  [3*3-1:0]   entry_offset;

  reg  [6:0]  issue_group;
  reg         issue_half;
  reg  [1:0]  issue_entry;
  reg  [1:0]  arrive_entry;
  reg         arrive_second;
  reg  [1:0]  finish_entry;
  reg  [5:0]  finish_group;
  reg  [1:0]  head_entry;
  reg  [12:0] colors_before;

  // The head's registers: head_entry again as one flag an entry, which selects the head's words
  // and view, whether finish_entry is head_entry, and the first beat of the entry that finishes
  // next
  reg  [2:0]  head_one_hot;
  reg         finish_at_head;
  reg  [9:0]  finish_first_beat_q;


  function [1:0] next_entry;
    input [1:0] current;
    begin
      next_entry = (current == 2'd2) ? 2'd0 : current + 2'd1;
    end
  endfunction

  // read requests
  wire issue_free = (entry_state[2*issue_entry +: 2] == FREE);
  assign read_request = !issue_group[6] && (issue_half || issue_free);
  assign read_group = issue_group[5:0];
  assign read_half = issue_half;
  wire issue_last = (P == 16) || issue_half;

  // entry completion
  wire arrive_last = (P == 16) || arrive_second;
  wire [159:0] data_0 = entry_data[0 +: 160];
  wire [159:0] data_1 = entry_data[160 +: 160];
  wire [159:0] data_2 = entry_data[320 +: 160];
  wire finish = (entry_state[2*finish_entry +: 2] == ARRIVED);

  // Colors of an entry beyond one a pixel: the sum of its sixteen two-bit counts. The sum is
  // formed as the entry's contents arrive and kept with the entry, so that finish only selects it.
  function [5:0] count_total;
    input [159:0] data;
    integer b;
    begin
      count_total = 6'd0;
      for (b = 0; b < 16; b = b + 1) begin
        count_total = count_total + {4'd0, data[10*b +: 2]};
      end
    end
  endfunction

  reg  [3*6-1:0] entry_count;
  wire [5:0]     count_sum = finish_entry[1] ? entry_count[12 +: 6] : (finish_entry[0] ? entry_count[6 +: 6] : entry_count[0 +: 6]);

  wire [12:0] colors_after = colors_before + 13'd16 + {7'd0, count_sum};
  wire [9:0]  finish_first_beat = {4'd0, finish_group} + {1'b0, colors_before[12:3]};

  always @(posedge clk) begin : entry_states
    integer state_entry;
    if (reset || start) begin
      entry_state <= 6'd0;
      issue_group <= reset ? 7'd64 : 7'd0;
      issue_half <= 1'b0;
      issue_entry <= 2'd0;
      arrive_entry <= 2'd0;
      arrive_second <= 1'b0;
      finish_entry <= 2'd0;
      finish_group <= 6'd0;
      head_entry <= 2'd0;
      colors_before <= 13'd0;
      fragments_valid <= 1'b0;
    end else begin
      if (read_grant) begin
        if (issue_last) begin
          issue_group <= issue_group + 7'd1;
          issue_entry <= next_entry(issue_entry);
          issue_half <= 1'b0;
        end else begin
          issue_half <= 1'b1;
        end
      end

      if (arrive) begin
        if (arrive_last) begin
          arrive_entry <= next_entry(arrive_entry);
          arrive_second <= 1'b0;
        end else begin
          arrive_second <= 1'b1;
        end
      end

      if (finish) begin
        finish_entry <= next_entry(finish_entry);
        finish_group <= finish_group + 6'd1;
        colors_before <= colors_after;
        if (finish_group == 6'd63) begin
          fragments_valid <= 1'b1;
        end
      end

      if (head_advance) begin
        head_entry <= next_entry(head_entry);
      end

      // Entry states, written with constant indices; a later step wins on the same entry
      for (state_entry = 0; state_entry < 3; state_entry = state_entry + 1) begin
        if (read_grant && !issue_half && issue_entry == state_entry) begin
          entry_state[2*state_entry +: 2] <= READING;
        end
        if (arrive && arrive_last && arrive_entry == state_entry) begin
          entry_state[2*state_entry +: 2] <= ARRIVED;
        end
        if (finish && finish_entry == state_entry) begin
          entry_state[2*state_entry +: 2] <= READY;
        end
        if (head_advance && head_entry == state_entry) begin
          entry_state[2*state_entry +: 2] <= FREE;
        end
      end
    end
  end

  // The finishing entry in word position order. Pixel i of the group sits in bank
  // {i[3:2] ^ y, i[1:0]}, where y is bits 2:1 of the group; the swap undoes y[0], and y[1] joins
  // the rotation by the word offset because flipping bit 3 of a pixel index is a rotation by
  // eight pixels. A word position holds two pixels.
  wire [159:0] finish_data = finish_entry[1] ? data_2 : (finish_entry[0] ? data_1 : data_0);
  wire [1:0]   finish_y = finish_group[2:1];
  reg  [159:0] swapped;

  always @(*) begin : bank_swap
    integer b;
    for (b = 0; b < 16; b = b + 1) begin
      swapped[10*b +: 10] = finish_y[0] ? finish_data[10*(b ^ 4) +: 10] : finish_data[10*b +: 10];
    end
  end

  wire [2:0]   rotation = colors_before[2:0] ^ {finish_y[1], 2'b00};
  wire [159:0] rotated_1 = rotation[0] ? {swapped[139:0], swapped[159:140]} : swapped;
  wire [159:0] rotated_2 = rotation[1] ? {rotated_1[119:0], rotated_1[159:120]} : rotated_1;
  wire [159:0] rotated_4 = rotation[2] ? {rotated_2[79:0], rotated_2[159:80]} : rotated_2;

  // Entry contents: count and sample indices of each pixel, in bank order as they arrive, in
  // word position order from the edge at which the entry finishes
  always @(posedge clk) begin : entry_contents
    integer e;
    integer b;
    for (e = 0; e < 3; e = e + 1) begin
      for (b = 0; b < 16; b = b + 1) begin
        if (arrive && arrive_entry == e && ((P == 16) || (b / 8) == arrive_bank_half)) begin
          entry_data[160*e + 10*b +: 10] <= {ptr_rdata[21*b+13 +: 8], ptr_rdata[21*b +: 2]};
        end else if (finish && finish_entry == e) begin
          entry_data[160*e + 10*b +: 10] <= rotated_4[10*b +: 10];
        end
      end
    end
  end

  // the arriving entry's contents after this cycle, and their count
  wire [159:0] arrive_old = arrive_entry[1] ? data_2 : (arrive_entry[0] ? data_1 : data_0);
  reg  [159:0] arrive_new;

  always @(*) begin : arriving_contents
    integer b;
    for (b = 0; b < 16; b = b + 1) begin
      if ((P == 16) || (b / 8) == arrive_bank_half) begin
        arrive_new[10*b +: 10] = {ptr_rdata[21*b+13 +: 8], ptr_rdata[21*b +: 2]};
      end else begin
        arrive_new[10*b +: 10] = arrive_old[10*b +: 10];
      end
    end
  end

  always @(posedge clk) begin : entry_counts
    integer e;
    for (e = 0; e < 3; e = e + 1) begin
      if (arrive && arrive_entry == e) begin
        entry_count[6*e +: 6] <= count_total(arrive_new);
      end
    end
  end

  always @(posedge clk) begin : entry_positions
    integer finish_index;
    for (finish_index = 0; finish_index < 3; finish_index = finish_index + 1) begin
      if (finish && finish_entry == finish_index) begin
        entry_first_beat[10*finish_index +: 10] <= finish_first_beat;
        entry_offset[3*finish_index +: 3] <= colors_before[2:0];
      end
    end
    if (finish && finish_group == 6'd63) begin
      fragments <= colors_after;
    end
  end

  // Head entry as it stands in the next cycle if it stays at the head, as two candidates: a
  // ready entry keeps its first beat and offset, and an entry that finishes now takes them at
  // this edge. The two exclude each other: the finishing entry is the head only while the head
  // is not ready. They are formed from registers of their own, apart from head_entry, and the
  // finish, which arrives late, only qualifies the second.
  // finish_first_beat_q is finish_first_beat one cycle late. It serves only when the head entry
  // finishes, and no entry finished in the cycle before: that entry would be older than the
  // head, so the head would have passed it, while it was ready for no cycle yet.
  always @(posedge clk) begin
    if (reset || start) begin
      head_one_hot <= 3'b001;
      finish_at_head <= 1'b1;
      finish_first_beat_q <= 10'd0;
    end else begin
      if (head_advance) begin
        head_one_hot <= {head_one_hot[1:0], head_one_hot[2]};
      end
      finish_at_head <= (finish ? next_entry(finish_entry) : finish_entry) == (head_advance ? next_entry(head_entry) : head_entry);
      finish_first_beat_q <= finish_first_beat;
    end
  end

  wire [2:0] entry_ready;

  genvar v;
  generate
    for (v = 0; v < 3; v = v + 1) begin : g_view
      assign entry_ready[v] = (entry_state[2*v +: 2] == READY);
    end
  endgenerate

  assign head_ready = |(head_one_hot & entry_ready);
  assign head_first_beat = ({10{head_one_hot[0]}} & entry_first_beat[0 +: 10])
                         | ({10{head_one_hot[1]}} & entry_first_beat[10 +: 10])
                         | ({10{head_one_hot[2]}} & entry_first_beat[20 +: 10]);
  assign head_offset = ({3{head_one_hot[0]}} & entry_offset[0 +: 3])
                     | ({3{head_one_hot[1]}} & entry_offset[3 +: 3])
                     | ({3{head_one_hot[2]}} & entry_offset[6 +: 3]);
  assign head_finish = finish && finish_at_head;
  assign head_finish_first_beat = finish_first_beat_q;
  assign head_finish_offset = colors_before[2:0];

  // head entry's descriptor words, already in word position order
  wire [159:0] head_data = ({160{head_one_hot[0]}} & data_0)
                         | ({160{head_one_hot[1]}} & data_1)
                         | ({160{head_one_hot[2]}} & data_2);

  genvar w;
  generate
    for (w = 0; w < 16; w = w + 1) begin : g_word
      assign head_words[16*w +: 16] = {6'd0, head_data[10*w +: 10]};
    end
  endgenerate

endmodule
