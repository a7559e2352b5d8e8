// Guided reconstruction of a Bayer pixel pair from the combined rows around it.
module rmd_guided_recon #(parameter int TAG_BITS = 16) (
  input  logic                clk,
  input  logic                reset,
  input  logic                flow,
  input  logic                stream_advance,
  input  logic                stream_phase,
  input  logic                scan_en,
  input  logic [4:0][31:0]    pair_data,
  input  logic [4:0]          pair_inside,
  input  logic                pair_slot,
  input  logic                centre_valid,
  input  logic [1:0]          centre_row,
  input  logic [4:0][1:0]     row_phase,
  input  logic [1:0]          column_phase,
  input  logic [1:0]          color_even,
  input  logic [1:0]          color_odd,
  input  logic [63:0]         centre_sigma,
  input  logic [2:0]          guide_shift,
  input  logic [2:0]          chroma_shift,
  input  logic [TAG_BITS-1:0] centre_tag,
  output logic                out_valid,
  output logic                out_odd,          // the odd pixel of the pair, at one pixel a cycle
  output logic [23:0]         out_pixels,
  output logic [TAG_BITS-1:0] out_tag
);

  import rmd_pkg::COLOR_R;
  import rmd_pkg::COLOR_G;
  import rmd_pkg::COLOR_B;
  import rmd_pkg::HALF_RATE;
  import rmd_pkg::PIXELS_PER_CYCLE;
  import rmd_pkg::WHITE_LATENCY;
  import rmd_pkg::GUIDED_LATENCY;

  localparam int STAGES = GUIDED_LATENCY;
  localparam int ROWS = 5;
  localparam int SITES = 3 * ROWS;     // color sites of columns 2p - 2 to 2p + 3, three a row
  localparam int LANES = PIXELS_PER_CYCLE;
  localparam int SLOTS = LANES == 2 ? 11 : 8;   // samples of the pixels of one beat, at most
  localparam int PAIRS = (SLOTS + 1) / 2;
  localparam int PARTS = (PAIRS + 1) / 2;
  localparam int GROUPS = (SLOTS + 3) / 4;

  // STAGES
  // One lane takes the extremes of its eight slots in one stage, so every stage from the color
  // distance on comes one earlier than with two lanes.
  localparam int EARLY = LANES == 1 ? 1 : 0;
  localparam int S_COLOR = 4 - EARLY;             // color distance
  localparam int S_CHROMA = 5 - EARLY;            // chroma kernel product
  localparam int S_WEIGHT = 7 - EARLY;            // weight product halves
  localparam int S_SUM = 9 - EARLY;               // weight sums
  localparam int S_PRODUCT = 10 - EARLY;          // numerator products, reciprocal table
  localparam int S_QUOTIENT = 13 - EARLY;

  // The window steps in the phase of the guided stream. At one pixel a cycle the even pixel
  // enters the slot stage in the cycle after the window, and the odd pixel in the next.
  localparam bit STREAM_PHASE = 1'((WHITE_LATENCY + 1) % 2);

  // CLOCK GATES
  // The window and stage 0 step with the guided stream's token, and the later stages in back end cycles.
  logic              beat_clock;
  logic [STAGES-1:0] stage_clock;
  logic [STAGES-1:0] valid_q;
  logic [STAGES-1:0] stage_valid;
  logic              stream_step;
  logic              window_clock;
  logic              pixel_odd;

  assign stream_step = ~HALF_RATE | (stream_phase == STREAM_PHASE);
  assign stage_valid = {valid_q[STAGES-2:0], centre_valid & stream_step};

  rmd_clock_gate u_beat_gate (
    .clk        (clk),
    .enable     (flow | reset),
    .test_enable(scan_en),
    .gated_clk  (beat_clock)
  );

  rmd_clock_gate u_window_gate (
    .clk        (clk),
    .enable     ((stream_advance & stream_step) | reset),
    .test_enable(scan_en),
    .gated_clk  (window_clock)
  );

  for (genvar s = 0; s < STAGES; s++) begin : g_stage_gate
    rmd_clock_gate u_gate (
      .clk        (clk),
      .enable     (((s == 0 ? stream_advance : flow) & stage_valid[s]) | reset),
      .test_enable(scan_en),
      .gated_clk  (stage_clock[s])
    );
  end

  // VALID
  // Stage 1 takes the even pixel in the back end cycle after the window steps with a centre and,
  // at one pixel a cycle, the odd pixel in the next one.
  logic [1:0]        taken_q;
  logic [STAGES-1:1] pixel_valid_q;

  always_ff @(posedge beat_clock) begin
    if (reset) begin
      taken_q <= '0;
      pixel_valid_q <= '0;
    end else begin
      taken_q <= {taken_q[0] & HALF_RATE, stream_advance & stage_valid[0]};
      pixel_valid_q <= stage_valid[STAGES-1:1];
    end
  end

  assign pixel_odd = taken_q[1];
  assign valid_q = {pixel_valid_q, |taken_q};

  assign out_valid = valid_q[STAGES-1];

  rmd_delay #(.WIDTH(1), .DEPTH(STAGES - 1)) u_odd (
    .stage_clock(stage_clock[STAGES-1:1]),
    .data_in    (pixel_odd),
    .data_out   (out_odd)
  );

  // WINDOW
  // Rows stay in physical order. Pair position 2 holds the centre pair p and position 4 pair p + 2.
  // Of pair p - 2 only the odd column is kept, because column 2p - 4 is never used.
  typedef struct packed {
    logic [4:1][31:0] pairs;
    logic [15:0]      tail;
  } window_row_t;

  window_row_t [ROWS-1:0] window_q;
  logic [ROWS-1:0][4:0]   window_inside_q;
  logic [4:0]             window_slot_q;
  logic [ROWS-1:0][4:0][31:0] window;

  always_ff @(posedge window_clock) begin
    for (int row = 0; row < ROWS; row++) begin
      window_q[row].pairs <= {pair_data[row], window_q[row].pairs[4:2]};
      window_q[row].tail <= window_q[row].pairs[1][31:16];
      window_inside_q[row] <= {pair_inside[row], window_inside_q[row][4:1]};
    end
    window_slot_q <= {pair_slot, window_slot_q[4:1]};
  end

  // CENTRE
  logic [1:0]          centre_row_q;
  logic [ROWS-1:0]     row_phase_high_q;
  logic [1:0]          column_phase_q;
  logic [1:0]          color_even_q;
  logic [1:0]          color_odd_q;
  logic [ROWS-1:0]     even_colors_q;
  logic [63:0]         sigma;
  logic [2:0]          guide_shift_late;
  logic [2:0]          chroma_shift_late;

  always_ff @(posedge stage_clock[0]) begin
    centre_row_q <= centre_row;
    column_phase_q <= column_phase;
    color_even_q <= color_even;
    color_odd_q <= color_odd;
    for (int row = 0; row < ROWS; row++) begin
      row_phase_high_q[row] <= row_phase[row][1];
      even_colors_q[row] <= row_phase[row][0] ^ column_phase[0];
    end
  end

  // A live row with whites in odd columns lags the stored rows by one pair, because its pair p + 2 is
  // never used and would need the white lane to wait for the raw pair after it. Its pairs p - 2 to
  // p + 1 are read one position further on.
  always_comb begin
    for (int row = 0; row < ROWS; row++)
      window[row] = {window_q[row].pairs, window_q[row].tail, 16'd0};
    if (even_colors_q[ROWS-1])
      window[ROWS-1] = {window_q[ROWS-1].pairs[4], window_q[ROWS-1].pairs[4:2], window_q[ROWS-1].pairs[1][31:16], 16'd0};
  end

  rmd_delay #(.WIDTH(TAG_BITS), .DEPTH(STAGES)) u_tag (
    .stage_clock(stage_clock),
    .data_in    (centre_tag),
    .data_out   (out_tag)
  );

  rmd_delay #(.WIDTH(64), .DEPTH(1)) u_sigma (
    .stage_clock(stage_clock[0]),
    .data_in    (centre_sigma),
    .data_out   (sigma)
  );

  rmd_delay #(.WIDTH(3), .DEPTH(5)) u_guide_shift (
    .stage_clock(stage_clock[4:0]),
    .data_in    (guide_shift),
    .data_out   (guide_shift_late)
  );

  rmd_delay #(.WIDTH(3), .DEPTH(S_CHROMA + 1)) u_chroma_shift (
    .stage_clock(stage_clock[S_CHROMA:0]),
    .data_in    (chroma_shift),
    .data_out   (chroma_shift_late)
  );

  // SITES
  // Site 3k + m of row k lies in pair p - 1 + m, at the even column when the row's colors are on
  // even columns, else at the odd one. Its white is the mean of its neighbor in the same pair and
  // its neighbor in the adjacent pair, or the former alone when the adjacent pair is outside.
  function automatic logic present(input logic [4:0] flags, input logic [4:0] slot, input logic [2:0] position);
    return flags[position] & (slot[position] == slot[2]);
  endfunction

  // Color sites of pattern rows 0 and 1 are G and R, those of rows 2 and 3 are B and G.
  function automatic logic [1:0] site_color(input logic pattern_row_high, input logic pattern_column_high);
    if (pattern_row_high == pattern_column_high)
      return COLOR_G;
    return pattern_row_high ? COLOR_B : COLOR_R;
  endfunction

  logic [SITES-1:0][11:0] color_value;
  logic [SITES-1:0][15:0] near_white;
  logic [SITES-1:0][15:0] far_white;
  logic [SITES-1:0][15:0] site_white;
  logic [SITES-1:0][16:0] difference;
  logic [SITES-1:0]       sample_even;
  logic [SITES-1:0]       sample_odd;

  always_comb begin
    for (int k = 0; k < ROWS; k++) begin
      logic even_colors;
      even_colors = even_colors_q[k];
      for (int m = 0; m < 3; m++) begin
        int          j;
        logic [31:0] pair;
        logic        far_inside;
        logic [1:0]  color;
        j = 3 * k + m;
        pair = window[k][m + 1];
        color_value[j] = even_colors ? pair[11:0] : pair[27:16];
        near_white[j] = even_colors ? pair[31:16] : pair[15:0];
        far_white[j] = even_colors ? window[k][m][31:16] : window[k][m + 2][15:0];
        far_inside = present(window_inside_q[k], window_slot_q, even_colors ? 3'(m) : 3'(m + 2));
        if (!far_inside)
          far_white[j] = near_white[j];
        site_white[j] = 16'((17'(near_white[j]) + 17'(far_white[j]) + 17'd1) >> 1);
        difference[j] = 17'(({1'b0, color_value[j], 5'd0} - 18'(near_white[j]) - 18'(far_white[j])) >> 1);
        color = site_color(row_phase_high_q[k],
                           column_phase_q[1] ^ (column_phase_q[0] & !even_colors) ^ (m != 1));
        sample_even[j] = present(window_inside_q[k], window_slot_q, 3'(m + 1)) && color == color_even_q
                         && !(!even_colors && m == 2);
        sample_odd[j] = present(window_inside_q[k], window_slot_q, 3'(m + 1)) && color == color_odd_q
                        && !(even_colors && m == 0);
      end
    end
  end

  // CENTRE WHITE
  // The white pixel of the pair takes its own value, the color pixel the white of site (centre row, 1).
  logic        white_odd;
  logic [15:0] pair_white;
  logic [15:0] pair_estimate;
  logic [1:0][15:0] centre_white;

  assign white_odd = even_colors_q[3'(centre_row_q)];
  assign pair_white = white_odd ? window[centre_row_q][2][31:16] : window[centre_row_q][2][15:0];
  assign pair_estimate = site_white[3 * centre_row_q + 1];
  assign centre_white[0] = white_odd ? pair_estimate : pair_white;
  assign centre_white[1] = white_odd ? pair_white : pair_estimate;

  // LANE SIGMAS
  function automatic logic [15:0] color_sigma(input logic [47:0] colors, input logic [1:0] color);
    case (color)
      COLOR_R: return colors[15:0];
      COLOR_G: return colors[31:16];
      default: return colors[47:32];
    endcase
  endfunction

  // SLOT ROUTING
  logic [SITES-1:0]       site_sample;
  logic [SLOTS-1:0][15:0] slot_white;
  logic [SLOTS-1:0][16:0] slot_difference;
  logic [SLOTS-1:0]       slot_sample;
  logic [SLOTS-1:0]       slot_odd;
  logic [LANES-1:0][15:0] lane_centre_white;
  logic [LANES-1:0][15:0] lane_sigma;

  if (LANES == 2) begin : g_pair_slots

    // Rows 0 and 2, and rows 1 and 3, always hold rows of equal parity and opposite color pairs, and
    // between them carry at most four samples, with at most one column m where both rows have one.
    // Slot 4g + m takes row 2g + 2 where row g has no sample at m, slot 4g + 3 the doubled one. Row 4
    // takes slots 8 to 10 as it is. This holds for any rotation of the rows and any phases of one stripe.
    assign site_sample = sample_even | sample_odd;

    always_comb begin
      for (int g = 0; g < 2; g++) begin
        int upper;
        int lower;
        int spare;
        spare = 4 * g + 3;
        slot_white[spare] = '0;
        slot_difference[spare] = '0;
        slot_sample[spare] = 1'b0;
        slot_odd[spare] = 1'b0;
        for (int m = 0; m < 3; m++) begin
          int slot;
          upper = 3 * g + m;
          lower = 3 * (g + 2) + m;
          slot = 4 * g + m;
          if (site_sample[upper]) begin
            slot_white[slot] = site_white[upper];
            slot_difference[slot] = difference[upper];
            slot_sample[slot] = 1'b1;
            slot_odd[slot] = sample_odd[upper];
          end else begin
            slot_white[slot] = site_white[lower];
            slot_difference[slot] = difference[lower];
            slot_sample[slot] = site_sample[lower];
            slot_odd[slot] = sample_odd[lower];
          end
          if (site_sample[upper] && site_sample[lower]) begin
            slot_white[spare] = site_white[lower];
            slot_difference[spare] = difference[lower];
            slot_sample[spare] = 1'b1;
            slot_odd[spare] = sample_odd[lower];
          end
        end
      end
      for (int m = 0; m < 3; m++) begin
        slot_white[8 + m] = site_white[12 + m];
        slot_difference[8 + m] = difference[12 + m];
        slot_sample[8 + m] = site_sample[12 + m];
        slot_odd[8 + m] = sample_odd[12 + m];
      end
    end

    assign lane_centre_white = centre_white;
    assign lane_sigma = {color_sigma(sigma[63:16], color_odd_q), color_sigma(sigma[63:16], color_even_q)};

  end else begin : g_pixel_slots

    // One pixel's color never lies in one column of both rows g and g + 2, and lies in a row at
    // m = 0 and 2 or at m = 1 alone. Slot 3g + m takes row g + 2 where row g has no sample at m,
    // and row 4 takes slot 6 at m = 0 or 1 and slot 7 at m = 2.
    assign site_sample = pixel_odd ? sample_odd : sample_even;

    always_comb begin
      for (int g = 0; g < 2; g++) begin
        for (int m = 0; m < 3; m++) begin
          int upper;
          int lower;
          upper = 3 * g + m;
          lower = 3 * (g + 2) + m;
          slot_white[3 * g + m] = site_sample[upper] ? site_white[upper] : site_white[lower];
          slot_difference[3 * g + m] = site_sample[upper] ? difference[upper] : difference[lower];
          slot_sample[3 * g + m] = site_sample[upper] | site_sample[lower];
        end
      end
      slot_white[6] = site_sample[12] ? site_white[12] : site_white[13];
      slot_difference[6] = site_sample[12] ? difference[12] : difference[13];
      slot_sample[6] = site_sample[12] | site_sample[13];
      slot_white[7] = site_white[14];
      slot_difference[7] = difference[14];
      slot_sample[7] = site_sample[14];
    end

    assign slot_odd = '0;
    assign lane_centre_white[0] = pixel_odd ? centre_white[1] : centre_white[0];
    assign lane_sigma[0] = color_sigma(sigma[63:16], pixel_odd ? color_odd_q : color_even_q);

  end

  // SLOT STAGE
  logic [SLOTS-1:0][15:0] slot_white_q;
  logic [LANES-1:0][15:0] centre_white_q;
  logic [SLOTS-1:0][16:0] difference_q;
  logic [SLOTS-1:0]       sample_q;
  logic [SLOTS-1:0]       lane_q;               // the slot holds a sample of the odd pixel
  logic [15:0]            white_sigma_q;
  logic [LANES-1:0][15:0] lane_sigma_q;

  always_ff @(posedge stage_clock[1]) begin
    slot_white_q <= slot_white;
    centre_white_q <= lane_centre_white;
    difference_q <= slot_difference;
    sample_q <= slot_sample;
    white_sigma_q <= sigma[15:0];
    lane_sigma_q <= lane_sigma;
  end

  if (LANES == 2) begin : g_lane_stage
    always_ff @(posedge stage_clock[1])
      lane_q <= slot_odd;
  end else begin : g_one_lane
    assign lane_q = '0;
  end

  // EXTREMES
  // Each lane takes the minimum and maximum of its samples by trees over two stages. Slots of the
  // other lane enter as the largest and smallest 17-bit values, which no difference reaches.
  localparam logic [16:0] HIGHEST = 17'h0FFFF;
  localparam logic [16:0] LOWEST = 17'h10000;

  function automatic logic [16:0] lower_of(input logic [16:0] a, input logic [16:0] b);
    return ($signed(a) <= $signed(b)) ? a : b;
  endfunction

  function automatic logic [16:0] higher_of(input logic [16:0] a, input logic [16:0] b);
    return ($signed(a) >= $signed(b)) ? a : b;
  endfunction

  logic [LANES-1:0][PARTS-1:0][16:0] low_part;
  logic [LANES-1:0][PARTS-1:0][16:0] high_part;
  logic [LANES-1:0][PARTS-1:0][16:0] low_part_q;
  logic [LANES-1:0][PARTS-1:0][16:0] high_part_q;
  logic [LANES-1:0][16:0]            lane_low;
  logic [LANES-1:0][16:0]            lane_high;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic [2*PAIRS-1:0][16:0] low_in;
      logic [2*PAIRS-1:0][16:0] high_in;
      logic [2*PARTS-1:0][16:0] low_pair;
      logic [2*PARTS-1:0][16:0] high_pair;
      for (int j = 0; j < 2 * PAIRS; j++) begin
        logic taken;
        taken = j < SLOTS && sample_q[j] && lane_q[j] == lane[0];
        low_in[j] = taken ? difference_q[j] : HIGHEST;
        high_in[j] = taken ? difference_q[j] : LOWEST;
      end
      for (int i = 0; i < 2 * PARTS; i++) begin
        if (i < PAIRS) begin
          low_pair[i] = lower_of(low_in[2 * i], low_in[2 * i + 1]);
          high_pair[i] = higher_of(high_in[2 * i], high_in[2 * i + 1]);
        end else begin
          low_pair[i] = HIGHEST;
          high_pair[i] = LOWEST;
        end
      end
      for (int i = 0; i < PARTS; i++) begin
        low_part[lane][i] = lower_of(low_pair[2 * i], low_pair[2 * i + 1]);
        high_part[lane][i] = higher_of(high_pair[2 * i], high_pair[2 * i + 1]);
      end
    end
  end

  logic [LANES-1:0][16:0] lane_low_q;
  logic [LANES-1:0][16:0] lane_high_q;

  if (LANES == 2) begin : g_extremes_two
    always_ff @(posedge stage_clock[2]) begin
      low_part_q <= low_part;
      high_part_q <= high_part;
    end

    always_ff @(posedge stage_clock[3]) begin
      lane_low_q <= lane_low;
      lane_high_q <= lane_high;
    end
  end else begin : g_extremes_one
    assign low_part_q = low_part;
    assign high_part_q = high_part;

    always_ff @(posedge stage_clock[2]) begin
      lane_low_q <= lane_low;
      lane_high_q <= lane_high;
    end
  end

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_low[lane] = low_part_q[lane][0];
      lane_high[lane] = high_part_q[lane][0];
      for (int i = 1; i < PARTS; i++) begin
        lane_low[lane] = lower_of(lane_low[lane], low_part_q[lane][i]);
        lane_high[lane] = higher_of(lane_high[lane], high_part_q[lane][i]);
      end
    end
  end

  // WHITE DISTANCE
  // The signed distance is taken first and its magnitude a stage later.
  logic [SLOTS-1:0][16:0] white_delta_q;
  logic [SLOTS-1:0][11:0] white_magnitude_q;

  always_ff @(posedge stage_clock[2]) begin
    for (int j = 0; j < SLOTS; j++)
      white_delta_q[j] <= 17'(slot_white_q[j]) - 17'(centre_white_q[lane_q[j]]);
  end

  always_ff @(posedge stage_clock[3]) begin
    for (int j = 0; j < SLOTS; j++)
      white_magnitude_q[j] <= white_delta_q[j][16] ? 12'((-white_delta_q[j]) >> 4) : 12'(white_delta_q[j] >> 4);
  end

  // DELAYED OPERANDS
  logic [LANES-1:0][15:0] centre_white_late;
  logic [SLOTS-1:0][16:0] difference_mid;
  logic [SLOTS-1:0][16:0] difference_late;
  logic [SLOTS-1:0]       lane_mid;
  logic [SLOTS-1:0]       lane_select;
  logic [SLOTS-1:0]       lane_late;
  logic [SLOTS-1:0]       sample_late;
  logic [15:0]            white_sigma_late;
  logic [LANES-1:0][15:0] lane_sigma_late;

  rmd_delay #(.WIDTH(16 * LANES), .DEPTH(S_QUOTIENT - 2)) u_centre_white (
    .stage_clock(stage_clock[S_QUOTIENT-1:2]),
    .data_in    (centre_white_q),
    .data_out   (centre_white_late)
  );

  rmd_delay #(.WIDTH(17 * SLOTS), .DEPTH(S_COLOR - 2)) u_difference_mid (
    .stage_clock(stage_clock[S_COLOR-1:2]),
    .data_in    (difference_q),
    .data_out   (difference_mid)
  );

  rmd_delay #(.WIDTH(17 * SLOTS), .DEPTH(S_PRODUCT - S_COLOR)) u_difference (
    .stage_clock(stage_clock[S_PRODUCT-1:S_COLOR]),
    .data_in    (difference_mid),
    .data_out   (difference_late)
  );

  if (LANES == 2) begin : g_lane_delay
    rmd_delay #(.WIDTH(SLOTS), .DEPTH(2)) u_lane_mid (
      .stage_clock(stage_clock[3:2]),
      .data_in    (lane_q),
      .data_out   (lane_mid)
    );

    rmd_delay #(.WIDTH(SLOTS), .DEPTH(1)) u_lane_select (
      .stage_clock(stage_clock[4]),
      .data_in    (lane_mid),
      .data_out   (lane_select)
    );

    rmd_delay #(.WIDTH(SLOTS), .DEPTH(4)) u_lane (
      .stage_clock(stage_clock[8:5]),
      .data_in    (lane_select),
      .data_out   (lane_late)
    );
  end else begin : g_lane_constant
    assign lane_mid = '0;
    assign lane_select = '0;
    assign lane_late = '0;
  end

  rmd_delay #(.WIDTH(SLOTS), .DEPTH(3)) u_sample (
    .stage_clock(stage_clock[4:2]),
    .data_in    (sample_q),
    .data_out   (sample_late)
  );

  rmd_delay #(.WIDTH(16), .DEPTH(2)) u_white_sigma (
    .stage_clock(stage_clock[3:2]),
    .data_in    (white_sigma_q),
    .data_out   (white_sigma_late)
  );

  rmd_delay #(.WIDTH(16 * LANES), .DEPTH(S_CHROMA - 2)) u_lane_sigma (
    .stage_clock(stage_clock[S_CHROMA-1:2]),
    .data_in    (lane_sigma_q),
    .data_out   (lane_sigma_late)
  );

  // COLOR DISTANCE
  // With E = (low + high + 1) >> 1, the difference D - E equals (2D - low - high) >> 1, and its
  // magnitude is (low + high + 1 - 2D) >> 1 when negative. Both sums are formed side by side.
  logic [SLOTS-1:0][11:0] color_magnitude;
  logic [SLOTS-1:0][11:0] color_magnitude_q;

  always_comb begin
    for (int j = 0; j < SLOTS; j++) begin
      logic signed [19:0] low;
      logic signed [19:0] high;
      logic signed [19:0] twice;
      logic signed [19:0] twice_negated;
      logic        [18:0] magnitude;
      low = 20'(signed'(lane_low_q[lane_mid[j]]));
      high = 20'(signed'(lane_high_q[lane_mid[j]]));
      twice = 20'(signed'(difference_mid[j])) * 2 - low - high;
      twice_negated = low + high + 20'sd1 - 20'(signed'(difference_mid[j])) * 2;
      magnitude = twice[19] ? 19'(twice_negated >> 5) : 19'(twice >> 5);
      color_magnitude[j] = (magnitude > 19'd4095) ? 12'd4095 : magnitude[11:0];
    end
  end

  always_ff @(posedge stage_clock[S_COLOR])
    color_magnitude_q <= color_magnitude;

  // RANGE WEIGHTS
  logic [SLOTS-1:0][7:0] similarity;
  logic [SLOTS-1:0][7:0] chroma;
  logic [SLOTS-1:0][7:0] similarity_q;
  logic [SLOTS-1:0][7:0] similarity_late;
  logic [SLOTS-1:0][7:0] chroma_q;

  for (genvar j = 0; j < SLOTS; j++) begin : g_kernel
    rmd_range_kernel u_similarity (
      .clk      (stage_clock[4]),
      .magnitude(white_magnitude_q[j]),
      .sigma    (white_sigma_late),
      .shift    (guide_shift_late),
      .weight   (similarity[j])
    );

    rmd_range_kernel u_chroma (
      .clk      (stage_clock[S_CHROMA]),
      .magnitude(color_magnitude_q[j]),
      .sigma    (lane_sigma_late[lane_select[j]]),
      .shift    (chroma_shift_late),
      .weight   (chroma[j])
    );
  end

  always_ff @(posedge stage_clock[5]) begin
    for (int j = 0; j < SLOTS; j++)
      similarity_q[j] <= sample_late[j] ? similarity[j] : 8'd0;
  end

  always_ff @(posedge stage_clock[S_CHROMA+1])
    chroma_q <= chroma;

  if (LANES == 2) begin : g_similarity_late
    always_ff @(posedge stage_clock[6])
      similarity_late <= similarity_q;
  end else begin : g_similarity_now
    assign similarity_late = similarity_q;
  end

  // SAMPLE WEIGHTS
  // The product of the two kernel weights is split at bit 4 of the chroma weight over two stages.
  logic [SLOTS-1:0][11:0] weight_high_q;
  logic [SLOTS-1:0][11:0] weight_low_q;
  logic [SLOTS-1:0][7:0]  weight_q;

  always_ff @(posedge stage_clock[S_WEIGHT]) begin
    for (int j = 0; j < SLOTS; j++) begin
      weight_high_q[j] <= 12'(similarity_late[j]) * 12'(chroma_q[j][7:4]);
      weight_low_q[j] <= 12'(similarity_late[j]) * 12'(chroma_q[j][3:0]);
    end
  end

  always_ff @(posedge stage_clock[S_WEIGHT+1]) begin
    for (int j = 0; j < SLOTS; j++)
      weight_q[j] <= 8'(({weight_high_q[j], 4'd0} + 16'(weight_low_q[j]) + 16'd128) >> 8);
  end

  // WEIGHT SUMS
  // The sums are trees of adds.
  function automatic logic [11:0] weight_total(input logic [SLOTS-1:0][7:0] weights, input logic [SLOTS-1:0] taken);
    logic [2*PAIRS-1:0][7:0] masked;
    logic [PAIRS-1:0][9:0]   pair;
    logic [PARTS-1:0][10:0]  quad;
    logic [11:0]             total;
    for (int i = 0; i < 2 * PAIRS; i++)
      masked[i] = (i < SLOTS && taken[i]) ? weights[i] : 8'd0;
    for (int i = 0; i < PAIRS; i++)
      pair[i] = 10'(masked[2 * i]) + 10'(masked[2 * i + 1]);
    for (int i = 0; i < PARTS; i++)
      quad[i] = 11'(pair[2 * i]) + ((2 * i + 1 < PAIRS) ? 11'(pair[2 * i + 1]) : 11'd0);
    total = '0;
    for (int i = 0; i < PARTS; i++)
      total += 12'(quad[i]);
    return total;
  endfunction

  logic [LANES-1:0][11:0] weight_sum_q;
  logic [SLOTS-1:0][7:0]  weight_late;

  always_ff @(posedge stage_clock[S_SUM]) begin
    for (int lane = 0; lane < LANES; lane++)
      weight_sum_q[lane] <= weight_total(weight_q, lane == 0 ? ~lane_late : lane_late);
  end

  // The products take their own copy of the weights, because weight_q is placed at the SRAMs.
  rmd_delay #(.WIDTH(8 * SLOTS), .DEPTH(1)) u_weight_late (
    .stage_clock(stage_clock[S_SUM]),
    .data_in    (weight_q),
    .data_out   (weight_late)
  );

  // PRODUCTS
  // Each product is kept as two halves, split at bit 4 of the weight.
  logic [SLOTS-1:0][20:0] product_high_q;
  logic [SLOTS-1:0][20:0] product_low_q;
  logic [SLOTS-1:0]       lane_last;

  always_ff @(posedge stage_clock[S_PRODUCT]) begin
    for (int j = 0; j < SLOTS; j++) begin
      product_high_q[j] <= 21'(signed'(difference_late[j])) * 21'(signed'({1'b0, weight_late[j][7:4]}));
      product_low_q[j] <= 21'(signed'(difference_late[j])) * 21'(signed'({1'b0, weight_late[j][3:0]}));
    end
  end

  if (LANES == 2) begin : g_lane_last
    rmd_delay #(.WIDTH(SLOTS), .DEPTH(2)) u_lane_last (
      .stage_clock(stage_clock[10:9]),
      .data_in    (lane_late),
      .data_out   (lane_last)
    );
  end else begin : g_lane_last_constant
    assign lane_last = '0;
  end

  // NUMERATOR SUMS
  // Each lane sums its products in three groups of slots, then the groups a stage later.
  logic [LANES-1:0][GROUPS-1:0][28:0] acc_part_q;
  logic [LANES-1:0][28:0]             acc_q;

  always_ff @(posedge stage_clock[S_PRODUCT+1]) begin
    for (int lane = 0; lane < LANES; lane++)
      for (int group = 0; group < GROUPS; group++) begin
        logic [28:0] total;
        total = '0;
        for (int j = 4 * group; j < 4 * group + 4 && j < SLOTS; j++)
          if (lane_last[j] == lane[0])
            total += 29'(signed'({product_high_q[j], 4'd0})) + 29'(signed'(product_low_q[j]));
        acc_part_q[lane][group] <= total;
      end
  end

  always_ff @(posedge stage_clock[S_PRODUCT+2]) begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic [28:0] total;
      total = '0;
      for (int group = 0; group < GROUPS; group++)
        total += acc_part_q[lane][group];
      acc_q[lane] <= total;
    end
  end

  // NORMALISE AND OUTPUT
  // With no sample the sums are zero, and the same path gives the centre white alone.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [15:0] reciprocal;
    logic [3:0]  exponent;

    rmd_reciprocal u_reciprocal (
      .stage_clock(stage_clock[S_PRODUCT+2:S_PRODUCT]),
      .sum        (weight_sum_q[lane]),
      .reciprocal (reciprocal),
      .exponent   (exponent)
    );

    // QUOTIENT PRODUCT
    // The sum N R1 + 2^(15+k) + (W + 8) 2^(16+k), shifted right by 20 + k, gives the pixel before
    // its clamp. It is formed from bit 8 up: the low product is split at bit 8 and cannot lose a carry.
    // The offset term has no bits below 15 + k and is kept from bit 15 up.
    logic [36:0] high_q;
    logic [28:0] low_q;
    logic [28:0] offset_q;
    logic [3:0]  exponent_q;

    always_ff @(posedge stage_clock[S_QUOTIENT]) begin
      high_q <= 37'(signed'(acc_q[lane])) * 37'(reciprocal[15:8]);
      low_q <= 29'((37'(signed'(acc_q[lane])) * 37'(reciprocal[7:0])) >>> 8);
      offset_q <= (29'(centre_white_late[lane]) * 2 + 29'd17) << exponent;
      exponent_q <= exponent;
    end

    // PIXEL
    logic [37:0] total;
    logic [14:0] scaled;

    assign total = 38'(signed'(high_q)) + 38'(signed'(low_q)) + {2'd0, offset_q, 7'd0};
    assign scaled = 15'($signed(total) >>> (12 + int'(exponent_q)));

    always_ff @(posedge stage_clock[S_QUOTIENT+1]) begin
      if (scaled[14])
        out_pixels[12 * lane +: 12] <= 12'd0;
      else if (scaled[13:12] != 2'd0)
        out_pixels[12 * lane +: 12] <= 12'd4095;
      else
        out_pixels[12 * lane +: 12] <= scaled[11:0];
    end
  end

  if (LANES == 1) begin : g_no_odd_lane
    assign out_pixels[23:12] = '0;
  end

endmodule
