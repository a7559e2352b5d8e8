// Guided reconstruction of a Bayer pixel pair from the combined rows around it.
module rmd_guided_recon #(parameter int TAG_BITS = 16) (
  input  logic                clk,
  input  logic                reset,
  input  logic                advance,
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
  output logic [23:0]         out_pixels,
  output logic [TAG_BITS-1:0] out_tag
);

  import rmd_pkg::COLOR_R;
  import rmd_pkg::COLOR_G;
  import rmd_pkg::COLOR_B;

  localparam int STAGES = 13;
  localparam int ROWS = 5;
  localparam int SITES = 3 * ROWS;     // color sites of columns 2p - 2 to 2p + 3, three a row

  // CLOCK GATES
  logic              beat_clock;
  logic [STAGES-1:0] stage_clock;
  logic [STAGES-1:0] valid_q;
  logic [STAGES-1:0] stage_valid;

  assign stage_valid = {valid_q[STAGES-2:0], centre_valid};

  rmd_clock_gate u_beat_gate (
    .clk        (clk),
    .enable     (advance | reset),
    .test_enable(scan_en),
    .gated_clk  (beat_clock)
  );

  for (genvar s = 0; s < STAGES; s++) begin : g_stage_gate
    rmd_clock_gate u_gate (
      .clk        (clk),
      .enable     ((advance & stage_valid[s]) | reset),
      .test_enable(scan_en),
      .gated_clk  (stage_clock[s])
    );
  end

  // VALID
  always_ff @(posedge beat_clock) begin
    if (reset)
      valid_q <= '0;
    else
      valid_q <= stage_valid;
  end

  assign out_valid = valid_q[STAGES-1];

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

  always_ff @(posedge beat_clock) begin
    for (int row = 0; row < ROWS; row++) begin
      window_q[row].pairs <= {pair_data[row], window_q[row].pairs[4:2]};
      window_q[row].tail <= window_q[row].pairs[1][31:16];
      window_inside_q[row] <= {pair_inside[row], window_inside_q[row][4:1]};
    end
    window_slot_q <= {pair_slot, window_slot_q[4:1]};
  end

  always_comb begin
    for (int row = 0; row < ROWS; row++)
      window[row] = {window_q[row].pairs, window_q[row].tail, 16'd0};
  end

  // CENTRE
  logic [1:0]          centre_row_q;
  logic [ROWS-1:0][1:0] row_phase_q;
  logic [1:0]          column_phase_q;
  logic [1:0]          color_even_q;
  logic [1:0]          color_odd_q;
  logic [63:0]         sigma;
  logic [2:0]          guide_shift_late;
  logic [2:0]          chroma_shift_late;

  always_ff @(posedge stage_clock[0]) begin
    centre_row_q <= centre_row;
    row_phase_q <= row_phase;
    column_phase_q <= column_phase;
    color_even_q <= color_even;
    color_odd_q <= color_odd;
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

  rmd_delay #(.WIDTH(3), .DEPTH(4)) u_guide_shift (
    .stage_clock(stage_clock[3:0]),
    .data_in    (guide_shift),
    .data_out   (guide_shift_late)
  );

  rmd_delay #(.WIDTH(3), .DEPTH(5)) u_chroma_shift (
    .stage_clock(stage_clock[4:0]),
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
      even_colors = row_phase_q[k][0] ^ column_phase_q[0];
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
        color = site_color(row_phase_q[k][1],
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

  assign white_odd = row_phase_q[centre_row_q][0] ^ column_phase_q[0];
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

  // SITE STAGE
  logic [SITES-1:0][15:0] site_white_q;
  logic [1:0][15:0]       centre_white_q;
  logic [SITES-1:0][16:0] difference_q;
  logic [SITES-1:0]       sample_q;
  logic [SITES-1:0]       lane_q;               // the site is a sample of the odd pixel
  logic [15:0]            white_sigma_q;
  logic [1:0][15:0]       lane_sigma_q;

  always_ff @(posedge stage_clock[1]) begin
    site_white_q <= site_white;
    centre_white_q <= centre_white;
    difference_q <= difference;
    sample_q <= sample_even | sample_odd;
    lane_q <= sample_odd;
    white_sigma_q <= sigma[15:0];
    lane_sigma_q <= {color_sigma(sigma[63:16], color_odd_q), color_sigma(sigma[63:16], color_even_q)};
  end

  // EXTREMES
  // Every pair of sites is compared once. The winner of a tie is the lower site for the maximum and
  // the higher site for the minimum, so exactly one sample of a lane is chosen. Sites of one row at
  // m = 1 and m = 0 or 2 always differ in color and are not compared.
  function automatic logic comparable(input int j, input int l);
    return (j / 3 != l / 3) || ((j % 3 != 1) && (l % 3 != 1));
  endfunction

  logic [SITES-1:0][SITES-1:0] at_least;       // [j][l], j < l: difference j >= difference l
  logic [1:0][SITES-1:0]       lane_sample;
  logic [1:0][16:0]            lane_low;
  logic [1:0][16:0]            lane_high;

  always_comb begin
    at_least = '0;
    for (int j = 0; j < SITES; j++)
      for (int l = j + 1; l < SITES; l++)
        if (comparable(j, l))
          at_least[j][l] = $signed(difference_q[j]) >= $signed(difference_q[l]);
    lane_sample[0] = sample_q & ~lane_q;
    lane_sample[1] = sample_q & lane_q;
    for (int lane = 0; lane < 2; lane++) begin
      lane_low[lane] = '0;
      lane_high[lane] = '0;
      for (int j = 0; j < SITES; j++) begin
        logic is_low;
        logic is_high;
        is_low = lane_sample[lane][j];
        is_high = lane_sample[lane][j];
        for (int l = 0; l < SITES; l++) begin
          if (l != j && comparable(j, l)) begin
            if (l > j) begin
              is_low &= !lane_sample[lane][l] || !at_least[j][l];
              is_high &= !lane_sample[lane][l] || at_least[j][l];
            end else begin
              is_low &= !lane_sample[lane][l] || at_least[l][j];
              is_high &= !lane_sample[lane][l] || !at_least[l][j];
            end
          end
        end
        lane_low[lane] |= is_low ? difference_q[j] : '0;
        lane_high[lane] |= is_high ? difference_q[j] : '0;
      end
    end
  end

  // WHITE DISTANCE
  logic [SITES-1:0][11:0] white_magnitude;

  always_comb begin
    for (int j = 0; j < SITES; j++) begin
      logic [15:0] centre;
      centre = centre_white_q[lane_q[j]];
      white_magnitude[j] = (site_white_q[j] >= centre) ? 12'((site_white_q[j] - centre) >> 4)
                                                       : 12'((centre - site_white_q[j]) >> 4);
    end
  end

  logic [SITES-1:0][11:0] white_magnitude_q;
  logic [1:0][16:0]       lane_low_q;
  logic [1:0][16:0]       lane_high_q;
  logic [1:0][15:0]       centre_white_late;
  logic [SITES-1:0][16:0] difference_late;
  logic [SITES-1:0]       sample_late;
  logic [SITES-1:0]       lane_late;
  logic [15:0]            white_sigma_late;
  logic [1:0][15:0]       lane_sigma_late;

  always_ff @(posedge stage_clock[2]) begin
    white_magnitude_q <= white_magnitude;
    lane_low_q <= lane_low;
    lane_high_q <= lane_high;
  end

  rmd_delay #(.WIDTH(32), .DEPTH(9)) u_centre_white (
    .stage_clock(stage_clock[10:2]),
    .data_in    (centre_white_q),
    .data_out   (centre_white_late)
  );


  rmd_delay #(.WIDTH(SITES), .DEPTH(2)) u_sample (
    .stage_clock(stage_clock[3:2]),
    .data_in    (sample_q),
    .data_out   (sample_late)
  );


  rmd_delay #(.WIDTH(16), .DEPTH(1)) u_white_sigma (
    .stage_clock(stage_clock[2]),
    .data_in    (white_sigma_q),
    .data_out   (white_sigma_late)
  );

  rmd_delay #(.WIDTH(32), .DEPTH(2)) u_lane_sigma (
    .stage_clock(stage_clock[3:2]),
    .data_in    (lane_sigma_q),
    .data_out   (lane_sigma_late)
  );

  // COLOR DISTANCE
  // With E = (low + high + 1) >> 1, the difference D - E equals (2D - low - high) >> 1.
  logic [SITES-1:0][16:0] difference_mid;
  logic [SITES-1:0][11:0] color_magnitude;
  logic [SITES-1:0]       lane_mid;

  rmd_delay #(.WIDTH(17 * SITES), .DEPTH(1)) u_difference_mid (
    .stage_clock(stage_clock[2]),
    .data_in    (difference_q),
    .data_out   (difference_mid)
  );

  rmd_delay #(.WIDTH(SITES), .DEPTH(1)) u_lane_mid (
    .stage_clock(stage_clock[2]),
    .data_in    (lane_q),
    .data_out   (lane_mid)
  );

  always_comb begin
    for (int j = 0; j < SITES; j++) begin
      logic signed [19:0] twice;
      logic        [18:0] magnitude;
      twice = 20'(signed'(difference_mid[j])) * 2 - 20'(signed'(lane_low_q[lane_mid[j]]))
            - 20'(signed'(lane_high_q[lane_mid[j]]));
      magnitude = (twice < 0) ? 19'((-(twice >>> 1)) >> 4) : 19'((twice >>> 1) >> 4);
      color_magnitude[j] = (magnitude > 19'd4095) ? 12'd4095 : magnitude[11:0];
    end
  end

  logic [SITES-1:0][11:0] color_magnitude_q;

  always_ff @(posedge stage_clock[3])
    color_magnitude_q <= color_magnitude;

  // RANGE WEIGHTS
  logic [SITES-1:0][7:0] similarity;
  logic [SITES-1:0][7:0] chroma;
  logic [SITES-1:0][7:0] similarity_q;
  logic [SITES-1:0][7:0] similarity_late;
  logic [SITES-1:0][7:0] chroma_q;
  logic [SITES-1:0]      lane_sigma_select;

  rmd_delay #(.WIDTH(SITES), .DEPTH(1)) u_lane_select (
    .stage_clock(stage_clock[3]),
    .data_in    (lane_mid),
    .data_out   (lane_sigma_select)
  );

  rmd_delay #(.WIDTH(SITES), .DEPTH(3)) u_lane (
    .stage_clock(stage_clock[6:4]),
    .data_in    (lane_sigma_select),
    .data_out   (lane_late)
  );

  rmd_delay #(.WIDTH(17 * SITES), .DEPTH(4)) u_difference (
    .stage_clock(stage_clock[6:3]),
    .data_in    (difference_mid),
    .data_out   (difference_late)
  );

  for (genvar j = 0; j < SITES; j++) begin : g_kernel
    rmd_range_kernel u_similarity (
      .clk      (stage_clock[3]),
      .magnitude(white_magnitude_q[j]),
      .sigma    (white_sigma_late),
      .shift    (guide_shift_late),
      .weight   (similarity[j])
    );

    rmd_range_kernel u_chroma (
      .clk      (stage_clock[4]),
      .magnitude(color_magnitude_q[j]),
      .sigma    (lane_sigma_late[lane_sigma_select[j]]),
      .shift    (chroma_shift_late),
      .weight   (chroma[j])
    );
  end

  always_ff @(posedge stage_clock[4]) begin
    for (int j = 0; j < SITES; j++)
      similarity_q[j] <= sample_late[j] ? similarity[j] : 8'd0;
  end

  always_ff @(posedge stage_clock[5]) begin
    similarity_late <= similarity_q;
    chroma_q <= chroma;
  end

  // SAMPLE WEIGHTS
  logic [SITES-1:0][7:0] weight_q;

  always_ff @(posedge stage_clock[6]) begin
    for (int j = 0; j < SITES; j++)
      weight_q[j] <= 8'((16'(similarity_late[j]) * 16'(chroma_q[j]) + 16'd128) >> 8);
  end

  // SUMS
  logic [SITES-1:0][24:0] product_q;
  logic [1:0][11:0]       weight_sum_q;
  logic [1:0][28:0]       acc_q;

  always_ff @(posedge stage_clock[7]) begin
    for (int j = 0; j < SITES; j++)
      product_q[j] <= 25'(signed'(difference_late[j])) * 25'(signed'({1'b0, weight_q[j]}));
    for (int lane = 0; lane < 2; lane++) begin
      logic [11:0] total;
      total = '0;
      for (int j = 0; j < SITES; j++)
        total += (lane_late[j] == lane[0]) ? 12'(weight_q[j]) : 12'd0;
      weight_sum_q[lane] <= total;
    end
  end

  logic [SITES-1:0] lane_last;

  rmd_delay #(.WIDTH(SITES), .DEPTH(1)) u_lane_last (
    .stage_clock(stage_clock[7]),
    .data_in    (lane_late),
    .data_out   (lane_last)
  );

  always_ff @(posedge stage_clock[8]) begin
    for (int lane = 0; lane < 2; lane++) begin
      logic [28:0] total;
      total = '0;
      for (int j = 0; j < SITES; j++)
        total += (lane_last[j] == lane[0]) ? 29'(signed'(product_q[j])) : 29'd0;
      acc_q[lane] <= total;
    end
  end

  // NORMALISE AND OUTPUT
  // With no sample the sums are zero, and the same path gives the centre white alone.
  logic [1:0][28:0] numerator;

  rmd_delay #(.WIDTH(58), .DEPTH(2)) u_numerator (
    .stage_clock(stage_clock[10:9]),
    .data_in    (acc_q),
    .data_out   (numerator)
  );

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    logic [15:0] reciprocal;
    logic [3:0]  exponent;

    rmd_reciprocal u_reciprocal (
      .stage_clock(stage_clock[10:8]),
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

    always_ff @(posedge stage_clock[11]) begin
      high_q <= 37'(signed'(numerator[lane])) * 37'(reciprocal[15:8]);
      low_q <= 29'((37'(signed'(numerator[lane])) * 37'(reciprocal[7:0])) >>> 8);
      offset_q <= (29'(centre_white_late[lane]) * 2 + 29'd17) << exponent;
      exponent_q <= exponent;
    end

    // PIXEL
    logic [37:0] total;
    logic [14:0] scaled;

    assign total = 38'(signed'(high_q)) + 38'(signed'(low_q)) + {2'd0, offset_q, 7'd0};
    assign scaled = 15'($signed(total) >>> (12 + int'(exponent_q)));

    always_ff @(posedge stage_clock[12]) begin
      if (scaled[14])
        out_pixels[12 * lane +: 12] <= 12'd0;
      else if (scaled[13:12] != 2'd0)
        out_pixels[12 * lane +: 12] <= 12'd4095;
      else
        out_pixels[12 * lane +: 12] <= scaled[11:0];
    end
  end

endmodule
