module white_hold
  import rmd_pkg::*;
(
  input logic        clk,
  input logic        rst_n,
  input logic        in_valid,
  input logic [31:0] in_data,
  input logic        almost_full,     // the packer's flag, free
  input logic        status_pushed,
  input logic        guided_lookup,
  input logic [7:0]  guided_bin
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
  logic                      white_take;
  logic [15:0]               white_sigma;
  logic [63:0]               guided_sigma;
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

  rmd_noise_table u_noise_table (
    .clk(clk), .reset(reset_q), .advance(advance), .stream_advance(stream_advance), .scan_en(1'b0),
    .table_write(table_write), .table_address(table_address), .table_data(table_data),
    .white_lookup(white_lookup), .white_bin(white_bin), .white_take(white_take),
    .guided_lookup(guided_lookup), .guided_bin(guided_bin),
    .white_sigma(white_sigma), .guided_sigma(guided_sigma)
  );

  rmd_white_denoise #(.TAG_BITS(WHITE_TAG_BITS)) u_white (
    .clk(clk), .reset(reset_q), .window_advance(white_advance), .flow(flow), .scan_en(1'b0),
    .pair_data(pair_data), .pair_inside(pair_inside), .pair_slot(pair_slot), .ahead_pair(ahead_pair),
    .ahead_inside(ahead_inside), .centre_valid(centre_valid), .centre_row1(centre_row1), .centre_odd(centre_odd),
    .centre_sigma(white_sigma), .sigma_take(white_take), .centre_shift(centre_shift), .centre_tag(centre_tag),
    .out_valid(out_valid), .out_pair(out_pair), .out_tag(out_tag)
  );

  // START
  // Any state with the reset already at the logic, and rst_n low for two more cycles, gives the
  // logic four reset cycles before the inputs go free.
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

  // WHITE CAPTURE
  logic white_read;
  logic hold_load;

  assign white_read = u_noise_table.white_read;
  assign hold_load = u_noise_table.u_white_capture.g_hold.hold_load;

`ifdef WHITE_HOLD_COVER
  // COVERS
  // A word taken after the window stepped, one taken after a stall, and the next read issued in
  // the cycle that takes the word before it, which is as close as a hold load can come.
  logic stalled_q = 1'b0;

  always_ff @(posedge clk)
    stalled_q <= u_white.valid_q[0] && !flow && !reset_q;

  always_comb
    if (start_q != 3'd0 && !reset_q) begin
      take: cover (white_take);
      take_after_stall: cover (white_take && stalled_q);
      take_with_read: cover (white_take && white_read);
      if (!HALF_RATE)
        load: cover (hold_load);
    end
`else
  // CLAIM
  // The white capture's hold register never loads, resets included.
  always_comb
    if (start_q != 3'd0)
      no_hold_load: assert (!hold_load);

`ifdef WHITE_HOLD_STEPS
  // WHY, AT ONE PIXEL A CYCLE
  // A word in the capture register is owed a take: its centre waits for the window step in the
  // second cycle of the beat, or the first stage already holds it and takes it on the next flow.
  // The next read needs the advance, which implies flow, so the take comes first. With these the
  // claim is inductive, which PDR does not need.
  logic capture_valid;
  logic hold_valid;
  logic read_q;

  assign capture_valid = u_noise_table.u_white_capture.g_hold.capture_valid_q;
  assign hold_valid = u_noise_table.u_white_capture.g_hold.hold_valid_q;
  assign read_q = u_noise_table.u_white_capture.read_q;

  if (HALF_RATE) begin : g_steps
    always_comb
      if (start_q != 3'd0) begin
        assert (!hold_valid);
        assert (!advance || flow);
        if (read_q)
          assert (phase && centre_valid && !capture_valid && !u_white.valid_q[0]);
        if (capture_valid && phase)
          assert (centre_valid && !u_white.valid_q[0]);
        if (capture_valid && !phase)
          assert (u_white.valid_q[0]);
      end
  end
`endif
`endif

endmodule
