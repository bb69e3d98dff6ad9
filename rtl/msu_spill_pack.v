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

  input  wire           describe_next_valid,
  input  wire [9:0]     describe_next_first_beat,
  input  wire [2:0]     describe_next_offset,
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
  wire [2:0] head_row = beat[2:0];
  wire [7:0] head_written = written[8*head_row +: 8];
  reg  [7:0] incoming;

  always @(*) begin : incoming_words
    integer p;
    for (p = 0; p < 8; p = p + 1) begin
      incoming[p] = arrive_valid[8*head_row[0]+p] && (arrive_row[2*(8*head_row[0]+p) +: 2] == head_row[2:1]);
    end
  end

  // Word positions of the head beat, decoded a cycle ahead
  // describe_position marks the head descriptor's words in the head beat, describe_last that the
  // head beat holds the descriptor's last word (the head advances when it leaves), zero_position
  // the zero words past the last color, and head_last that the head beat is the stream's last.
  // The next cycle's flags are decoded from registers for the head beat staying and for it
  // leaving; pop only picks one of the two.
  reg  [7:0] describe_position;
  reg        describe_last;
  reg  [7:0] zero_position;
  reg        head_last;
  reg  [9:0] last_beat;
  reg        last_known;

  wire complete = &(head_written | incoming | describe_position | zero_position);
  wire pop = complete && !out_full;
  assign describe_advance = pop && describe_last;

  // The head descriptor as it stands next cycle if it stays: its first beat is the head beat
  // (stay_first) or the beat after it (move_first), or its second beat is the head beat
  // (stay_second); when the head beat leaves, the second beat is the next one exactly when
  // stay_first holds.
  wire [9:0] beat_next = beat + 10'd1;
  wire [9:0] beat_previous = beat - 10'd1;
  wire [2:0] next_offset = describe_next_offset;
  wire       stay_first = describe_next_valid && (beat == describe_next_first_beat);
  wire       stay_second = describe_next_valid && (beat_previous == describe_next_first_beat);
  wire       move_first = describe_next_valid && (beat_next == describe_next_first_beat);
  wire       stay_describe_last = (stay_second && next_offset != 3'd0) || (stay_first && next_offset == 3'd0);
  wire       move_describe_last = (stay_first && next_offset != 3'd0) || (move_first && next_offset == 3'd0);
  reg  [7:0] stay_describe;
  reg  [7:0] move_describe;

  always @(*) begin : describe_kinds
    integer p;
    for (p = 0; p < 8; p = p + 1) begin
      stay_describe[p] = (stay_first && p >= next_offset) || (stay_second && p < next_offset);
      move_describe[p] = (move_first && p >= next_offset) || (stay_first && p < next_offset);
    end
  end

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
  wire       move_last = last_known && (beat_next == last_beat);
  // pop picks as an AND-OR rather than a multiplexer, so that synthesis keeps both compares
  // ahead of pop instead of one compare behind a multiplexer of beat and beat_next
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
      zero_position <= 8'd0;
    end else begin
      last_known <= fragments_valid;
      head_last <= next_last;
      zero_position <= zero_fill & {8{next_last}};
    end
  end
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
          if (pop && head_row == r) begin
            written[8*r + p] <= 1'b0;
          end else if (arrive_valid[8*(r%2)+p] && arrive_row[2*(8*(r%2)+p) +: 2] == r/2) begin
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
      out_write <= 1'b0;
      beat <= 10'd0;
      head_even <= 1'b1;
      done <= 1'b0;
    end else begin
      out_valid <= fire ? fire_valid : keep_valid;
      out_full <= fire ? 1'b0 : keep_full;
      out_read <= fire ? !out_read : out_read;
      if (pop) begin
        out_write <= !out_write;
        beat <= beat + 10'd1;
        head_even <= !head_even;
      end
      done <= fire ? read_last : 1'b0;
    end
  end

  assign l2_spill_valid = out_valid && !port_close;
  assign l2_spill_data = out_read ? out_data_1 : out_data_0;

endmodule
