// Expands the walked pixels into the tile's color list, one octet of the color stream a cycle.
// Two half groups of pixels (older and younger) form a 16-pixel view; the first stage finds how
// many colors each pixel from the cursor adds and moves the cursor, the second stage turns each
// word position of the octet into its slot, color bank, bank address and beat.
module msu_spill_expand #(
  parameter P = 16
) (
  input  wire            clk,
  input  wire            reset,
  input  wire            start,

  input  wire            queue_valid,
  input  wire [P*13-1:0] queue_data,
  output wire            queue_pop,

  output wire            row_valid,
  input  wire            row_ready,
  output reg  [8*3-1:0]  row_bank,
  output reg  [8*8-1:0]  row_address,
  output wire [3:0]      row_beat,
  output reg  [7:0]      row_step,
  output reg  [7:0]      row_pending
);

  reg  [7:0]     loaded;
  reg  [8*13-1:0] older_pixels;
  reg  [8*13-1:0] younger_pixels;
  reg            older_valid;
  reg            younger_valid;
  reg  [3:0]     older_group;
  reg  [3:0]     younger_group;
  reg  [2:0]     cursor;
  reg  [1:0]     skip;
  reg  [3:0]     octet;

  reg            stage_valid;
  reg  [8*11-1:0] stage_base;
  reg  [8*4-1:0] stage_total;
  reg  [7:0]     stage_younger;
  reg  [1:0]     stage_skip;
  reg  [3:0]     stage_beat;
  reg            stage_next_group;

  // next half group in pixel order
  wire [5:0] load_group = loaded[6:1];
  wire       load_half = loaded[0];
  wire [1:0] load_y = load_group[2:1];
  wire [8*13-1:0] load_pixels;

  // pixel m of half h sits in bank {h ^ y[1], m[2] ^ y[0], m[1:0]}
  wire [8*13-1:0] load_banks;

  generate
    if (P == 16) begin : g_full
      assign load_banks = (load_half ^ load_y[1]) ? queue_data[8*13 +: 8*13] : queue_data[0 +: 8*13];
    end else begin : g_half
      assign load_banks = queue_data;
    end
  endgenerate

  assign load_pixels = load_y[0] ? {load_banks[0 +: 4*13], load_banks[4*13 +: 4*13]} : load_banks;

  // stage 1: colors added by each pixel from the cursor
  wire [16*13-1:0] window = {younger_pixels, older_pixels};
  wire [16*13-1:0] window_1 = cursor[0] ? {13'd0, window[16*13-1:13]} : window;
  wire [16*13-1:0] window_2 = cursor[1] ? {26'd0, window_1[16*13-1:26]} : window_1;
  wire [16*13-1:0] window_4 = cursor[2] ? {52'd0, window_2[16*13-1:52]} : window_2;

  reg  [2:0]     amount [0:7];
  reg  [5:0]     total [0:7];
  reg  [3:0]     consumed;
  reg  [3:0]     cursor_next;
  reg  [1:0]     skip_next;

  always @(*) begin : window_sums
    integer m;
    for (m = 0; m < 8; m = m + 1) begin
      if (younger_valid || (cursor + m < 8)) begin
        amount[m] = {1'b0, window_4[13*m +: 2]} + 3'd1;
      end else begin
        amount[m] = 3'd0;
      end
    end
    amount[0] = {1'b0, window_4[1:0]} + 3'd1 - {1'b0, skip};

    total[0] = {3'd0, amount[0]};
    for (m = 1; m < 8; m = m + 1) begin
      total[m] = total[m-1] + {3'd0, amount[m]};
    end

    consumed = 4'd0;
    skip_next = 2'd0;
    for (m = 0; m < 8; m = m + 1) begin
      if (total[m] <= 6'd8) begin
        consumed = consumed + 4'd1;
        skip_next = 2'd0 - total[m][1:0];
      end
    end
    cursor_next = {1'b0, cursor} + consumed;
  end

  // Colors from each position of the older half group to its end. The
  // window moves on once the rest of the older half fits in this octet,
  // which is the same as cursor_next reaching 8, but comes from the
  // registers without the window's shifts and prefix sums.
  reg  [5:0]     older_rest [0:7];
  reg  [7:0]     older_fits;

  always @(*) begin : rest_sums
    integer j;
    older_rest[7] = {4'd0, older_pixels[13*7 +: 2]} + 6'd1;
    for (j = 6; j >= 0; j = j - 1) begin
      older_rest[j] = older_rest[j+1] + {4'd0, older_pixels[13*j +: 2]} + 6'd1;
    end
    for (j = 0; j < 8; j = j + 1) begin
      older_fits[j] = older_rest[j] <= 6'd8 + {4'd0, skip};
    end
  end

  wire at_end = loaded[7];
  wire stage_free = !stage_valid || row_ready;
  wire run = older_valid && (younger_valid || at_end) && stage_free;
  wire shift = run && older_fits[cursor];

  // half group registers
  wire older_after = shift ? younger_valid : older_valid;
  wire younger_after = shift ? 1'b0 : younger_valid;
  wire load = queue_valid && !at_end && !(older_after && younger_after);
  wire load_older = load && !older_after;
  wire load_younger = load && older_after;

  assign queue_pop = load && ((P == 8) || load_half);

  always @(posedge clk) begin
    if (load_older) begin
      older_pixels <= load_pixels;
      older_group <= load_group[3:0];
    end else if (shift) begin
      older_pixels <= younger_pixels;
      older_group <= younger_group;
    end
    if (load_younger) begin
      younger_pixels <= load_pixels;
      younger_group <= load_group[3:0];
    end
  end

  always @(posedge clk) begin
    if (reset || start) begin
      loaded <= 8'd0;
      older_valid <= 1'b0;
      younger_valid <= 1'b0;
      cursor <= 3'd0;
      skip <= 2'd0;
      octet <= 4'd0;
    end else begin
      if (load) begin
        loaded <= loaded + 8'd1;
      end
      older_valid <= older_after || load_older;
      younger_valid <= younger_after || load_younger;
      if (run) begin
        cursor <= cursor_next[2:0];
        skip <= skip_next;
        octet <= octet + 4'd1;
      end
    end
  end

  // stage 2 register
  always @(posedge clk) begin
    if (reset || start) begin
      stage_valid <= 1'b0;
    end else if (run) begin
      stage_valid <= 1'b1;
    end else if (row_ready) begin
      stage_valid <= 1'b0;
    end
  end

  always @(posedge clk) begin : stage_registers
    integer m;
    if (run) begin
      for (m = 0; m < 8; m = m + 1) begin
        stage_base[11*m +: 11] <= window_4[13*m+2 +: 11];
        stage_total[4*m +: 4] <= (total[m] > 6'd15) ? 4'd15 : total[m][3:0];
        stage_younger[m] <= (cursor + m >= 8);
      end
      stage_skip <= skip;
      stage_beat <= older_group + octet + 4'd1;
      stage_next_group <= (younger_group != older_group);
    end
  end

  // stage 2: slot of each word position
  reg  [10:0] base;
  reg  [3:0]  first;
  reg         younger;
  reg  [1:0]  sample;
  reg  [10:0] slot;

  always @(*) begin : word_slots
    integer m;
    integer p;
    for (p = 0; p < 8; p = p + 1) begin
      base = stage_base[10:0];
      first = 4'd0 - {2'd0, stage_skip};
      younger = stage_younger[0];
      for (m = 1; m <= p; m = m + 1) begin
        if (stage_total[4*(m-1) +: 4] <= p) begin
          base = stage_base[11*m +: 11];
          first = stage_total[4*(m-1) +: 4];
          younger = stage_younger[m];
        end
      end
      sample = p - first;
      slot = base + {9'd0, sample};
      row_bank[3*p +: 3] = slot[2:0] ^ {slot[3], 2'b00};
      row_address[8*p +: 8] = slot[10:3];
      row_step[p] = younger && stage_next_group;
      row_pending[p] = (p < stage_total[28 +: 4]);
    end
  end

  assign row_valid = stage_valid;
  assign row_beat = stage_beat;

endmodule
