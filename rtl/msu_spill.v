// Spill engine: streams the tile out on the L2 port as descriptors and dense colors.
// The walker reads the pointer banks in raster order and the expander turns the entries into
// the color list, one octet of the stream a cycle. The gather reads the colors from the eight
// color banks into an eight-beat assembly buffer; a second pointer read of each group supplies
// its descriptor words, which join the beats on their way to the output register.
module msu_spill #(
  parameter P = 16
) (
  input  wire             clk,
  input  wire             reset,
  input  wire             start,
  output wire             done,
  output wire [12:0]      fragments,

  output wire [15:0]      ptr_valid,
  output wire [5:0]       ptr_addr,
  input  wire [16*21-1:0] ptr_rdata,

  output wire [7:0]       col_valid,
  output wire [8*8-1:0]   col_addr,
  input  wire [8*32-1:0]  col_rdata,

  output wire             l2_spill_valid,
  input  wire             l2_spill_ready,
  output wire [255:0]     l2_spill_data,
  input  wire             port_close
);

  // pointer port
  wire            describe_request;
  wire [5:0]      describe_group;
  wire            describe_half;
  wire            describe_grant;
  wire            describe_arrive;
  wire            arrive_bank_half;
  wire            queue_valid;
  wire [P*13-1:0] queue_data;
  wire            queue_pop;

  msu_spill_walk #(
    .P (P)
  ) u_walk (
    .clk              (clk),
    .reset            (reset),
    .start            (start),
    .describe_request (describe_request),
    .describe_group   (describe_group),
    .describe_half    (describe_half),
    .describe_grant   (describe_grant),
    .describe_arrive  (describe_arrive),
    .arrive_bank_half (arrive_bank_half),
    .ptr_valid        (ptr_valid),
    .ptr_addr         (ptr_addr),
    .ptr_rdata        (ptr_rdata),
    .queue_valid      (queue_valid),
    .queue_data       (queue_data),
    .queue_pop        (queue_pop)
  );

  // descriptors
  wire         head_ready;
  wire [9:0]   head_first_beat;
  wire [2:0]   head_offset;
  wire         head_finish;
  wire [9:0]   head_finish_first_beat;
  wire [2:0]   head_finish_offset;
  wire [255:0] head_words;
  wire         head_advance;
  wire         fragments_valid;

  msu_spill_describe #(
    .P (P)
  ) u_describe (
    .clk                    (clk),
    .reset                  (reset),
    .start                  (start),
    .read_request           (describe_request),
    .read_group             (describe_group),
    .read_half              (describe_half),
    .read_grant             (describe_grant),
    .arrive                 (describe_arrive),
    .arrive_bank_half       (arrive_bank_half),
    .ptr_rdata              (ptr_rdata),
    .head_ready             (head_ready),
    .head_first_beat        (head_first_beat),
    .head_offset            (head_offset),
    .head_finish            (head_finish),
    .head_finish_first_beat (head_finish_first_beat),
    .head_finish_offset     (head_finish_offset),
    .head_words             (head_words),
    .head_advance           (head_advance),
    .fragments              (fragments),
    .fragments_valid        (fragments_valid)
  );

  // color list
  wire           row_valid;
  wire           row_ready;
  wire [8*3-1:0] row_bank;
  wire [8*8-1:0] row_address;
  wire [3:0]     row_beat;
  wire [7:0]     row_step;
  wire [7:0]     row_pending;

  msu_spill_expand #(
    .P (P)
  ) u_expand (
    .clk         (clk),
    .reset       (reset),
    .start       (start),
    .queue_valid (queue_valid),
    .queue_data  (queue_data),
    .queue_pop   (queue_pop),
    .row_valid   (row_valid),
    .row_ready   (row_ready),
    .row_bank    (row_bank),
    .row_address (row_address),
    .row_beat    (row_beat),
    .row_step    (row_step),
    .row_pending (row_pending)
  );

  // color reads
  wire [3:0]      head_beat;
  wire            head_pop;
  wire [15:0]     arrive_valid;
  wire [16*3-1:0] arrive_bank;
  wire [16*2-1:0] arrive_row;

  msu_spill_gather u_gather (
    .clk          (clk),
    .reset        (reset),
    .start        (start),
    .row_valid    (row_valid),
    .row_ready    (row_ready),
    .row_bank     (row_bank),
    .row_address  (row_address),
    .row_beat     (row_beat),
    .row_step     (row_step),
    .row_pending  (row_pending),
    .head_beat    (head_beat),
    .head_pop     (head_pop),
    .col_valid    (col_valid),
    .col_addr     (col_addr),
    .arrive_valid (arrive_valid),
    .arrive_bank  (arrive_bank),
    .arrive_row   (arrive_row)
  );

  // beats
  msu_spill_pack u_pack (
    .clk                        (clk),
    .reset                      (reset),
    .start                      (start),
    .port_close                 (port_close),
    .arrive_valid               (arrive_valid),
    .arrive_bank                (arrive_bank),
    .arrive_row                 (arrive_row),
    .col_rdata                  (col_rdata),
    .describe_ready             (head_ready),
    .describe_first_beat        (head_first_beat),
    .describe_offset            (head_offset),
    .describe_finish            (head_finish),
    .describe_finish_first_beat (head_finish_first_beat),
    .describe_finish_offset     (head_finish_offset),
    .describe_words             (head_words),
    .describe_advance           (head_advance),
    .fragments_valid            (fragments_valid),
    .fragments                  (fragments),
    .head_beat                  (head_beat),
    .head_pop                   (head_pop),
    .l2_spill_valid             (l2_spill_valid),
    .l2_spill_ready             (l2_spill_ready),
    .l2_spill_data              (l2_spill_data),
    .done                       (done)
  );

endmodule
