module white_window
  import rmd_pkg::*;
(
  input logic        clk,
  input logic        rst_n,
  input logic        in_valid,
  input logic [31:0] in_data,
  input logic        almost_full,
  input logic        status_pushed,
  input logic [15:0] white_sigma
);

  logic sync_reset;
  logic reset_q;

  rmd_reset_sync u_reset_sync (.clk(clk), .rst_n(rst_n), .reset(sync_reset));

  always_ff @(posedge clk)
    reset_q <= sync_reset;

  logic                      in_ready;
  logic                      advance;
  logic                      phase;
  logic                      flow;
  logic                      white_advance;
  logic                      stream_advance;
  logic                      stream_phase;
  logic                      stream_start;
  logic                      table_write;
  logic [7:0]                table_address;
  logic [63:0]               table_data;
  logic                      raw_read;
  logic                      raw_write;
  logic                      raw_write_ram;
  logic [7:0]                raw_address;
  logic                      pair_valid;
  logic [23:0]               pair;
  logic                      pair_odd;
  logic                      slot_odd;
  logic                      white_valid;
  logic                      white_ahead;
  logic [2:0]                white_match;
  logic                      white_row1;
  logic                      white_odd;
  logic [2:0]                white_shift;
  logic [WHITE_TAG_BITS-1:0] white_tag;
  logic                      slot_start;
  guided_slot_t              guided_slot;
  logic                      white_lookup;
  logic [7:0]                white_bin;
  logic [2:0][23:0]          pair_data;
  logic [2:0]                pair_inside;
  logic                      pair_slot;
  logic [23:0]               ahead_pair;
  logic                      ahead_inside;
  logic                      centre_valid;
  logic                      centre_row1;
  logic                      centre_odd;
  logic [2:0]                centre_shift;
  logic [WHITE_TAG_BITS-1:0] centre_tag;
  logic                      sigma_take;
  logic                      out_valid;
  logic [31:0]               out_pair;
  logic [WHITE_TAG_BITS-1:0] out_tag;

  rmd_packet_decoder u_decoder (
    .clk(clk), .reset(reset_q), .port_reset(sync_reset | reset_q), .scan_en(1'b0),
    .in_valid(in_valid), .in_ready(in_ready), .in_data(in_data),
    .almost_full(almost_full), .status_pushed(status_pushed), .advance(advance), .phase(phase),
    .flow(flow), .white_advance(white_advance), .stream_advance(stream_advance), .stream_phase(stream_phase),
    .stream_start(stream_start),
    .table_write(table_write), .table_address(table_address), .table_data(table_data),
    .raw_read(raw_read), .raw_write(raw_write), .raw_write_ram(raw_write_ram), .raw_address(raw_address),
    .pair_valid(pair_valid), .pair(pair), .pair_odd(pair_odd), .slot_odd(slot_odd),
    .white_valid(white_valid), .white_ahead(white_ahead), .white_match(white_match), .white_row1(white_row1),
    .white_odd(white_odd), .white_shift(white_shift), .white_tag(white_tag), .slot_start(slot_start),
    .guided_slot(guided_slot)
  );

  rmd_raw_lines u_raw_lines (
    .clk(clk), .reset(reset_q), .advance(advance), .phase(phase), .scan_en(1'b0),
    .raw_read(raw_read), .raw_write(raw_write), .raw_write_ram(raw_write_ram), .raw_address(raw_address),
    .pair_valid(pair_valid), .pair(pair), .pair_odd(pair_odd), .slot_odd(slot_odd),
    .white_valid(white_valid), .white_ahead(white_ahead), .white_match(white_match), .white_row1(white_row1),
    .white_odd(white_odd), .white_shift(white_shift), .white_tag(white_tag), .white_lookup(white_lookup),
    .white_bin(white_bin), .pair_data(pair_data), .pair_inside(pair_inside), .pair_slot(pair_slot),
    .ahead_pair(ahead_pair), .ahead_inside(ahead_inside), .centre_valid(centre_valid),
    .centre_row1(centre_row1), .centre_odd(centre_odd), .centre_shift(centre_shift), .centre_tag(centre_tag)
  );

  rmd_white_denoise #(.TAG_BITS(WHITE_TAG_BITS)) u_white (
    .clk(clk), .reset(reset_q), .window_advance(white_advance), .flow(flow), .scan_en(1'b0),
    .pair_data(pair_data), .pair_inside(pair_inside), .pair_slot(pair_slot), .ahead_pair(ahead_pair),
    .ahead_inside(ahead_inside), .centre_valid(centre_valid), .centre_row1(centre_row1), .centre_odd(centre_odd),
    .centre_sigma(white_sigma), .sigma_take(sigma_take), .centre_shift(centre_shift), .centre_tag(centre_tag),
    .out_valid(out_valid), .out_pair(out_pair), .out_tag(out_tag)
  );

  // START
  // The block starts in any state, in which the reset has reached the logic, and rst_n stays low
  // for two more cycles, so that the logic sees four cycles of reset.
  logic [2:0] start_q = '0;

  always_ff @(posedge clk)
    if (start_q != 3'd4)
      start_q <= start_q + 3'd1;

  always_comb begin
    assert (start_q <= 3'd4);
    if (start_q == 3'd0)
      assume (u_reset_sync.first_q && u_reset_sync.second_q && reset_q);
    if (start_q < 3'd2)
      assume (!rst_n);
  end

  // WINDOW STEPS SINCE THE START
  logic [1:0] window_steps_q = '0;

  always_ff @(posedge clk)
    if (white_advance && window_steps_q != 2'd2)
      window_steps_q <= window_steps_q + 2'd1;

  // CLAIM
  // When the lane takes a centre, every neighbor inside a row comes from the centre's row slot,
  // and the window has stepped twice at least since the start.
  always_comb
    if (start_q != 3'd0 && u_white.valid_q[0]) begin
      assert (window_steps_q == 2'd2);
      for (int row = 0; row < 3; row++)
        for (int position = 0; position < 3; position++)
          if (u_white.window_inside_q[row][position])
            assert (u_white.window_slot_q[position] == u_white.window_slot_q[u_white.centre]);
    end

endmodule
