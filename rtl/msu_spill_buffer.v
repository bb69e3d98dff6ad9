// Assembly buffer of the spill engine: eight beat rows; each word position has one write port
// for the even rows and one for the odd rows.
// Each row is its own register rather than a memory array, so that synthesis keeps the rows
// as written (a memory array was widened by synthesis and its bits renamed).
module msu_spill_buffer (
  input  wire            clk,
  input  wire [15:0]     write_valid,
  input  wire [16*2-1:0] write_row,
  input  wire [255:0]    write_even,
  input  wire [255:0]    write_odd,
  input  wire [2:0]      read_row,
  output wire [255:0]    read_data
);

  genvar r;

  generate
    for (r = 0; r < 8; r = r + 1) begin : g_row
      // even rows take the even ports, odd rows the odd ports
      wire [7:0]   port_valid = write_valid[8*(r%2) +: 8];
      wire [15:0]  port_row = write_row[16*(r%2) +: 16];
      wire [255:0] port_data = (r % 2 == 0) ? write_even : write_odd;
      reg  [255:0] data;

      always @(posedge clk) begin : words_write
        integer p;
        for (p = 0; p < 8; p = p + 1) begin
          if (port_valid[p] && port_row[2*p +: 2] == r / 2) begin
            data[32*p +: 32] <= port_data[32*p +: 32];
          end
        end
      end
    end
  endgenerate

  // row select
  wire [255:0] pair_0 = read_row[0] ? g_row[1].data : g_row[0].data;
  wire [255:0] pair_1 = read_row[0] ? g_row[3].data : g_row[2].data;
  wire [255:0] pair_2 = read_row[0] ? g_row[5].data : g_row[4].data;
  wire [255:0] pair_3 = read_row[0] ? g_row[7].data : g_row[6].data;
  wire [255:0] quad_0 = read_row[1] ? pair_1 : pair_0;
  wire [255:0] quad_1 = read_row[1] ? pair_3 : pair_2;
  assign read_data = read_row[2] ? quad_1 : quad_0;

endmodule
