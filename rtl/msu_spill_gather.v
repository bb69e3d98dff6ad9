// Gather of the spill engine: a window over four octets of the color stream and one read per
// color bank a cycle. The window keeps its rows in age order with the oldest in row 0, so that
// the decision starts from flops; when row 0 retires it moves to row 3 and the others move down.
// Which colors have a place in the buffer is registered with the rows, a cycle ahead, so that
// the decision starts from that register too. Each word position offers its oldest eligible
// color of each row parity, from a younger row only if row 0 does not want that bank, and each
// bank takes the oldest offer. Winners load the bank request registers and a tag pipeline that
// meets the read data four edges later.
module msu_spill_gather (
  input  wire            clk,
  input  wire            reset,
  input  wire            start,

  input  wire            row_valid,
  output wire            row_ready,
  input  wire [8*3-1:0]  row_bank,
  input  wire [8*8-1:0]  row_address,
  input  wire [3:0]      row_beat,
  input  wire [7:0]      row_step,
  input  wire [7:0]      row_pending,

  input  wire [3:0]      head_beat,
  input  wire            head_pop,

  output reg  [7:0]      col_valid,
  output reg  [8*8-1:0]  col_addr,

  output wire [15:0]     arrive_valid,
  output wire [16*3-1:0] arrive_bank,
  output wire [16*2-1:0] arrive_row
);

  // Window rows, oldest first, row a in bits [w*a +: w] of each vector. The rows are vectors
  // rather than arrays so that synthesis maps them to plain flops: arrays written in a clocked
  // block became a memory whose write enable was later found constant, and the clock gate left
  // behind with its enable tied high stops the timing of every path through these flops.
  reg  [4*8*3-1:0] window_bank;
  reg  [4*8*8-1:0] window_address;
  reg  [4*4-1:0]   window_beat;
  reg  [4*8-1:0]   window_step;
  reg  [4*8-1:0]   window_pending;
  reg  [4*8-1:0]   window_eligible;
  reg  [2:0]       rows;

  // The banks and beats of rows past the count still reach arrive_bank and arrive_row through
  // offers that are not valid. A reset or start puts them back in the order of a ring of four
  // slots that starts again at slot 0; ring_head is the ring slot of row 0.
  reg  [1:0]     ring_head;

  // Colors with a place in the buffer, registered from the next head beat, and row parities
  reg  [7:0] eligible [0:3];
  reg  [7:0] parity [0:3];

  always @(*) begin : eligibility
    integer a;
    for (a = 0; a < 4; a = a + 1) begin
      eligible[a] = window_eligible[8*a +: 8];
      parity[a] = window_step[8*a +: 8] ^ {8{window_beat[4*a]}};
    end
  end

  // bank of each color, decoded
  reg  [8*8-1:0] bank_decoded [0:3];

  always @(*) begin : decode
    integer a;
    integer p;
    integer k;
    for (a = 0; a < 4; a = a + 1) begin
      for (p = 0; p < 8; p = p + 1) begin
        for (k = 0; k < 8; k = k + 1) begin
          bank_decoded[a][8*p+k] = (window_bank[24*a+3*p +: 3] == k);
        end
      end
    end
  end

  // Equal banks of two colors, by color index c = 8 * row + position. The decisions below
  // compare colors directly rather than through the decoded banks, which saves a decode and a
  // select after each late term.
  reg  [31:0] same_bank [0:31];

  always @(*) begin : pairs
    integer c;
    integer d;
    for (c = 0; c < 32; c = c + 1) begin
      same_bank[c] = 32'd0;
    end
    for (d = 1; d < 32; d = d + 1) begin
      for (c = 0; c < d; c = c + 1) begin
        same_bank[d][c] = (window_bank[3*d +: 3] == window_bank[3*c +: 3]);
        same_bank[c][d] = same_bank[d][c];
      end
    end
  end

  // banks wanted by row 0; younger rows offer only colors of other banks
  reg  [7:0] claimed;
  reg  [7:0] open [0:3];

  always @(*) begin : claim
    integer a;
    integer p;
    integer q;
    reg yields;
    claimed = 8'd0;
    for (p = 0; p < 8; p = p + 1) begin
      claimed = claimed | (bank_decoded[0][8*p +: 8] & {8{eligible[0][p]}});
    end
    open[0] = eligible[0];
    for (a = 1; a < 4; a = a + 1) begin
      for (p = 0; p < 8; p = p + 1) begin
        yields = 1'b0;
        for (q = 0; q < 8; q = q + 1) begin
          yields = yields | (eligible[0][q] && same_bank[8*a+p][q]);
        end
        open[a][p] = eligible[a][p] && !yields;
      end
    end
  end

  // offers: the oldest open color of each word position and row parity
  reg  [7:0] offered [0:3];

  always @(*) begin : offer
    integer a;
    integer b;
    integer p;
    reg older;
    for (a = 0; a < 4; a = a + 1) begin
      for (p = 0; p < 8; p = p + 1) begin
        older = 1'b0;
        for (b = 0; b < a; b = b + 1) begin
          older = older | (open[b][p] && parity[b][p] == parity[a][p]);
        end
        offered[a][p] = open[a][p] && !older;
      end
    end
  end

  // banks offered by each younger row
  reg  [7:0] offered_banks [1:3];

  always @(*) begin : offer_banks
    integer a;
    integer p;
    for (a = 1; a < 4; a = a + 1) begin
      offered_banks[a] = 8'd0;
      for (p = 0; p < 8; p = p + 1) begin
        offered_banks[a] = offered_banks[a] | (bank_decoded[a][8*p +: 8] & {8{offered[a][p]}});
      end
    end
  end

  // One winner per bank: the oldest offer, then the even row parity, then the lowest word
  // position. Offers of row 0 and of younger rows never share a bank.
  reg  [7:0] win [0:3];

  always @(*) begin : arbitrate
    integer a;
    integer b;
    integer p;
    integer q;
    reg beaten;
    reg earlier;
    for (a = 0; a < 4; a = a + 1) begin
      for (p = 0; p < 8; p = p + 1) begin
        beaten = 1'b0;
        for (b = 1; b < a; b = b + 1) begin
          for (q = 0; q < 8; q = q + 1) begin
            beaten = beaten | (offered[b][q] && same_bank[8*a+p][8*b+q]);
          end
        end
        for (q = 0; q < 8; q = q + 1) begin
          earlier = (parity[a][q] < parity[a][p]) || (parity[a][q] == parity[a][p] && q < p);
          beaten = beaten | (offered[a][q] && earlier && same_bank[8*a+p][8*a+q]);
        end
        win[a][p] = offered[a][p] && !beaten;
      end
    end
  end

  // offers by index o = 8 * parity + position; without an offer, the color of row 3
  reg  [15:0]     offer_win;
  reg  [16*3-1:0] offer_bank;
  reg  [16*2-1:0] offer_row;

  always @(*) begin : offer_index
    integer e;
    integer p;
    integer a;
    reg [1:0] age;
    reg [3:0] beat;
    for (e = 0; e < 2; e = e + 1) begin
      for (p = 0; p < 8; p = p + 1) begin
        age = 2'd3;
        for (a = 2; a >= 0; a = a - 1) begin
          if (open[a][p] && parity[a][p] == e) begin
            age = a;
          end
        end
        offer_win[8*e+p] = 1'b0;
        for (a = 0; a < 4; a = a + 1) begin
          offer_win[8*e+p] = offer_win[8*e+p] | (win[a][p] && parity[a][p] == e);
        end
        beat = window_beat[4*age +: 4] + {3'd0, window_step[8*age+p]};
        offer_bank[3*(8*e+p) +: 3] = window_bank[24*age+3*p +: 3];
        offer_row[2*(8*e+p) +: 2] = beat[2:1];
      end
    end
  end

  // Bank requests. Each bank's address comes from its winning color directly; the winner is
  // the offer of its word position and parity, so this is the address that offer carries.
  reg  [7:0]     request_valid;
  reg  [8*8-1:0] request_address;

  always @(*) begin : request
    integer k;
    integer a;
    integer p;
    reg match;
    for (k = 0; k < 8; k = k + 1) begin
      request_valid[k] = claimed[k] || offered_banks[1][k] || offered_banks[2][k] || offered_banks[3][k];
      request_address[8*k +: 8] = 8'd0;
      for (a = 0; a < 4; a = a + 1) begin
        for (p = 0; p < 8; p = p + 1) begin
          match = win[a][p] && bank_decoded[a][8*p+k];
          request_address[8*k +: 8] = request_address[8*k +: 8] | (window_address[64*a+8*p +: 8] & {8{match}});
        end
      end
    end
  end

  // an eligible color is offered or yields to row 0, which then offers
  wire any_offer = (window_eligible != 32'd0);

  always @(posedge clk) begin
    if (reset || start) begin
      col_valid <= 8'd0;
    end else begin
      col_valid <= request_valid;
    end
    if (any_offer) begin
      col_addr <= request_address;
    end
  end

  // Row 0 retires once all its colors win their banks, which is when all are eligible and no
  // two share a bank; this needs no arbitration result.
  reg head_conflict;

  always @(*) begin : conflict
    integer p;
    integer q;
    head_conflict = 1'b0;
    for (p = 0; p < 8; p = p + 1) begin
      for (q = p + 1; q < 8; q = q + 1) begin
        head_conflict = head_conflict | (window_pending[p] && window_pending[q] && same_bank[p][q]);
      end
    end
  end

  wire retire = (rows != 3'd0) && ((window_pending[7:0] & ~eligible[0]) == 8'd0) && !head_conflict;
  assign row_ready = (rows != 3'd4);
  wire append = row_valid && row_ready;

  // rows after the append and this cycle's reads, before they move down
  reg  [8*3-1:0] updated_bank [0:3];
  reg  [8*8-1:0] updated_address [0:3];
  reg  [3:0]     updated_beat [0:3];
  reg  [7:0]     updated_step [0:3];
  reg  [7:0]     updated_pending [0:3];

  always @(*) begin : update
    integer a;
    for (a = 0; a < 4; a = a + 1) begin
      if (append && rows == a) begin
        updated_bank[a] = row_bank;
        updated_address[a] = row_address;
        updated_beat[a] = row_beat;
        updated_step[a] = row_step;
        updated_pending[a] = row_pending;
      end else begin
        updated_bank[a] = window_bank[24*a +: 24];
        updated_address[a] = window_address[64*a +: 64];
        updated_beat[a] = window_beat[4*a +: 4];
        updated_step[a] = window_step[8*a +: 8];
        updated_pending[a] = window_pending[8*a +: 8] & ~win[a];
      end
    end
  end

  // next cycle's buffer places, for the head beat as it is and as it will be after a pop;
  // the pop only selects, as it settles late
  reg [3:0] first_open;
  reg [3:0] second_open;

  always @(*) begin : places
    integer a;
    reg [3:0] distance;
    reg stay_first;
    reg stay_second;
    reg move_first;
    reg move_second;
    for (a = 0; a < 4; a = a + 1) begin
      distance = updated_beat[a] - head_beat;
      stay_first = !distance[3];
      distance = updated_beat[a] + 4'd1 - head_beat;
      stay_second = !distance[3];
      distance = updated_beat[a] - head_beat - 4'd1;
      move_first = !distance[3];
      distance = updated_beat[a] - head_beat;
      move_second = !distance[3];
      first_open[a] = head_pop ? move_first : stay_first;
      second_open[a] = head_pop ? move_second : stay_second;
    end
  end

  // next cycle's eligible colors of each row, before the rows move down
  reg [7:0] next_eligible [0:3];

  always @(*) begin : next_places
    integer a;
    for (a = 0; a < 4; a = a + 1) begin
      next_eligible[a] = updated_pending[a] & ((updated_step[a] & {8{second_open[a]}}) | (~updated_step[a] & {8{first_open[a]}}));
    end
  end

  // the retire settles late, so it only selects
  wire [2:0] rows_same = rows + {2'd0, append};
  wire [2:0] rows_fewer = rows_same - 3'd1;

  always @(posedge clk) begin : rows_update
    integer a;
    reg [1:0] younger;
    reg [1:0] ring;
    for (a = 0; a < 4; a = a + 1) begin
      younger = a + 1;
      ring = a - ring_head;
      if (reset || start) begin
        window_pending[8*a +: 8] <= 8'd0;
        window_eligible[8*a +: 8] <= 8'd0;
        window_bank[24*a +: 24] <= updated_bank[ring];
        window_beat[4*a +: 4] <= updated_beat[ring];
        window_step[8*a +: 8] <= updated_step[ring];
      end else if (retire) begin
        window_pending[8*a +: 8] <= updated_pending[younger];
        window_eligible[8*a +: 8] <= next_eligible[younger];
        window_bank[24*a +: 24] <= updated_bank[younger];
        window_beat[4*a +: 4] <= updated_beat[younger];
        window_step[8*a +: 8] <= updated_step[younger];
      end else begin
        window_pending[8*a +: 8] <= updated_pending[a];
        window_eligible[8*a +: 8] <= next_eligible[a];
        window_bank[24*a +: 24] <= updated_bank[a];
        window_beat[4*a +: 4] <= updated_beat[a];
        window_step[8*a +: 8] <= updated_step[a];
      end
      // addresses of rows past the count are never read
      if (retire) begin
        window_address[64*a +: 64] <= updated_address[younger];
      end else begin
        window_address[64*a +: 64] <= updated_address[a];
      end
    end
  end

  always @(posedge clk) begin
    if (reset || start) begin
      ring_head <= 2'd0;
      rows <= 3'd0;
    end else begin
      if (retire) begin
        ring_head <= ring_head + 2'd1;
      end
      rows <= retire ? rows_fewer : rows_same;
    end
  end

  // tags to the read data, stages 1 to 4
  reg  [4*16-1:0]   tag_valid;
  reg  [4*16*3-1:0] tag_bank;
  reg  [4*16*2-1:0] tag_row;

  always @(posedge clk) begin
    if (reset || start) begin
      tag_valid <= 64'd0;
    end else begin
      tag_valid <= {tag_valid[47:0], offer_win};
    end
    tag_bank <= {tag_bank[143:0], offer_bank};
    tag_row <= {tag_row[95:0], offer_row};
  end

  assign arrive_valid = tag_valid[63:48];
  assign arrive_bank = tag_bank[191:144];
  assign arrive_row = tag_row[127:96];

endmodule
