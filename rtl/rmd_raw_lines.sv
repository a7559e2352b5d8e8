// Raw line buffers RAW0 and RAW1 and the pair stream of the white lane.
module rmd_raw_lines
  import rmd_pkg::*;
(
  input  logic                      clk,
  input  logic                      reset,
  input  logic                      advance,
  input  logic                      phase,
  input  logic                      scan_en,

  // BEAT OF THE INPUT PAIR
  input  logic                      raw_read,
  input  logic                      raw_write,
  input  logic                      raw_write_ram,
  input  logic [7:0]                raw_address,
  input  logic                      pair_valid,
  input  logic [23:0]               pair,
  input  logic                      pair_odd,
  input  logic                      slot_odd,
  input  logic                      white_valid,
  input  logic                      white_ahead,
  input  logic [2:0]                white_match,
  input  logic                      white_row1,
  input  logic                      white_odd,
  input  logic [2:0]                white_shift,
  input  logic [WHITE_TAG_BITS-1:0] white_tag,

  // NT0 LOOKUP
  output logic                      white_lookup,
  output logic [7:0]                white_bin,

  // WHITE LANE
  output logic [2:0][23:0]          pair_data,
  output logic [2:0]                pair_inside,
  output logic                      pair_slot,
  output logic [23:0]               ahead_pair,      // the centre row's next pair
  output logic                      ahead_inside,
  output logic                      centre_valid,
  output logic                      centre_row1,
  output logic                      centre_odd,
  output logic [2:0]                centre_shift,
  output logic [WHITE_TAG_BITS-1:0] centre_tag
);

  // BEAT CLOCK
  // The registers here step with the decoder, in the first phase of a beat.
  logic first;
  logic beat_clock;

  assign first = ~HALF_RATE | ~phase;

  rmd_clock_gate u_beat_gate (
    .clk        (clk),
    .enable     ((advance & first) | reset),
    .test_enable(scan_en),
    .gated_clk  (beat_clock)
  );

  // LIVE ROW
  logic        live_clock;
  logic [23:0] live_q;

  rmd_clock_gate u_live_gate (
    .clk        (clk),
    .enable     (advance & pair_valid),
    .test_enable(scan_en),
    .gated_clk  (live_clock)
  );

  always_ff @(posedge live_clock)
    live_q <= pair;

  // LINE BUFFERS
  // Four pixels a word, each in a 16-bit field. Word k of the input row is written over the
  // row two back, on the odd beat after that word's read, with the pair just taken and the one before.
  logic             read;
  logic [63:0]      write_word;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [1:0][63:0] read_word;      // the top four bits of each field are zero
  /* verilator lint_on UNUSEDSIGNAL */
  logic [1:0][47:0] stored;

  assign read = advance & raw_read;
  assign write_word = {4'd0, pair[23:12], 4'd0, pair[11:0], 4'd0, live_q[23:12], 4'd0, live_q[11:0]};

  rmd_sram_256x64 u_ram0 (
    .clk       (clk),
    .scan_en   (scan_en),
    .read      (read),
    .write     (advance & raw_write & ~raw_write_ram),
    .address   (raw_address),
    .write_data(write_word),
    .read_data (read_word[0])
  );

  rmd_sram_256x64 u_ram1 (
    .clk       (clk),
    .scan_en   (scan_en),
    .read      (read),
    .write     (advance & raw_write & raw_write_ram),
    .address   (raw_address),
    .write_data(write_word),
    .read_data (read_word[1])
  );

  for (genvar k = 0; k < 2; k++) begin : g_capture
    rmd_read_capture #(.WIDTH(48), .HOLD(1'b0)) u_capture (
      .clk      (clk),
      .reset    (reset),
      .scan_en  (scan_en),
      .read     (read),
      .take     (1'b0),
      .read_data({read_word[k][59:48], read_word[k][43:32], read_word[k][27:16], read_word[k][11:0]}),
      .data     (stored[k])
    );
  end

  // WORD REGISTER
  // A read's word is taken two beats later, kept for the two beats its pairs enter the window.
  logic [1:0]       read_pending_q;
  logic             word_clock;
  logic [1:0][47:0] word_q;

  always_ff @(posedge beat_clock) begin
    if (reset)
      read_pending_q <= '0;
    else
      read_pending_q <= {read_pending_q[0], raw_read};
  end

  rmd_clock_gate u_word_gate (
    .clk        (clk),
    .enable     (advance & first & read_pending_q[1]),
    .test_enable(scan_en),
    .gated_clk  (word_clock)
  );

  always_ff @(posedge word_clock)
    word_q <= stored;

  // ENTRY STAGE
  logic                      entry_valid_q;
  logic [2:0]                entry_inside_q;
  logic                      entry_ahead_q;
  logic                      entry_odd_q;
  logic                      entry_slot_q;
  logic                      entry_clock;
  logic                      entry_row1_q;
  logic                      entry_row_odd_q;
  logic [2:0]                entry_shift_q;
  logic [WHITE_TAG_BITS-1:0] entry_tag_q;

  always_ff @(posedge beat_clock) begin
    if (reset) begin
      entry_valid_q <= 1'b0;
      entry_inside_q <= '0;
      entry_ahead_q <= 1'b0;
    end else begin
      entry_valid_q <= white_valid;
      entry_inside_q <= white_valid ? white_match : 3'd0;
      entry_ahead_q <= white_ahead;
    end
  end

  always_ff @(posedge beat_clock) begin
    entry_odd_q <= pair_odd;
    entry_slot_q <= slot_odd;
  end

  rmd_clock_gate u_entry_gate (
    .clk        (clk),
    .enable     (advance & white_valid),
    .test_enable(scan_en),
    .gated_clk  (entry_clock)
  );

  always_ff @(posedge entry_clock) begin
    entry_row1_q <= white_row1;
    entry_row_odd_q <= white_odd;
    entry_shift_q <= white_shift;
    entry_tag_q <= white_tag;
  end

  for (genvar k = 0; k < 2; k++) begin : g_pair
    assign pair_data[k] = entry_odd_q ? word_q[k][47:24] : word_q[k][23:0];
  end

  assign pair_data[2] = live_q;
  assign pair_inside = entry_inside_q;
  assign pair_slot = entry_slot_q;

  // The centre row's next pair is in the upper half of the word register or, after an odd pair,
  // already in the capture register, because the next word was read in the beat before.
  assign ahead_pair = entry_odd_q ? stored[entry_row1_q][23:0] : word_q[entry_row1_q][47:24];
  assign ahead_inside = entry_ahead_q;

  // NT0 LOOKUP
  // Issued in the first cycle of the beat whose window takes the centre. A row with whites in even
  // columns has its centre in the pair just taken, whose bin comes from the stored row, and a row
  // with whites in odd columns has its centre one pair behind, in the entry stage.
  logic [7:0]      early_bin;
  logic            early_lookup;
  logic            late_lookup;
  logic [7:0]      late_bin;

  assign early_bin = pair_odd ? word_q[white_row1][35:28] : stored[white_row1][11:4];
  assign early_lookup = white_valid & ~white_odd;
  assign late_lookup = (~HALF_RATE | ~phase) & entry_valid_q & entry_row_odd_q;
  assign late_bin = pair_data[entry_row1_q][23:16];
  assign white_lookup = early_lookup | late_lookup;
  assign white_bin = late_lookup ? late_bin : early_bin;

  // CENTRE STAGE
  // A row with whites in odd columns has its centre one pair behind the entry, so only such rows
  // pass this stage. The others take their centre straight from the entry stage.
  logic                      centre_clock;

  logic                      centre_valid_q;
  logic                      centre_row1_q;
  logic [2:0]                centre_shift_q;
  logic [WHITE_TAG_BITS-1:0] centre_tag_q;
  logic                      early;

  always_ff @(posedge beat_clock) begin
    if (reset)
      centre_valid_q <= 1'b0;
    else
      centre_valid_q <= entry_valid_q & entry_row_odd_q;
  end

  rmd_clock_gate u_centre_gate (
    .clk        (clk),
    .enable     (advance & first & entry_valid_q & entry_row_odd_q),
    .test_enable(scan_en),
    .gated_clk  (centre_clock)
  );

  always_ff @(posedge centre_clock) begin
    centre_row1_q <= entry_row1_q;
    centre_shift_q <= entry_shift_q;
    centre_tag_q <= entry_tag_q;
  end

  assign early = entry_valid_q & ~entry_row_odd_q;
  assign centre_valid = centre_valid_q | early;
  assign centre_row1 = centre_valid_q ? centre_row1_q : entry_row1_q;
  assign centre_odd = centre_valid_q;
  assign centre_shift = centre_valid_q ? centre_shift_q : entry_shift_q;
  assign centre_tag = centre_valid_q ? centre_tag_q : entry_tag_q;

endmodule
