// Noise tables NT0 and NT1: table writes and the per-beat inverse sigma lookups.
module rmd_noise_table
  import rmd_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic        advance,
  input  logic        stream_advance,       // the guided stream's token
  input  logic        scan_en,

  // TABLE WRITE
  input  logic        table_write,
  input  logic [7:0]  table_address,
  input  logic [63:0] table_data,           // {B, G, R, W}

  // LOOKUPS
  input  logic        white_lookup,
  input  logic [7:0]  white_bin,
  input  logic        white_take,           // the white lane takes its oldest word
  input  logic        guided_lookup,
  input  logic [7:0]  guided_bin,
  output logic [15:0] white_sigma,
  output logic [63:0] guided_sigma
);

  // WRITE COMMAND
  // The write is registered here, beside the macros. The decoder holds table words until no
  // lookup remains, so a write never meets a read.
  logic        write_q;
  logic [7:0]  write_address_q;
  logic [63:0] write_data_q;
  logic        write_clock;

  always_ff @(posedge clk) begin
    if (reset)
      write_q <= 1'b0;
    else
      write_q <= table_write;
  end

  rmd_clock_gate u_write_gate (
    .clk        (clk),
    .enable     (table_write),
    .test_enable(scan_en),
    .gated_clk  (write_clock)
  );

  always_ff @(posedge write_clock) begin
    write_address_q <= table_address;
    write_data_q <= table_data;
  end

  // LOOKUP TIMING
  // The white lane takes its lookup in the back end cycle after its window steps, two cycles or more
  // after the read. The guided lane takes its lookup four stream tokens after the read at one pixel a
  // cycle and two at two.
  localparam int GUIDED_TAKE = HALF_RATE ? 4 : 2;

  logic                   white_read;
  logic                   guided_read;
  logic [GUIDED_TAKE-1:0] guided_pending_q;

  assign white_read = advance & white_lookup;
  assign guided_read = stream_advance & guided_lookup;

  always_ff @(posedge clk) begin
    if (reset)
      guided_pending_q <= '0;
    else if (stream_advance)
      guided_pending_q <= {guided_pending_q[GUIDED_TAKE-2:0], guided_lookup};
  end

  // NT0, WHITE LANE
  // The white lane uses the W entry only.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] white_word;
  /* verilator lint_on UNUSEDSIGNAL */

  rmd_sram_256x64 u_ram0 (
    .clk       (clk),
    .scan_en   (scan_en),
    .read      (white_read),
    .write     (write_q),
    .address   (write_q ? write_address_q : white_bin),
    .write_data(write_data_q),
    .read_data (white_word)
  );

  rmd_read_capture #(.WIDTH(16), .HOLD(1'b1)) u_white_capture (
    .clk      (clk),
    .reset    (reset),
    .scan_en  (scan_en),
    .read     (white_read),
    .take     (white_take),
    .read_data(white_word[15:0]),
    .data     (white_sigma)
  );

  // NT1, GUIDED LANES
  logic [63:0] guided_word;

  rmd_sram_256x64 u_ram1 (
    .clk       (clk),
    .scan_en   (scan_en),
    .read      (guided_read),
    .write     (write_q),
    .address   (write_q ? write_address_q : guided_bin),
    .write_data(write_data_q),
    .read_data (guided_word)
  );

  rmd_read_capture #(.WIDTH(64), .HOLD(1'b1)) u_guided_capture (
    .clk      (clk),
    .reset    (reset),
    .scan_en  (scan_en),
    .read     (guided_read),
    .take     (stream_advance & guided_pending_q[GUIDED_TAKE-1]),
    .read_data(guided_word),
    .data     (guided_sigma)
  );

endmodule
