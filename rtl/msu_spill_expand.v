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
  reg  [8*6-1:0] older_prefix;
  reg  [8*6-1:0] younger_prefix;
  reg  [3:0]     load_source;
  reg  [2:0]     cursor;
  reg  [7:0]     cursor_select;
  reg  [1:0]     skip;
  reg  [5:0]     octet_start;
  reg  [7:0]     younger_start;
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
  wire [7:0] loaded_next = loaded + 8'd1;

  // pixel m of half h sits in bank {h ^ y[1], m[2] ^ y[0], m[1:0]}, so a half
  // group is the lower or upper eight banks of the queue's word (h ^ y[1]),
  // with or without its two fours swapped (y[0]). load_source holds that
  // choice for the next half group one-hot, set from the count at each load,
  // so that the wide select comes straight from registers.
  wire [8*13-1:0] queue_half [0:1];
  wire [1:0]      next_source;
  reg  [8*13-1:0] load_pixels;

  generate
    if (P == 16) begin : g_full
      assign queue_half[0] = queue_data[0 +: 8*13];
      assign queue_half[1] = queue_data[8*13 +: 8*13];
    end else begin : g_half
      assign queue_half[0] = queue_data;
      assign queue_half[1] = queue_data;
    end
  endgenerate

  assign next_source = {(P == 16) && (loaded_next[0] ^ loaded_next[3]), loaded_next[2]};

  always @(*) begin : arrangement
    integer h;
    load_pixels = {8*13{1'b0}};
    for (h = 0; h < 2; h = h + 1) begin
      if (load_source[2*h]) begin
        load_pixels = load_pixels | queue_half[h];
      end
      if (load_source[2*h+1]) begin
        load_pixels = load_pixels | {queue_half[h][0 +: 4*13], queue_half[h][4*13 +: 4*13]};
      end
    end
  end

  // Colors up to each pixel of the next half group: field k holds the colors
  // of pixels 0 to k, each pixel adding its count + 1. The half group's
  // registers keep these sums beside the pixels, so that stage 1 starts from
  // them. Each field is one sum, k + 1 and the counts, which synthesis adds
  // in one carry-save tree.
  reg  [8*6-1:0] load_prefix;

  always @(*) begin : load_sums
    integer k;
    integer i;
    for (k = 0; k < 8; k = k + 1) begin
      load_prefix[6*k +: 6] = 6'd1 + k[5:0];
      for (i = 0; i <= k; i = i + 1) begin
        load_prefix[6*k +: 6] = load_prefix[6*k +: 6] + {4'd0, load_pixels[13*i +: 2]};
      end
    end
  end

  // stage 1: colors added by each pixel from the cursor
  // octet_start is the number of window colors before this octet: those
  // before the cursor's pixel, plus skip. younger_start is the same number
  // less the older half's colors (two's complement, negative while the octet
  // starts in the older half). from_start[j] is the number of colors of
  // window positions 0 to j - 1 less octet_start, each from its half's
  // prefix register and start, a younger half that is not there adding no
  // colors. The pixels up to position j - 1 fit into this octet when
  // from_start[j] is at most 8. The colors only grow with j, so the fitting
  // positions end at one place, and the new cursor is the last j, at most
  // c + 8, up to which they fit (cursor_select is the cursor's one-hot copy).
  // Each octet takes eight colors, so octet_start moves on by eight, less the
  // older half's colors when the window moves on.
  wire [16*13-1:0] window = {younger_pixels, older_pixels};
  wire [16*13-1:0] window_1 = cursor[0] ? {13'd0, window[16*13-1:13]} : window;
  wire [16*13-1:0] window_2 = cursor[1] ? {26'd0, window_1[16*13-1:26]} : window_1;
  wire [16*13-1:0] window_4 = cursor[2] ? {52'd0, window_2[16*13-1:52]} : window_2;

  wire [6:0]     limit = {1'b0, octet_start} + 7'd8;
  wire [5:0]     older_total = older_prefix[42 +: 6];
  wire [5:0]     younger_total = younger_prefix[42 +: 6];
  reg  [7:0]     from_start [1:15];
  reg  [15:0]    reach;
  reg  [15:0]    last;
  reg  [2:0]     cursor_next;
  reg  [7:0]     cursor_select_next;
  reg  [1:0]     skip_next;
  reg  [7:0]     total [0:7];

  always @(*) begin : cursor_move
    integer j;
    integer c;
    integer m;
    for (j = 1; j <= 8; j = j + 1) begin
      from_start[j] = {2'd0, older_prefix[6*(j-1) +: 6]} - {2'd0, octet_start};
    end
    for (j = 9; j < 16; j = j + 1) begin
      if (younger_valid) begin
        from_start[j] = {2'd0, younger_prefix[6*(j-9) +: 6]} - younger_start;
      end else begin
        from_start[j] = 8'd0 - younger_start;
      end
    end

    // reach[j]: position j - 1 fits and lies at most seven past the cursor.
    // The older half's colors from the octet's start are -younger_start, so
    // its last position fits when that register is at least -8.
    reach = 16'd0;
    for (j = 1; j < 16; j = j + 1) begin
      if (j == 8) begin
        reach[j] = $signed(younger_start) >= -8;
      end else begin
        reach[j] = $signed(from_start[j]) <= $signed(8'd8);
      end
      if (j > 8) begin
        reach[j] = reach[j] & (|(cursor_select >> (j - 8)));
      end
    end
    last = reach & ~(reach >> 1);

    cursor_next = 3'd0;
    cursor_select_next = 8'd0;
    skip_next = 2'd0;
    for (j = 1; j < 16; j = j + 1) begin
      if (last[j]) begin
        cursor_next = cursor_next | j[2:0];
        cursor_select_next[j % 8] = 1'b1;
        skip_next = skip_next | (2'd0 - from_start[j][1:0]);
      end
    end

    // total[m]: colors from the octet's start to the end of pixel m from the
    // cursor
    for (m = 0; m < 8; m = m + 1) begin
      total[m] = 8'd0;
      for (c = 0; c < 8; c = c + 1) begin
        if (cursor_select[c]) begin
          total[m] = total[m] | from_start[c+m+1];
        end
      end
    end
  end

  wire at_end = loaded[7];
  wire stage_free = !stage_valid || row_ready;
  wire run = older_valid && (younger_valid || at_end) && stage_free;
  // The older half is used up once the new cursor reaches position 8.
  wire shift = run && reach[8];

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
      older_prefix <= load_prefix;
      older_group <= load_group[3:0];
    end else if (shift) begin
      older_pixels <= younger_pixels;
      older_prefix <= younger_prefix;
      older_group <= younger_group;
    end
    if (load_younger) begin
      younger_pixels <= load_pixels;
      younger_prefix <= load_prefix;
      younger_group <= load_group[3:0];
    end
  end

  always @(posedge clk) begin
    if (reset || start) begin
      loaded <= 8'd0;
      load_source <= 4'b0001;
      older_valid <= 1'b0;
      younger_valid <= 1'b0;
      cursor <= 3'd0;
      cursor_select <= 8'd1;
      skip <= 2'd0;
      octet_start <= 6'd0;
      younger_start <= 8'd0;
      octet <= 4'd0;
    end else begin
      if (load) begin
        loaded <= loaded_next;
        load_source <= 4'd1 << next_source;
      end
      older_valid <= older_after || load_older;
      younger_valid <= younger_after || load_younger;
      if (run) begin
        cursor <= cursor_next;
        cursor_select <= cursor_select_next;
        skip <= skip_next;
        if (shift) begin
          octet_start <= limit[5:0] - older_total;
        end else begin
          octet_start <= limit[5:0];
        end
        octet <= octet + 4'd1;
      end
      // An older half is loaded only while there is none, and the next run
      // needs a younger half, so it comes two cycles later at the earliest and
      // finds younger_start formed from the new older half.
      if (run && shift) begin
        younger_start <= {1'b0, limit} - {2'd0, older_total} - {2'd0, younger_total};
      end else if (run) begin
        younger_start <= {1'b0, limit} - {2'd0, older_total};
      end else begin
        younger_start <= {2'd0, octet_start} - {2'd0, older_total};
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
        stage_total[4*m +: 4] <= (total[m] > 8'd15) ? 4'd15 : total[m][3:0];
        stage_younger[m] <= (cursor + m >= 8);
      end
      stage_skip <= skip;
      stage_beat <= older_group + octet + 4'd1;
      stage_next_group <= (younger_group != older_group);
    end
  end

  // stage 2: slot of each word position
  // Word p belongs to the last pixel m whose colors start at or before it
  // (stage_total[m-1] <= p, pixel 0 otherwise). Every pixel has one to four
  // colors, so that pixel lies between p / 4 and p, the lowest of which is
  // the default. The totals only grow with m, so the pixel is the one-hot
  // edge of the compares. Its slot is its base plus the word's sample; the
  // low three bits and their carry are formed for every pixel a word may
  // belong to, and the carry picks the base's upper bits or the same plus
  // one.
  reg  [7:0]  high_next [0:7];
  reg  [7:0]  starts;
  reg  [7:0]  owner;
  reg  [1:0]  sample;
  reg  [3:0]  low_sum;
  reg  [3:0]  low;
  reg  [7:0]  high;
  reg  [7:0]  high_up;
  reg         younger;

  always @(*) begin : word_slots
    integer m;
    integer p;
    for (m = 0; m < 8; m = m + 1) begin
      high_next[m] = stage_base[11*m+3 +: 8] + 8'd1;
    end
    for (p = 0; p < 8; p = p + 1) begin
      starts = 8'd0;
      starts[p/4] = 1'b1;
      for (m = p / 4 + 1; m <= p; m = m + 1) begin
        starts[m] = stage_total[4*(m-1) +: 4] <= p;
      end
      owner = starts & ~(starts >> 1);
      low = 4'd0;
      high = 8'd0;
      high_up = 8'd0;
      younger = 1'b0;
      for (m = p / 4; m <= p; m = m + 1) begin
        if (m == 0) begin
          sample = p + stage_skip;
        end else begin
          sample = p - stage_total[4*(m-1) +: 2];
        end
        low_sum = {1'b0, stage_base[11*m +: 3]} + {2'd0, sample};
        if (owner[m]) begin
          low = low | low_sum;
          high = high | stage_base[11*m+3 +: 8];
          high_up = high_up | high_next[m];
          younger = younger | stage_younger[m];
        end
      end
      row_bank[3*p +: 3] = {low[2] ^ high[0] ^ low[3], low[1:0]};
      row_address[8*p +: 8] = low[3] ? high_up : high;
      row_step[p] = younger && stage_next_group;
      row_pending[p] = (p < stage_total[28 +: 4]);
    end
  end

  assign row_valid = stage_valid;
  assign row_beat = stage_beat;

endmodule
