// Input skid, word decoder, stripe state, row slot sequencer and pipeline advance.
module rmd_packet_decoder
  import rmd_pkg::*;
(
  input  logic                      clk,
  input  logic                      reset,           // logic reset, the delayed copy
  input  logic                      port_reset,      // either copy, for the port flops
  input  logic                      scan_en,

  // INPUT STREAM
  input  logic                      in_valid,
  output logic                      in_ready,
  input  logic [31:0]               in_data,

  // PIPELINE
  input  logic                      almost_full,
  input  logic                      status_pushed,
  output logic                      advance,
  output logic                      phase,           // second cycle of a beat, at one pixel a cycle
  output logic                      flow,            // back end advance
  output logic                      white_advance,   // step of the white lane's window
  output logic                      stream_advance,  // front step that reaches the guided stream
  output logic                      stream_phase,
  output logic                      stream_start,

  // NOISE TABLE WRITE
  output logic                      table_write,
  output logic [7:0]                table_address,
  output logic [63:0]               table_data,

  // BEAT OF THE INPUT PAIR
  output logic                      raw_read,
  output logic                      raw_write,
  output logic                      raw_write_ram,
  output logic [7:0]                raw_address,
  output logic                      pair_valid,      // the beat takes an input pair
  output logic [23:0]               pair,
  output logic                      pair_odd,
  output logic                      slot_odd,
  output logic                      white_valid,     // pair j - 4 belongs to the white-lane row
  output logic                      white_ahead,     // and so does pair j - 3
  output logic [2:0]                white_match,     // RAW0, RAW1 and live row in the white row's stripe
  output logic                      white_row1,
  output logic                      white_odd,
  output logic [2:0]                white_shift,
  output logic [WHITE_TAG_BITS-1:0] white_tag,

  // SLOT START
  output logic                      slot_start,
  output guided_slot_t              guided_slot
);

  localparam int ROWS = 6;                           // descriptor pipe, slots s to s - 5
  localparam int FULL_ROWS = 4;                      // slots s to s - 3 keep every field

  // INPUT SKID
  // At one pixel a cycle the skid takes a word only when it is empty, and never in two cycles
  // running. One word then waits behind the pair register, which is all the input rate needs, and
  // a word is not taken long before its beat.
  logic [1:0]       skid_valid_q;
  logic [1:0][31:0] skid_data;
  logic             skid_write_q;
  logic             skid_read_q;
  logic             in_ready_q;
  logic [1:0]       skid_valid;
  logic             push;
  logic             pop;
  logic             head_valid;
  logic [31:0]      head;

  assign push = in_valid & in_ready_q;
  assign head_valid = skid_valid_q[skid_read_q];
  assign head = skid_data[skid_read_q];
  assign in_ready = in_ready_q;

  always_comb begin
    for (int i = 0; i < 2; i++)
      skid_valid[i] = (skid_valid_q[i] & ~(pop & (skid_read_q == 1'(i)))) | (push & (skid_write_q == 1'(i)));
  end

  always_ff @(posedge clk) begin
    if (port_reset) begin
      skid_valid_q <= '0;
      skid_write_q <= 1'b0;
      skid_read_q <= 1'b0;
      in_ready_q <= 1'b0;
    end else begin
      skid_valid_q <= skid_valid;
      skid_write_q <= skid_write_q ^ push;
      skid_read_q <= skid_read_q ^ pop;
      in_ready_q <= HALF_RATE ? ~|skid_valid & ~push : ~&skid_valid;
    end
  end

  for (genvar i = 0; i < 2; i++) begin : g_skid
    logic        entry_clock;
    logic [31:0] data_q;

    rmd_clock_gate u_gate (
      .clk        (clk),
      .enable     (push & (skid_write_q == 1'(i))),
      .test_enable(scan_en),
      .gated_clk  (entry_clock)
    );

    always_ff @(posedge entry_clock)
      data_q <= in_data;

    assign skid_data[i] = data_q;
  end

  // WORD KINDS
  logic [3:0] kind;
  logic       is_pixel;
  logic       is_header;
  logic       is_register;
  logic       is_table;
  logic       is_control;
  logic       is_unknown;

  assign kind = head[31:28];
  assign is_pixel = head_valid & (kind == 4'd0);
  assign is_header = head_valid & (kind == 4'd1);
  assign is_register = head_valid & (kind == 4'd2);
  assign is_table = head_valid & (kind == 4'd3);
  assign is_control = is_header | is_register | is_table;
  assign is_unknown = head_valid & (kind[3] | kind[2]);

  // STATE
  logic                           advance_q;
  logic                           pair_valid_q;
  logic [23:0]                    pair_q;
  logic                           header_pending_q;
  logic                           stripe_open_q;
  logic                           row_open_q;
  logic                           fill_q;
  logic [8:0]                     column_q;
  logic [11:0]                    row_count_q;
  logic [2:0]                     tag_q;
  logic [7:0]                     width_q;
  logic [11:0]                    height_q;
  logic [7:0]                     unexpected_q;
  logic [3:0]                     outstanding_q;
  logic                           slot_active_q;
  logic [9:0]                     beat_q;
  logic [9:0]                     end_q;
  logic [8:0]                     in_last_q;       // last half beat that takes an input pair, 0 for none
  logic [8:0]                     white_last_q;    // last half beat of the white-lane row, 0 for none
  logic [1:0]                     slot_q;
  logic [3:0]                     idle_q;
  logic [ROWS-1:0]                d_valid_q;
  logic [ROWS-1:0][2:0]           d_tag_q;
  logic [FULL_ROWS-1:0][7:0]      d_width_q;
  logic [FULL_ROWS-1:0][1:0]      d_row_q;
  logic [FULL_ROWS-1:0][2:0]      d_cfa_q;
  logic [FULL_ROWS-1:0][1:0]      d_bayer_q;
  logic [1:0][2:0]                d_white_shift_q;
  logic [FULL_ROWS-1:0][2:0]      d_guide_shift_q;
  logic [FULL_ROWS-1:0][2:0]      d_chroma_shift_q;
  logic [FULL_ROWS-1:0]           d_cut_q;
  logic [FULL_ROWS-1:0][7:0]      d_unexpected_q;

  // REGISTERS
  logic [2:0]  pending_cfa_q;
  logic [1:0]  pending_bayer_q;
  logic [2:0]  pending_white_shift_q;
  logic [2:0]  pending_guide_shift_q;
  logic [2:0]  pending_chroma_shift_q;
  logic [2:0]  active_cfa_q;
  logic [1:0]  active_bayer_q;
  logic [2:0]  active_white_shift_q;
  logic [2:0]  active_guide_shift_q;
  logic [2:0]  active_chroma_shift_q;
  logic [15:0] stage_white_q;
  logic [15:0] stage_red_q;
  logic [15:0] stage_green_q;

  // BEAT
  // The beat's inputs are taken, and its state moves on, in the first phase.
  logic       phase_q;
  logic       step;
  logic [8:0] half;
  logic       last_beat;
  logic       needs_pair;
  logic       consume;

  assign step = ~HALF_RATE | ~phase_q;
  assign half = beat_q[9:1];
  assign last_beat = beat_q == end_q;
  assign needs_pair = slot_active_q & (half >= 9'd2) & (half <= in_last_q);
  assign consume = advance_q & step & needs_pair;

  // WORD HANDLING
  // One action a cycle. A header, register or table word first closes an open stripe (with a
  // zero fill of a partial row) or drops a pending header, and is then handled in a later cycle.
  logic load_free;
  logic fill_load;
  logic pixel_load;
  logic load;
  logic pixel_drop;
  logic cut;
  logic pending_drop;
  logic settle;
  logic header_take;
  logic header_bad;
  logic register_take;
  logic table_take;
  logic drop;
  logic row_done;
  logic close;
  logic close_cut;

  assign load_free = ~pair_valid_q | consume;
  assign fill_load = fill_q & load_free;
  assign pixel_load = ~fill_q & is_pixel & row_open_q & load_free;
  assign load = fill_load | pixel_load;
  assign pixel_drop = is_pixel & ~stripe_open_q & ~header_pending_q;
  assign cut = is_control & stripe_open_q & ~fill_q;
  assign pending_drop = is_control & header_pending_q;
  assign settle = is_control & ~stripe_open_q & ~header_pending_q;
  assign header_take = settle & is_header;
  assign header_bad = (head[7:0] == 8'd0) | (head[19:8] == 12'd0);
  assign register_take = settle & is_register;
  assign table_take = settle & is_table & (outstanding_q == 4'd0);
  assign drop = pixel_drop | pending_drop | (header_take & header_bad) | is_unknown;
  assign pop = pixel_load | pixel_drop | header_take | register_take | table_take | is_unknown;

  assign row_done = load & (column_q == {width_q, 1'b1});
  assign close_cut = fill_q | (cut & ~row_open_q);
  assign close = (row_done & (fill_q | (row_count_q == height_q - 12'd1))) | (cut & ~row_open_q);

  // SLOT SEQUENCER
  // A slot starts for the next row once its first pixel word is at the head. Empty slots finish
  // the rows of a closed stripe when no pixel word comes within 16 cycles or a table word waits.
  logic slot_done;
  logic start_input;
  logic start_empty;
  logic start;
  logic table_wait;

  assign slot_done = ~slot_active_q | (advance_q & step & last_beat);
  assign start_input = slot_done & is_pixel & (header_pending_q | (stripe_open_q & ~row_open_q));
  assign table_wait = is_table & ~stripe_open_q & ~header_pending_q;
  assign start_empty = slot_done & ~start_input & (|d_valid_q[2:0]) & ~stripe_open_q & (&idle_q | table_wait);
  assign start = start_input | start_empty;

  // Slot length: the widest row that the slot receives, filters or rebuilds, plus the lookahead.
  // Both lengths are formed ahead of the start decision, which only picks one. The stored rows'
  // widest is registered, because the descriptors change only at a slot start and a slot lasts
  // four cycles at least.
  logic [7:0] white_width;
  logic [7:0] out_width;
  logic [7:0] stored_widest;
  logic [7:0] stored_widest_q;
  logic [7:0] input_widest;
  logic [9:0] input_end;
  logic [9:0] empty_end;
  logic [8:0] white_last;

  assign white_width = d_valid_q[0] ? d_width_q[0] : 8'd0;
  assign out_width = d_valid_q[2] ? d_width_q[2] : 8'd0;
  assign stored_widest = (white_width > out_width) ? white_width : out_width;
  assign input_widest = (width_q > stored_widest_q) ? width_q : stored_widest_q;
  assign input_end = {1'b0, input_widest, 1'b0} + 10'd5;
  assign empty_end = (d_valid_q[0] | d_valid_q[2]) ? {1'b0, stored_widest_q, 1'b0} + 10'd5 : 10'd3;

  always_ff @(posedge clk)
    stored_widest_q <= stored_widest;
  assign white_last = d_valid_q[0] ? 9'(d_width_q[0]) + 9'd2 : 9'd0;

  always_ff @(posedge clk) begin
    if (reset) begin
      slot_active_q <= 1'b0;
      beat_q <= '0;
      end_q <= '0;
      in_last_q <= '0;
      white_last_q <= '0;
      slot_q <= '0;
      idle_q <= '0;
      d_valid_q <= '0;
      d_tag_q <= '0;
    end else begin
      if (start) begin
        slot_active_q <= 1'b1;
        beat_q <= '0;
        end_q <= start_input ? input_end : empty_end;
        in_last_q <= start_input ? 9'(width_q) + 9'd2 : 9'd0;
        white_last_q <= white_last;
        slot_q <= slot_q + 2'd1;
        d_valid_q <= {d_valid_q[ROWS-2:0], start_input};
        d_tag_q <= {d_tag_q[ROWS-2:0], header_pending_q ? tag_q + 3'd1 : tag_q};
      end else if (slot_active_q & advance_q & step) begin
        slot_active_q <= ~last_beat;
        beat_q <= beat_q + 10'd1;
      end
      if (slot_active_q)
        idle_q <= '0;
      else if (~&idle_q)
        idle_q <= idle_q + 4'd1;
    end
  end

  // DESCRIPTORS
  logic descriptor_clock;
  logic status_clock;

  rmd_clock_gate u_descriptor_gate (
    .clk        (clk),
    .enable     (start),
    .test_enable(scan_en),
    .gated_clk  (descriptor_clock)
  );

  always_ff @(posedge descriptor_clock) begin
    d_width_q <= {d_width_q[FULL_ROWS-2:0], width_q};
    d_row_q <= {d_row_q[FULL_ROWS-2:0], header_pending_q ? 2'd0 : row_count_q[1:0]};
    d_cfa_q <= {d_cfa_q[FULL_ROWS-2:0], active_cfa_q};
    d_bayer_q <= {d_bayer_q[FULL_ROWS-2:0], active_bayer_q};
    d_white_shift_q <= {d_white_shift_q[0], active_white_shift_q};
    d_guide_shift_q <= {d_guide_shift_q[FULL_ROWS-2:0], active_guide_shift_q};
    d_chroma_shift_q <= {d_chroma_shift_q[FULL_ROWS-2:0], active_chroma_shift_q};
  end

  // The status of a stripe lands on its last row, which is always the newest slot when it closes.
  rmd_clock_gate u_status_gate (
    .clk        (clk),
    .enable     (start | close),
    .test_enable(scan_en),
    .gated_clk  (status_clock)
  );

  always_ff @(posedge status_clock) begin
    if (close) begin
      d_cut_q[0] <= close_cut;
      d_unexpected_q[0] <= unexpected_q;
    end else begin
      d_cut_q[FULL_ROWS-1:1] <= d_cut_q[FULL_ROWS-2:0];
      d_unexpected_q[FULL_ROWS-1:1] <= d_unexpected_q[FULL_ROWS-2:0];
    end
  end

  // STRIPE STATE
  always_ff @(posedge clk) begin
    if (reset) begin
      header_pending_q <= 1'b0;
      stripe_open_q <= 1'b0;
      row_open_q <= 1'b0;
      fill_q <= 1'b0;
      column_q <= '0;
      row_count_q <= '0;
      tag_q <= '0;
      unexpected_q <= '0;
      outstanding_q <= '0;
    end else begin
      if (start_input) begin
        header_pending_q <= 1'b0;
        stripe_open_q <= 1'b1;
        row_open_q <= 1'b1;
        if (header_pending_q) begin
          row_count_q <= '0;
          tag_q <= tag_q + 3'd1;
        end
      end else if (header_take) begin
        header_pending_q <= ~header_bad;
      end else if (pending_drop) begin
        header_pending_q <= 1'b0;
      end else if (cut & row_open_q) begin
        fill_q <= 1'b1;
      end

      if (load) begin
        column_q <= row_done ? 9'd0 : column_q + 9'd1;
      end
      if (row_done) begin
        row_open_q <= 1'b0;
        fill_q <= 1'b0;
        row_count_q <= row_count_q + 12'd1;
      end
      if (close)
        stripe_open_q <= 1'b0;

      if (close)
        unexpected_q <= '0;
      else if (drop & ~&unexpected_q)
        unexpected_q <= unexpected_q + 8'd1;

      outstanding_q <= outstanding_q + 4'(close) - 4'(status_pushed);
    end
  end

  logic header_clock;

  rmd_clock_gate u_header_gate (
    .clk        (clk),
    .enable     (header_take),
    .test_enable(scan_en),
    .gated_clk  (header_clock)
  );

  always_ff @(posedge header_clock) begin
    width_q <= head[7:0];
    height_q <= head[19:8];
  end

  // PENDING AND ACTIVE REGISTERS
  always_ff @(posedge clk) begin
    if (reset) begin
      pending_cfa_q <= '0;
      pending_bayer_q <= '0;
      pending_white_shift_q <= '0;
      pending_guide_shift_q <= '0;
      pending_chroma_shift_q <= '0;
      active_cfa_q <= '0;
      active_bayer_q <= '0;
      active_white_shift_q <= '0;
      active_guide_shift_q <= '0;
      active_chroma_shift_q <= '0;
    end else begin
      if (register_take) begin
        case (head[27:24])
          4'd0: pending_cfa_q <= head[2:0];
          4'd1: pending_bayer_q <= head[1:0];
          4'd2: pending_white_shift_q <= head[2:0];
          4'd3: pending_guide_shift_q <= head[2:0];
          4'd4: pending_chroma_shift_q <= head[2:0];
          default: ;
        endcase
      end
      if (header_take & ~header_bad) begin
        active_cfa_q <= pending_cfa_q;
        active_bayer_q <= pending_bayer_q;
        active_white_shift_q <= pending_white_shift_q;
        active_guide_shift_q <= pending_guide_shift_q;
        active_chroma_shift_q <= pending_chroma_shift_q;
      end
    end
  end

  // TABLE STAGING
  // W, R and G wait in staging registers. A B word writes the whole bin into both tables.
  logic table_b;
  logic stage_clock;

  assign table_b = head[25:24] == 2'd3;

  rmd_clock_gate u_stage_gate (
    .clk        (clk),
    .enable     ((table_take & ~table_b) | reset),
    .test_enable(scan_en),
    .gated_clk  (stage_clock)
  );

  always_ff @(posedge stage_clock) begin
    if (reset) begin
      stage_white_q <= '0;
      stage_red_q <= '0;
      stage_green_q <= '0;
    end else begin
      case (head[25:24])
        2'd0: stage_white_q <= head[15:0];
        2'd1: stage_red_q <= head[15:0];
        default: stage_green_q <= head[15:0];
      endcase
    end
  end

  assign table_write = table_take & table_b;
  assign table_address = head[23:16];
  assign table_data = {head[15:0], stage_green_q, stage_red_q, stage_white_q};

  // PAIR REGISTER
  logic pair_clock;

  rmd_clock_gate u_pair_gate (
    .clk        (clk),
    .enable     (load),
    .test_enable(scan_en),
    .gated_clk  (pair_clock)
  );

  always_ff @(posedge pair_clock)
    pair_q <= fill_q ? 24'd0 : head[23:0];

  // ADVANCE
  // Set for the next cycle when the next cycle takes no input pair, or has it, and the
  // output FIFO has room for what is in flight.
  logic       pair_valid_next;
  logic       phase_next;
  logic [8:0] half_next;
  logic       needs_pair_next;

  assign pair_valid_next = (pair_valid_q & ~consume) | load;
  assign phase_next = HALF_RATE & (phase_q ^ advance_q);
  assign half_next = 9'((beat_q + 10'(advance_q & step)) >> 1);
  assign needs_pair_next = ~phase_next & ~start & slot_active_q & ~(advance_q & step & last_beat)
                         & (half_next >= 9'd2) & (half_next <= in_last_q);

  always_ff @(posedge clk) begin
    if (reset) begin
      pair_valid_q <= 1'b0;
      advance_q <= 1'b0;
      phase_q <= 1'b0;
    end else begin
      pair_valid_q <= pair_valid_next;
      advance_q <= ~almost_full & (~needs_pair_next | pair_valid_next);
      phase_q <= phase_next;
    end
  end

  assign advance = advance_q;
  assign phase = phase_q;

  // BACK END
  // The back end steps whenever the output FIFO's flag is clear, and the front steps only with it.
  // Every front step leaves a token that reaches the guided stream STREAM_DEPTH back end cycles
  // later, together with the white lane's output of that step, so the stream and its window step
  // with the front's beats while the rest of the back end drains in cycles. At one pixel a cycle
  // the white window steps in the second cycle of the beat that takes its live pair, and the slot's
  // stream starts on the token of that cycle. At two pixels a cycle the window steps on the token a
  // cycle after the front, since the front's next step waits for the next pair.
  localparam int STREAM_DEPTH = WHITE_LATENCY + (HALF_RATE ? 2 : 3);

  logic                    flow_q;
  logic                    slot_started_q;
  logic                    token_start;
  logic [STREAM_DEPTH-1:0] token_q;
  logic [STREAM_DEPTH-1:0] token_start_q;
  logic                    stream_phase_q;

  assign token_start = HALF_RATE ? slot_started_q : slot_start;

  always_ff @(posedge clk) begin
    if (reset) begin
      flow_q <= 1'b0;
      slot_started_q <= 1'b0;
      token_q <= '0;
      token_start_q <= '0;
      stream_phase_q <= 1'b0;
    end else begin
      flow_q <= ~almost_full;
      if (advance_q)
        slot_started_q <= slot_start;
      if (flow_q) begin
        token_q <= {token_q[STREAM_DEPTH-2:0], advance_q};
        token_start_q <= {token_start_q[STREAM_DEPTH-2:0], advance_q & token_start};
      end
      if (flow_q & token_q[STREAM_DEPTH-1])
        stream_phase_q <= HALF_RATE & ~stream_phase_q;
    end
  end

  assign flow = flow_q;
  assign white_advance = HALF_RATE ? advance_q & phase_q : flow_q & token_q[0];
  assign stream_advance = flow_q & token_q[STREAM_DEPTH-1];
  assign stream_phase = stream_phase_q;
  assign stream_start = token_start_q[STREAM_DEPTH-1];

  // BEAT OUTPUTS
  // Reads of the stored rows fall on even beats and writes of the input row on odd beats.
  logic [8:0] pair_index;
  logic       match_above;
  logic       match_live;

  assign raw_read = step & slot_active_q & ~beat_q[0] & (half >= 9'd1) & (half < white_last_q);
  assign raw_write = step & needs_pair & beat_q[0];
  assign raw_write_ram = slot_q[0];
  assign raw_address = 8'(beat_q[0] ? half - 9'd2 : half - 9'd1);

  assign pair_valid = step & needs_pair;
  assign pair = pair_q;
  assign pair_odd = beat_q[0];
  assign slot_odd = slot_q[0];

  assign pair_index = 9'(beat_q - 10'd4);
  assign match_above = d_valid_q[2] & (d_tag_q[2] == d_tag_q[1]);
  assign match_live = d_valid_q[0] & (d_tag_q[0] == d_tag_q[1]);

  assign white_valid = step & slot_active_q & (half >= 9'd2) & (half <= white_last_q);
  assign white_ahead = white_valid & (~beat_q[0] | (half != white_last_q));
  assign white_row1 = ~slot_q[0];
  assign white_match = {match_live, white_row1 | match_above, ~white_row1 | match_above};
  assign white_odd = d_row_q[1][0];
  assign white_shift = d_white_shift_q[1];
  assign white_tag = {white_odd, slot_q, pair_index};

  // GUIDED SLOT
  function automatic logic [1:0] bayer_color(input logic row, input logic column);
    case ({row, column})
      2'b00: bayer_color = COLOR_R;
      2'b11: bayer_color = COLOR_B;
      default: bayer_color = COLOR_G;
    endcase
  endfunction

  // The combined row of slot n lives in buffer (n + 1) mod 4, so in slot m buffer k holds the
  // row of descriptor i = ((m - 1 - k) mod 4) + 2. The output row is descriptor 3.
  logic [ROWS-1:1] match_row;
  logic [1:0]      phase_base;

  always_comb begin
    for (int i = 1; i < ROWS; i++)
      match_row[i] = d_valid_q[i] & (d_tag_q[i] == d_tag_q[3]);
  end

  assign phase_base = d_row_q[3] + d_cfa_q[3][1:0];

  always_comb begin
    guided_slot.slot_odd = slot_q[0];
    guided_slot.valid = d_valid_q[3];
    guided_slot.width_code = d_width_q[3];
    for (int k = 0; k < 4; k++) begin
      logic [1:0] offset;
      offset = slot_q - 2'd1 - 2'(k);
      guided_slot.match[k] = match_row[32'(offset) + 2];
      guided_slot.row_phase[k] = phase_base + 2'd1 - offset;
    end
    guided_slot.match[4] = match_row[1];
    guided_slot.row_phase[4] = phase_base + 2'd2;
    guided_slot.centre_row = slot_q - 2'd2;
    guided_slot.row_odd = d_row_q[3][0];
    guided_slot.column_phase = {d_cfa_q[3][2], d_cfa_q[3][0]};
    guided_slot.color_even = bayer_color(d_row_q[3][0] ^ d_bayer_q[3][1], d_bayer_q[3][0]);
    guided_slot.color_odd = bayer_color(d_row_q[3][0] ^ d_bayer_q[3][1], ~d_bayer_q[3][0]);
    guided_slot.guide_shift = d_guide_shift_q[3];
    guided_slot.chroma_shift = d_chroma_shift_q[3];
    guided_slot.stripe_end = ~match_row[2];
    guided_slot.cut = d_cut_q[3];
    guided_slot.unexpected = d_unexpected_q[3];
  end

  assign slot_start = step & slot_active_q & (beat_q == 10'd0);

endmodule
