// Hoodoo-RMD, the RGBW remosaic and denoise block of the main-camera ISP.
module hoodoo_rmd
  import rmd_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  output logic        in_ready,
  input  logic [31:0] in_data,
  output logic        out_valid,
  input  logic        out_ready,
  output logic [31:0] out_data,
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] scan_in,        // stitched to the chains in the layout
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [11:0] scan_out
);

  assign scan_out = '0;

  // RESET
  // The logic takes the reset a cycle after the synchroniser, and the port flops take either
  // copy, so the ports close a cycle before the logic resets and open a cycle after.
  logic sync_reset;
  logic reset_q;
  logic port_reset;

  rmd_reset_sync u_reset_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .reset(sync_reset)
  );

  always_ff @(posedge clk)
    reset_q <= sync_reset;

  assign port_reset = sync_reset | reset_q;

  // DECODER
  logic                      advance;
  logic                      phase;
  logic                      flow;
  logic                      white_advance;
  logic                      stream_advance;
  logic                      stream_phase;
  logic                      stream_start;
  logic                      almost_full;
  logic                      status_pushed;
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

  rmd_packet_decoder u_decoder (
    .clk          (clk),
    .reset        (reset_q),
    .port_reset   (port_reset),
    .scan_en      (scan_en),
    .in_valid     (in_valid),
    .in_ready     (in_ready),
    .in_data      (in_data),
    .almost_full  (almost_full),
    .status_pushed(status_pushed),
    .advance      (advance),
    .phase        (phase),
    .flow         (flow),
    .white_advance(white_advance),
    .stream_advance(stream_advance),
    .stream_phase (stream_phase),
    .stream_start (stream_start),
    .table_write  (table_write),
    .table_address(table_address),
    .table_data   (table_data),
    .raw_read     (raw_read),
    .raw_write    (raw_write),
    .raw_write_ram(raw_write_ram),
    .raw_address  (raw_address),
    .pair_valid   (pair_valid),
    .pair         (pair),
    .pair_odd     (pair_odd),
    .slot_odd     (slot_odd),
    .white_valid  (white_valid),
    .white_ahead  (white_ahead),
    .white_match  (white_match),
    .white_row1   (white_row1),
    .white_odd    (white_odd),
    .white_shift  (white_shift),
    .white_tag    (white_tag),
    .slot_start   (slot_start),
    .guided_slot  (guided_slot)
  );

  // RAW LINES
  logic                      white_lookup;
  logic [7:0]                white_bin;
  logic [2:0][23:0]          white_pair_data;
  logic [2:0]                white_pair_inside;
  logic                      white_pair_slot;
  logic [23:0]               white_ahead_pair;
  logic                      white_ahead_inside;
  logic                      white_centre_valid;
  logic                      white_centre_row1;
  logic                      white_centre_odd;
  logic [2:0]                white_centre_shift;
  logic [WHITE_TAG_BITS-1:0] white_centre_tag;

  rmd_raw_lines u_raw_lines (
    .clk          (clk),
    .reset        (reset_q),
    .advance      (advance),
    .phase        (phase),
    .scan_en      (scan_en),
    .raw_read     (raw_read),
    .raw_write    (raw_write),
    .raw_write_ram(raw_write_ram),
    .raw_address  (raw_address),
    .pair_valid   (pair_valid),
    .pair         (pair),
    .pair_odd     (pair_odd),
    .slot_odd     (slot_odd),
    .white_valid  (white_valid),
    .white_ahead  (white_ahead),
    .white_match  (white_match),
    .white_row1   (white_row1),
    .white_odd    (white_odd),
    .white_shift  (white_shift),
    .white_tag    (white_tag),
    .white_lookup (white_lookup),
    .white_bin    (white_bin),
    .pair_data    (white_pair_data),
    .pair_inside  (white_pair_inside),
    .pair_slot    (white_pair_slot),
    .ahead_pair   (white_ahead_pair),
    .ahead_inside (white_ahead_inside),
    .centre_valid (white_centre_valid),
    .centre_row1  (white_centre_row1),
    .centre_odd   (white_centre_odd),
    .centre_shift (white_centre_shift),
    .centre_tag   (white_centre_tag)
  );

  // NOISE TABLES
  logic        guided_lookup;
  logic [7:0]  guided_bin;
  logic        white_take;
  logic [15:0] white_sigma;
  logic [63:0] guided_sigma;

  rmd_noise_table u_noise_table (
    .clk          (clk),
    .reset        (reset_q),
    .advance      (advance),
    .stream_advance(stream_advance),
    .scan_en      (scan_en),
    .table_write  (table_write),
    .table_address(table_address),
    .table_data   (table_data),
    .white_lookup (white_lookup),
    .white_bin    (white_bin),
    .white_take   (white_take),
    .guided_lookup(guided_lookup),
    .guided_bin   (guided_bin),
    .white_sigma  (white_sigma),
    .guided_sigma (guided_sigma)
  );

  // WHITE LANE
  logic                      white_out_valid;
  logic [31:0]               white_out_pair;
  logic [WHITE_TAG_BITS-1:0] white_out_tag;

  rmd_white_denoise #(.TAG_BITS(WHITE_TAG_BITS)) u_white (
    .clk         (clk),
    .reset       (reset_q),
    .window_advance(white_advance),
    .flow        (flow),
    .scan_en     (scan_en),
    .pair_data   (white_pair_data),
    .pair_inside (white_pair_inside),
    .pair_slot   (white_pair_slot),
    .ahead_pair  (white_ahead_pair),
    .ahead_inside(white_ahead_inside),
    .centre_valid(white_centre_valid),
    .centre_row1 (white_centre_row1),
    .centre_odd  (white_centre_odd),
    .centre_sigma(white_sigma),
    .sigma_take  (white_take),
    .centre_shift(white_centre_shift),
    .centre_tag  (white_centre_tag),
    .out_valid   (white_out_valid),
    .out_pair    (white_out_pair),
    .out_tag     (white_out_tag)
  );

  // COMBINED ROWS
  logic [4:0][31:0]           guided_pair_data;
  logic [4:0]                 guided_pair_inside;
  logic                       guided_pair_slot;
  logic                       guided_centre_valid;
  logic [1:0]                 guided_centre_row;
  logic [4:0][1:0]            guided_row_phase;
  logic [1:0]                 guided_column_phase;
  logic [1:0]                 guided_color_even;
  logic [1:0]                 guided_color_odd;
  logic [2:0]                 guided_guide_shift;
  logic [2:0]                 guided_chroma_shift;
  logic [GUIDED_TAG_BITS-1:0] guided_centre_tag;

  rmd_combined_rows u_combined_rows (
    .clk          (clk),
    .reset        (reset_q),
    .advance      (advance),
    .flow         (flow),
    .stream_advance(stream_advance),
    .stream_phase (stream_phase),
    .stream_start (stream_start),
    .scan_en      (scan_en),
    .slot_start   (slot_start),
    .guided_slot  (guided_slot),
    .white_valid  (white_out_valid),
    .white_pair   (white_out_pair),
    .white_tag    (white_out_tag),
    .guided_lookup(guided_lookup),
    .guided_bin   (guided_bin),
    .pair_data    (guided_pair_data),
    .pair_inside  (guided_pair_inside),
    .pair_slot    (guided_pair_slot),
    .centre_valid (guided_centre_valid),
    .centre_row   (guided_centre_row),
    .row_phase    (guided_row_phase),
    .column_phase (guided_column_phase),
    .color_even   (guided_color_even),
    .color_odd    (guided_color_odd),
    .guide_shift  (guided_guide_shift),
    .chroma_shift (guided_chroma_shift),
    .centre_tag   (guided_centre_tag)
  );

  // GUIDED LANES
  logic                       guided_out_valid;
  logic                       guided_out_odd;
  logic [23:0]                guided_out_pixels;
  logic [GUIDED_TAG_BITS-1:0] guided_out_tag;

  rmd_guided_recon #(.TAG_BITS(GUIDED_TAG_BITS)) u_guided (
    .clk         (clk),
    .reset       (reset_q),
    .flow        (flow),
    .stream_advance(stream_advance),
    .stream_phase(stream_phase),
    .scan_en     (scan_en),
    .pair_data   (guided_pair_data),
    .pair_inside (guided_pair_inside),
    .pair_slot   (guided_pair_slot),
    .centre_valid(guided_centre_valid),
    .centre_row  (guided_centre_row),
    .row_phase   (guided_row_phase),
    .column_phase(guided_column_phase),
    .color_even  (guided_color_even),
    .color_odd   (guided_color_odd),
    .centre_sigma(guided_sigma),
    .guide_shift (guided_guide_shift),
    .chroma_shift(guided_chroma_shift),
    .centre_tag  (guided_centre_tag),
    .out_valid   (guided_out_valid),
    .out_odd     (guided_out_odd),
    .out_pixels  (guided_out_pixels),
    .out_tag     (guided_out_tag)
  );

  // OUTPUT
  rmd_output_packer u_packer (
    .clk          (clk),
    .reset        (reset_q),
    .port_reset   (port_reset),
    .scan_en      (scan_en),
    .advance      (flow),
    .guided_valid (guided_out_valid),
    .guided_odd   (guided_out_odd),
    .guided_pixels(guided_out_pixels),
    .guided_tag   (guided_out_tag),
    .almost_full  (almost_full),
    .status_pushed(status_pushed),
    .out_valid    (out_valid),
    .out_ready    (out_ready),
    .out_data     (out_data)
  );

endmodule
