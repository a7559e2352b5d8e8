module slots_top
  import rmd_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      in_valid,
  input  logic [31:0]               in_data,
  input  logic                      almost_full,
  input  logic                      status_pushed,
  input  logic                      white_valid,
  input  logic [31:0]               white_pair,
  input  logic [WHITE_TAG_BITS-1:0] white_tag,
  output logic [1023:0]             observed
);

  logic sync_reset;
  logic reset_q;

  rmd_reset_sync u_reset_sync (.clk(clk), .rst_n(rst_n), .reset(sync_reset));

  always_ff @(posedge clk)
    reset_q <= sync_reset;

  logic                       in_ready;
  logic                       advance;
  logic                       phase;
  logic                       flow;
  logic                       white_advance;
  logic                       stream_advance;
  logic                       stream_phase;
  logic                       stream_start;
  logic                       white_ahead;
  logic                       table_write;
  logic [7:0]                 table_address;
  logic [63:0]                table_data;
  logic                       raw_read;
  logic                       raw_write;
  logic                       raw_write_ram;
  logic [7:0]                 raw_address;
  logic                       pair_valid;
  logic [23:0]                pair;
  logic                       pair_odd;
  logic                       slot_odd;
  logic                       lane_valid;
  logic [2:0]                 white_match;
  logic                       white_row1;
  logic                       white_odd;
  logic [2:0]                 white_shift;
  logic [WHITE_TAG_BITS-1:0]  lane_tag;
  logic                       slot_start;
  guided_slot_t               guided_slot;
  logic                       guided_lookup;
  logic [7:0]                 guided_bin;
  logic [4:0][31:0]           pair_data;
  logic [4:0]                 pair_inside;
  logic                       pair_slot;
  logic                       centre_valid;
  logic [1:0]                 centre_row;
  logic [4:0][1:0]            row_phase;
  logic [1:0]                 column_phase;
  logic [1:0]                 color_even;
  logic [1:0]                 color_odd;
  logic [2:0]                 guide_shift;
  logic [2:0]                 chroma_shift;
  logic [GUIDED_TAG_BITS-1:0] centre_tag;

  rmd_packet_decoder u_decoder (
    .clk(clk), .reset(reset_q), .port_reset(sync_reset | reset_q), .scan_en(1'b0),
    .in_valid(in_valid), .in_ready(in_ready), .in_data(in_data),
    .almost_full(almost_full), .status_pushed(status_pushed), .advance(advance), .phase(phase),
    .flow(flow), .white_advance(white_advance), .stream_advance(stream_advance), .stream_phase(stream_phase),
    .stream_start(stream_start),
    .table_write(table_write), .table_address(table_address), .table_data(table_data),
    .raw_read(raw_read), .raw_write(raw_write), .raw_write_ram(raw_write_ram), .raw_address(raw_address),
    .pair_valid(pair_valid), .pair(pair), .pair_odd(pair_odd), .slot_odd(slot_odd),
    .white_valid(lane_valid), .white_ahead(white_ahead), .white_match(white_match), .white_row1(white_row1), .white_odd(white_odd),
    .white_shift(white_shift), .white_tag(lane_tag), .slot_start(slot_start), .guided_slot(guided_slot)
  );

  rmd_combined_rows u_combined_rows (
    .clk(clk), .reset(reset_q), .advance(advance), .flow(flow), .stream_advance(stream_advance),
    .stream_phase(stream_phase), .stream_start(stream_start), .scan_en(1'b0),
    .slot_start(slot_start), .guided_slot(guided_slot),
    .white_valid(white_valid), .white_pair(white_pair), .white_tag(white_tag),
    .guided_lookup(guided_lookup), .guided_bin(guided_bin),
    .pair_data(pair_data), .pair_inside(pair_inside), .pair_slot(pair_slot), .centre_valid(centre_valid),
    .centre_row(centre_row), .row_phase(row_phase), .column_phase(column_phase), .color_even(color_even),
    .color_odd(color_odd), .guide_shift(guide_shift), .chroma_shift(chroma_shift), .centre_tag(centre_tag)
  );

  assign observed = 1024'({in_ready, advance, phase, flow, white_advance, stream_advance, stream_phase, stream_start,
                           white_ahead, table_write, table_address, table_data, raw_read, raw_write,
                           raw_write_ram, raw_address, pair_valid, pair, pair_odd, slot_odd, lane_valid,
                           white_match, white_row1, white_odd, white_shift, lane_tag, guided_lookup, guided_bin,
                           pair_data, pair_inside, pair_slot, centre_valid, centre_row, row_phase, column_phase,
                           color_even, color_odd, guide_shift, chroma_shift, centre_tag});

endmodule
