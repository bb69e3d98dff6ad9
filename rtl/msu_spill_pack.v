// Beat assembly of the spill engine. Color read data comes straight from the collars' read-data
// registers and is routed by two crossbars, one for the even and one for the odd beat rows, to its
// word position in one of eight beat rows. A beat leaves for the output once its color words,
// descriptor words and zero fill are all in place; words arriving for the head beat in that cycle
// pass straight on. The descriptor and zero-fill positions of the head beat are decoded a cycle
// ahead into registers, so that the word select starts from flops. The output holds two beats in
// two port registers, which drive the port through one multiplexer; a beat leaves the assembly
// whenever one of them is free, and l2_spill_ready reaches only the few flops of the output state.
module msu_spill_pack (
  input  wire           clk,
  input  wire           reset,
  input  wire           start,
  input  wire           port_close,

  input  wire [15:0]     arrive_valid,
  input  wire [16*3-1:0] arrive_bank,
  input  wire [16*2-1:0] arrive_row,
  input  wire [8*32-1:0] col_rdata,

  input  wire           describe_ready,
  input  wire [9:0]     describe_first_beat,
  input  wire [2:0]     describe_offset,
  input  wire           describe_finish,
  input  wire [9:0]     describe_finish_first_beat,
  input  wire [2:0]     describe_finish_offset,
  input  wire [255:0]   describe_words,
  output wire           describe_advance,

  input  wire           fragments_valid,
  input  wire [12:0]    fragments,

  output wire [3:0]     head_beat,
  output wire           head_pop,

  output wire           l2_spill_valid,
  input  wire           l2_spill_ready,
  output wire [255:0]   l2_spill_data,
  output reg            done
);

  reg  [63:0]   written;
  reg  [9:0]    beat;
  reg  [9:0]    beat_after;
  reg  [9:0]    beat_before;
  reg  [7:0]    head_row_one_hot;
  reg           head_even;
  reg           out_valid;
  reg           out_full;
  reg           out_read;
  reg           out_write;
  reg  [255:0]  out_data_0;
  reg  [255:0]  out_data_1;
  reg           out_last_0;
  reg           out_last_1;

  // one crossbar per row parity
  wire [255:0] routed_even;
  wire [255:0] routed_odd;

  msu_xbar u_xbar_even (
    .bank_data (col_rdata),
    .select    (arrive_bank[0 +: 24]),
    .word_data (routed_even)
  );

  msu_xbar u_xbar_odd (
    .bank_data (col_rdata),
    .select    (arrive_bank[24 +: 24]),
    .word_data (routed_odd)
  );

  // head beat state
  // head_row_one_hot is beat[2:0] again as one flag a row, in a register of its own: it selects
  // the head row's written flags and words arriving for the head row, apart from the buffer's
  // row select
  wire [2:0] head_row = beat[2:0];
  reg  [63:0] row_arrive;
  reg  [7:0]  head_written;
  reg  [7:0]  incoming;

  // row_arrive marks the words arriving for each row, in the written flags' order
  always @(*) begin : arriving_words
    integer r;
    integer p;
    for (r = 0; r < 8; r = r + 1) begin
      for (p = 0; p < 8; p = p + 1) begin
        row_arrive[8*r + p] = arrive_valid[8*(r%2)+p] && (arrive_row[2*(8*(r%2)+p) +: 2] == r/2);
      end
    end
  end

  always @(*) begin : head_row_words
    integer r;
    integer p;
    for (p = 0; p < 8; p = p + 1) begin
      head_written[p] = 1'b0;
      incoming[p] = 1'b0;
      for (r = 0; r < 8; r = r + 1) begin
        head_written[p] = head_written[p] | (head_row_one_hot[r] & written[8*r + p]);
        incoming[p] = incoming[p] | (head_row_one_hot[r] & row_arrive[8*r + p]);
      end
    end
  end

  // Word positions of the head beat, decoded a cycle ahead
  // describe_position marks the head descriptor's words in the head beat, describe_last that the
  // head beat holds the descriptor's last word (the head advances when it leaves), zero_position
  // the zero words past the last color, and head_last that the head beat is the stream's last.
  // The next cycle's flags are decoded from registers for the head beat staying and for it
  // leaving; pop only picks one of the two. zero_position is the zero fill of the fragment
  // count on the last beat, formed after head_last from registers only.
  reg  [7:0] describe_position;
  reg        describe_last;
  wire [7:0] zero_position;
  reg        head_last;
  reg  [9:0] last_beat;
  reg        last_known;

  wire complete = &(head_written | incoming | describe_position | zero_position);
  wire pop = complete && !out_full;
  assign describe_advance = pop && describe_last;

  // The head descriptor as it stands next cycle if it stays, for one candidate of its first
  // beat and offset: its first beat is the head beat (first_here) or the beat after it
  // (first_after), or its second beat is the head beat (second_here); when the head beat leaves,
  // the second beat is the next one exactly when the first is the head beat. beat_after and
  // beat_before are beat + 1 and beat - 1 in registers of their own. The flags are, from the top:
  // the last word when the head beat leaves, the last word when it stays, the words when it
  // leaves, the words when it stays.
  function [17:0] describe_flags;
    input [9:0] first_beat;
    input [2:0] offset;
    input [9:0] here_beat;
    input [9:0] after_beat;
    input [9:0] before_beat;
    reg         first_here;
    reg         first_after;
    reg         second_here;
    integer     p;
    begin
      first_here = (here_beat == first_beat);
      first_after = (after_beat == first_beat);
      second_here = (before_beat == first_beat);
      describe_flags[17] = (first_here && offset != 3'd0) || (first_after && offset == 3'd0);
      describe_flags[16] = (second_here && offset != 3'd0) || (first_here && offset == 3'd0);
      for (p = 0; p < 8; p = p + 1) begin
        describe_flags[8 + p] = (first_after && p >= offset) || (first_here && p < offset);
        describe_flags[p] = (first_here && p >= offset) || (second_here && p < offset);
      end
    end
  endfunction

  // The two candidates, the head entry ready or finishing now, exclude each other; each is
  // compared with the beats before the late finish selects it
  wire [17:0] ready_flags = describe_flags(describe_first_beat, describe_offset, beat, beat_after, beat_before);
  wire [17:0] finish_flags = describe_flags(describe_finish_first_beat, describe_finish_offset, beat, beat_after, beat_before);
  wire [17:0] next_flags = ({18{describe_ready}} & ready_flags) | ({18{describe_finish}} & finish_flags);
  wire        move_describe_last = next_flags[17];
  wire        stay_describe_last = next_flags[16];
  wire [7:0]  move_describe = next_flags[15:8];
  wire [7:0]  stay_describe = next_flags[7:0];

  // When the head descriptor's last beat leaves, the head advances and the next beat holds no
  // descriptor word: every group has at least 16 colors after its 8 descriptor words, so the
  // next group's first beat is at least three beats past this group's first beat, while the
  // next head beat is at most two past it.
  always @(posedge clk) begin
    if (reset || start) begin
      describe_position <= 8'd0;
      describe_last <= 1'b0;
    end else if (pop && describe_last) begin
      describe_position <= 8'd0;
      describe_last <= 1'b0;
    end else if (pop) begin
      describe_position <= move_describe;
      describe_last <= move_describe_last;
    end else begin
      describe_position <= stay_describe;
      describe_last <= stay_describe_last;
    end
  end

  // The last beat is known one cycle after the fragment count, and the head beat's flag one more
  // cycle later. No cycle is lost: the count becomes valid in the same cycle as the last group's
  // descriptor, which the head beat needs before it can pass that group's first beat, and the
  // last beat is at least two beats past it, since 16 colors or more follow the descriptor.
  wire [7:0] zero_fill;
  wire       stay_last = last_known && (beat == last_beat);
  wire       move_last = last_known && (beat_after == last_beat);
  // pop picks as an AND-OR rather than a multiplexer, so that synthesis keeps both compares
  // ahead of pop instead of one compare behind a multiplexer of beat and beat_after
  wire       next_last = (pop && move_last) || (!pop && stay_last);

  genvar z;
  generate
    for (z = 0; z < 8; z = z + 1) begin : g_zero_fill
      assign zero_fill[z] = (fragments[2:0] != 3'd0) && (z >= fragments[2:0]);
    end
  endgenerate

  always @(posedge clk) begin
    last_beat <= 10'd63 + fragments[12:3] + {9'd0, fragments[2:0] != 3'd0};
  end

  always @(posedge clk) begin
    if (reset || start) begin
      last_known <= 1'b0;
      head_last <= 1'b0;
    end else begin
      last_known <= fragments_valid;
      head_last <= next_last;
    end
  end

  // The fragment count is stable while head_last is set: it is written once, with
  // fragments_valid, two cycles or more before head_last can rise.
  assign zero_position = zero_fill & {8{head_last}};
  assign head_beat = beat[3:0];
  assign head_pop = pop;

  // beat rows
  wire [255:0] head_data;

  msu_spill_buffer u_buffer (
    .clk         (clk),
    .write_valid (arrive_valid),
    .write_row   (arrive_row),
    .write_even  (routed_even),
    .write_odd   (routed_odd),
    .read_row    (head_row),
    .read_data   (head_data)
  );

  always @(posedge clk) begin
    if (reset || start) begin
      written <= 64'd0;
    end else begin : written_flags
      integer r;
      integer p;
      for (r = 0; r < 8; r = r + 1) begin
        for (p = 0; p < 8; p = p + 1) begin
          if (pop && head_row_one_hot[r]) begin
            written[8*r + p] <= 1'b0;
          end else if (row_arrive[8*r + p]) begin
            written[8*r + p] <= 1'b1;
          end
        end
      end
    end
  end

  // word select
  // descriptor words, zero words past the last color, words arriving now, then the row
  wire [7:0]   fixed_position = describe_position | zero_position;
  reg  [255:0] merged;
  // head_even is the inverse of beat[0] in a register of its own, which drives only the
  // 256 selects of the crossbars' outputs
  wire [255:0] routed_head = head_even ? routed_even : routed_odd;

  always @(*) begin : word_merge
    integer p;
    for (p = 0; p < 8; p = p + 1) begin
      if (fixed_position[p]) begin
        merged[32*p +: 32] = describe_words[32*p +: 32] & {32{describe_position[p]}};
      end else if (incoming[p]) begin
        merged[32*p +: 32] = routed_head[32*p +: 32];
      end else begin
        merged[32*p +: 32] = head_data[32*p +: 32];
      end
    end
  end

  // Output
  // Two port registers hold the beats for the port in order: out_read points at the one on the
  // port, out_write at the one the next beat goes to. A free register takes the merged word
  // select in every cycle, so that it holds the beat of a pop without a load from pop; it is free
  // unless both hold a beat (out_full). out_last marks the stream's last beat, whose handshake
  // gives done.
  always @(posedge clk) begin
    if (!out_full && !out_write) begin
      out_data_0 <= merged;
      out_last_0 <= head_last;
    end
  end

  always @(posedge clk) begin
    if (!out_full && out_write) begin
      out_data_1 <= merged;
      out_last_1 <= head_last;
    end
  end

  // The output state's next values are formed without and with a handshake, and the handshake,
  // through l2_spill_ready, selects last.
  wire fire = out_valid && !port_close && l2_spill_ready;
  wire read_last = out_read ? out_last_1 : out_last_0;
  wire keep_valid = out_full || pop || out_valid;
  wire keep_full = out_full || (pop && out_valid);
  wire fire_valid = out_full || pop;

  always @(posedge clk) begin
    if (reset || start) begin
      out_valid <= 1'b0;
      out_full <= 1'b0;
      out_read <= 1'b0;
      done <= 1'b0;
    end else begin
      out_valid <= fire ? fire_valid : keep_valid;
      out_full <= fire ? 1'b0 : keep_full;
      out_read <= fire ? !out_read : out_read;
      done <= fire ? read_last : 1'b0;
    end
  end

  // The head beat's registers load only with pop, reset or start, so that pop enables their
  // clock gate rather than ending its path in their next values (synthesis had made pop the
  // carry into the beat's increment)
  always @(posedge clk) begin
    if (reset || start || pop) begin
      if (reset || start) begin
        out_write <= 1'b0;
        beat <= 10'd0;
        beat_after <= 10'd1;
        beat_before <= 10'h3ff;
        head_row_one_hot <= 8'd1;
        head_even <= 1'b1;
      end else begin
        out_write <= !out_write;
        beat <= beat + 10'd1;
        beat_after <= beat_after + 10'd1;
        beat_before <= beat;
        head_row_one_hot <= {head_row_one_hot[6:0], head_row_one_hot[7]};
        head_even <= !head_even;
      end
    end
  end

  assign l2_spill_valid = out_valid && !port_close;
  assign l2_spill_data = out_read ? out_data_1 : out_data_0;

endmodule
