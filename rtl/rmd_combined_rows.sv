// Combined row buffers C0 to C3, their writer and the pair stream of the guided lanes.
module rmd_combined_rows
  import rmd_pkg::*;
(
  input  logic                       clk,
  input  logic                       reset,
  input  logic                       advance,
  input  logic                       flow,
  input  logic                       stream_advance,
  input  logic                       stream_phase,
  input  logic                       stream_start,
  input  logic                       scan_en,

  // SLOT START, in the beat of the input pair
  input  logic                       slot_start,
  input  guided_slot_t               guided_slot,

  // WHITE LANE OUTPUT
  input  logic                       white_valid,
  input  logic [31:0]                white_pair,
  input  logic [WHITE_TAG_BITS-1:0]  white_tag,

  // NT1 LOOKUP
  output logic                       guided_lookup,
  output logic [7:0]                 guided_bin,

  // GUIDED LANES
  output logic [4:0][31:0]           pair_data,
  output logic [4:0]                 pair_inside,
  output logic                       pair_slot,
  output logic                       centre_valid,
  output logic [1:0]                 centre_row,
  output logic [4:0][1:0]            row_phase,
  output logic [1:0]                 column_phase,
  output logic [1:0]                 color_even,
  output logic [1:0]                 color_odd,
  output logic [2:0]                 guide_shift,
  output logic [2:0]                 chroma_shift,
  output logic [GUIDED_TAG_BITS-1:0] centre_tag
);

  // The guided stream is timed so that the white lane's output pair reaches the window together
  // with the stored pair of its column or, in a row with whites in odd columns, with the next one.
  // It steps on the front's tokens as they reach it, and a slot's stream starts on the token of its
  // first beat (of the second cycle of that beat at one pixel a cycle) with the beat count that it
  // has there. At one pixel a cycle the stream steps in the phase in which the live pair reaches the
  // window, because the live row passes a register a cycle while the stored rows take two.
  localparam bit STREAM_PHASE = 1'((WHITE_LATENCY + 1) % 2);
  localparam logic [9:0] START_BEAT = 10'd3;
  localparam int SLOTS = 4;

  // CLOCKS
  logic stream_step;
  logic stream_beat;
  logic cycle_clock;
  logic beat_clock;

  assign stream_step = ~HALF_RATE | (stream_phase == STREAM_PHASE);
  assign stream_beat = stream_advance & stream_step;

  rmd_clock_gate u_cycle_gate (
    .clk        (clk),
    .enable     (flow | reset),
    .test_enable(scan_en),
    .gated_clk  (cycle_clock)
  );

  rmd_clock_gate u_beat_gate (
    .clk        (clk),
    .enable     (stream_beat | reset),
    .test_enable(scan_en),
    .gated_clk  (beat_clock)
  );

  // SLOT QUEUE
  // Slots are written in the input beat and read as their stream starts. The stream's token is
  // STREAM_DEPTH cycles behind the front and a slot takes four beats at least, so at two pixels a
  // cycle three more slots can start before the oldest is read, which the four entries hold.
  logic [1:0]                    queue_write_q;
  logic [1:0]                    queue_read_q;
  guided_slot_t [SLOTS-1:0]      queue;
  logic                          stream_load;

  assign stream_load = stream_beat & stream_start;

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_write_q <= '0;
      queue_read_q <= '0;
    end else begin
      queue_write_q <= queue_write_q + 2'(advance & slot_start);
      queue_read_q <= queue_read_q + 2'(stream_load);
    end
  end

  for (genvar i = 0; i < SLOTS; i++) begin : g_queue
    logic         entry_clock;
    guided_slot_t slot_q;

    rmd_clock_gate u_gate (
      .clk        (clk),
      .enable     (advance & slot_start & (queue_write_q == 2'(i))),
      .test_enable(scan_en),
      .gated_clk  (entry_clock)
    );

    always_ff @(posedge entry_clock)
      slot_q <= guided_slot;

    assign queue[i] = slot_q;
  end

  // STREAM SLOT
  // The beat counter stops at its top value between slots, where no pair is in range.
  logic         stream_clock;
  guided_slot_t stream_slot_q;
  logic [9:0]   stream_beat_q;
  logic [8:0]   half;
  logic         in_range;
  logic         row_end;
  logic         read;
  logic [7:0]   read_address;

  // Only the valid bit is reset, so that no pair is in range before the first slot.
  rmd_clock_gate u_stream_gate (
    .clk        (clk),
    .enable     (stream_load | reset),
    .test_enable(scan_en),
    .gated_clk  (stream_clock)
  );

  always_ff @(posedge stream_clock) begin
    if (reset)
      stream_slot_q.valid <= 1'b0;
    else
      stream_slot_q <= queue[queue_read_q];
  end

  always_ff @(posedge beat_clock) begin
    if (reset)
      stream_beat_q <= '1;
    else if (stream_start)
      stream_beat_q <= START_BEAT;
    else if (~&stream_beat_q)
      stream_beat_q <= stream_beat_q + 10'd1;
  end

  assign half = stream_beat_q[9:1];
  assign in_range = stream_slot_q.valid & (half >= 9'd2) & (half <= 9'(stream_slot_q.width_code) + 9'd2);
  assign row_end = stream_beat_q[0] & (half == 9'(stream_slot_q.width_code) + 9'd2);
  assign read = stream_beat & in_range & ~stream_beat_q[0];
  assign read_address = 8'(half - 9'd2);

  // STREAM STAGES
  // Pairs enter the window two beats after their read and are centres two beats later.
  localparam int ENTRY = 1;
  localparam int CENTRE = 3;
  localparam int FIELD_BITS = 2 + 10 + 2 + 4 + 6 + GUIDED_TAG_BITS;

  logic [CENTRE:0]                 valid_q;
  logic [ENTRY:0][4:0]             inside_q;
  logic [ENTRY:0][2:0]             entry_field;     // {odd pair, slot, output row odd}
  logic [CENTRE:0][FIELD_BITS-1:0] centre_field;    // {centre row, row phases, column phase, colors, shifts, tag}
  logic [2:0]                      entry_first;
  logic [FIELD_BITS-1:0]           centre_first;

  always_ff @(posedge beat_clock) begin
    if (reset) begin
      valid_q <= '0;
      inside_q <= '0;
    end else begin
      valid_q <= {valid_q[CENTRE-1:0], in_range};
      inside_q <= {inside_q[ENTRY-1:0], in_range ? stream_slot_q.match : 5'd0};
    end
  end

  // The column phase of a pair is that of its even column, which moves by two every pair.
  assign entry_first = {stream_beat_q[0], stream_slot_q.slot_odd, stream_slot_q.row_odd};
  assign centre_first = {stream_slot_q.centre_row,
                         stream_slot_q.row_phase,
                         stream_slot_q.column_phase[1] ^ stream_beat_q[0],
                         stream_slot_q.column_phase[0],
                         stream_slot_q.color_odd,
                         stream_slot_q.color_even,
                         stream_slot_q.chroma_shift,
                         stream_slot_q.guide_shift,
                         stream_slot_q.unexpected,
                         stream_slot_q.cut,
                         stream_slot_q.stripe_end & row_end,
                         row_end};

  for (genvar s = 0; s <= CENTRE; s++) begin : g_stage
    logic                  stage_clock;
    logic [FIELD_BITS-1:0] field_q;

    rmd_clock_gate u_gate (
      .clk        (clk),
      .enable     (stream_beat & (s == 0 ? in_range : valid_q[s > 0 ? s - 1 : 0])),
      .test_enable(scan_en),
      .gated_clk  (stage_clock)
    );

    always_ff @(posedge stage_clock)
      field_q <= (s == 0) ? centre_first : centre_field[s > 0 ? s - 1 : 0];

    assign centre_field[s] = field_q;

    if (s <= ENTRY) begin : g_entry
      logic [2:0] entry_q;

      always_ff @(posedge stage_clock)
        entry_q <= (s == 0) ? entry_first : entry_field[s > 0 ? s - 1 : 0];

      assign entry_field[s] = entry_q;
    end
  end

  // LIVE ROW
  // The white lane's output row goes straight into the window as row 4, and is written over
  // the oldest combined row a word at a time, on an odd beat after that word's read.
  logic [1:0]                     live_valid_q;
  logic [2:0][31:0]               live;
  logic [1:0][WHITE_TAG_BITS-1:0] live_tag;
  logic                           write;
  logic [1:0]                     write_ram;
  logic [7:0]                     write_address;
  logic [63:0]                    write_data;

  always_ff @(posedge cycle_clock) begin
    if (reset)
      live_valid_q <= '0;
    else
      live_valid_q <= {live_valid_q[0], white_valid};
  end

  for (genvar s = 0; s < 3; s++) begin : g_live
    logic        live_clock;
    logic [31:0] pair_q;

    rmd_clock_gate u_gate (
      .clk        (clk),
      .enable     (flow & (s == 0 ? white_valid : live_valid_q[s > 0 ? s - 1 : 0])),
      .test_enable(scan_en),
      .gated_clk  (live_clock)
    );

    always_ff @(posedge live_clock)
      pair_q <= (s == 0) ? white_pair : live[s > 0 ? s - 1 : 0];

    assign live[s] = pair_q;

    if (s < 2) begin : g_tag
      logic [WHITE_TAG_BITS-1:0] tag_q;

      always_ff @(posedge live_clock)
        tag_q <= (s == 0) ? white_tag : live_tag[0];

      assign live_tag[s] = tag_q;
    end
  end

  // WRITES
  // A live pair reaches live[1] in the cycle of the stream token of its own front step. A row with
  // whites in even columns leaves the white lane a beat earlier than one with whites in odd columns,
  // and its odd pairs meet the stream on odd beats, where they are written at once. Those of a row
  // with whites in odd columns meet it on even beats, which are the read beats, so such a word waits
  // in the late registers for the next stream beat.
  logic                      late_load;
  logic                      late_clock;
  logic [1:0][31:0]          late_q;
  logic [WHITE_TAG_BITS-1:0] late_tag_q;
  logic                      late_pending_q;
  logic                      late_write;
  logic                      live_write;

  assign late_load = flow & live_valid_q[1] & live_tag[1][11];
  assign late_write = stream_beat & late_pending_q;
  assign live_write = flow & live_valid_q[1] & ~live_tag[1][11] & live_tag[1][0];

  rmd_clock_gate u_late_gate (
    .clk        (clk),
    .enable     (late_load),
    .test_enable(scan_en),
    .gated_clk  (late_clock)
  );

  always_ff @(posedge late_clock) begin
    late_q <= {late_q[0], live[1]};
    late_tag_q <= live_tag[1];
  end

  always_ff @(posedge clk) begin
    if (reset)
      late_pending_q <= 1'b0;
    else if (late_load)
      late_pending_q <= live_tag[1][0];
    else if (late_write)
      late_pending_q <= 1'b0;
  end

  assign write = live_write | late_write;
  assign write_ram = late_write ? late_tag_q[10:9] : live_tag[1][10:9];
  assign write_address = late_write ? late_tag_q[8:1] : live_tag[1][8:1];
  assign write_data = late_write ? {late_q[0], late_q[1]} : {live[1], live[2]};

  // ROW BUFFERS
  logic [3:0][63:0] read_word;
  logic [3:0][63:0] stored;
  logic [3:0]       ram_write;
  logic [3:0][7:0]  ram_address;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      ram_write[k] = write & (write_ram == 2'(k));
      ram_address[k] = ram_write[k] ? write_address : read_address;
    end
  end

  rmd_sram_256x64 u_ram0 (
    .clk       (clk),
    .scan_en   (scan_en),
    .read      (read),
    .write     (ram_write[0]),
    .address   (ram_address[0]),
    .write_data(write_data),
    .read_data (read_word[0])
  );

  rmd_sram_256x64 u_ram1 (
    .clk       (clk),
    .scan_en   (scan_en),
    .read      (read),
    .write     (ram_write[1]),
    .address   (ram_address[1]),
    .write_data(write_data),
    .read_data (read_word[1])
  );

  rmd_sram_256x64 u_ram2 (
    .clk       (clk),
    .scan_en   (scan_en),
    .read      (read),
    .write     (ram_write[2]),
    .address   (ram_address[2]),
    .write_data(write_data),
    .read_data (read_word[2])
  );

  rmd_sram_256x64 u_ram3 (
    .clk       (clk),
    .scan_en   (scan_en),
    .read      (read),
    .write     (ram_write[3]),
    .address   (ram_address[3]),
    .write_data(write_data),
    .read_data (read_word[3])
  );

  // CAPTURE AND ODD PAIR
  // The even pair enters straight from the capture register, two beats after the read. The
  // odd pair is kept for one more beat.
  logic [1:0]       read_pending_q;
  logic             odd_pair_clock;
  logic [3:0][31:0] odd_pair_q;

  always_ff @(posedge beat_clock) begin
    if (reset)
      read_pending_q <= '0;
    else
      read_pending_q <= {read_pending_q[0], in_range & ~stream_beat_q[0]};
  end

  for (genvar k = 0; k < 4; k++) begin : g_capture
    rmd_read_capture #(.WIDTH(64), .HOLD(1'b0)) u_capture (
      .clk      (clk),
      .reset    (reset),
      .scan_en  (scan_en),
      .read     (read),
      .take     (1'b0),
      .read_data(read_word[k]),
      .data     (stored[k])
    );
  end

  rmd_clock_gate u_odd_pair_gate (
    .clk        (clk),
    .enable     (stream_beat & read_pending_q[1]),
    .test_enable(scan_en),
    .gated_clk  (odd_pair_clock)
  );

  always_ff @(posedge odd_pair_clock) begin
    for (int k = 0; k < 4; k++)
      odd_pair_q[k] <= stored[k][63:32];
  end

  // WINDOW ENTRY
  logic [3:0][31:0] entry_pair;

  always_comb begin
    for (int k = 0; k < 4; k++)
      entry_pair[k] = entry_field[ENTRY][2] ? odd_pair_q[k] : stored[k][31:0];
  end

  assign pair_data = {live[1], entry_pair};
  assign pair_inside = inside_q[ENTRY];
  assign pair_slot = entry_field[ENTRY][1];

  // NT1 LOOKUP
  // The bin comes from the output row's white site, two beats before the pair is a centre.
  logic [1:0] entry_centre_row;

  assign entry_centre_row = centre_field[ENTRY][FIELD_BITS-1 -: 2];
  assign guided_lookup = stream_step & valid_q[ENTRY];
  assign guided_bin = entry_field[ENTRY][0] ? entry_pair[entry_centre_row][31:24] : entry_pair[entry_centre_row][15:8];

  // CENTRE
  assign centre_valid = valid_q[CENTRE];
  assign {centre_row, row_phase, column_phase, color_odd, color_even, chroma_shift, guide_shift, centre_tag} = centre_field[CENTRE];

endmodule
