// White denoise lane: range-weighted mean of each white sample and its six white neighbors.
module rmd_white_denoise
  import rmd_pkg::WHITE_LATENCY;
#(parameter int TAG_BITS = 16) (
  input  logic                clk,
  input  logic                reset,
  input  logic                window_advance,
  input  logic                flow,
  input  logic                scan_en,
  input  logic [2:0][23:0]    pair_data,
  input  logic [2:0]          pair_inside,
  input  logic                pair_slot,
  input  logic [23:0]         ahead_pair,
  input  logic                ahead_inside,
  input  logic                centre_valid,
  input  logic                centre_row1,
  input  logic                centre_odd,
  input  logic [15:0]         centre_sigma,
  input  logic [2:0]          centre_shift,
  input  logic [TAG_BITS-1:0] centre_tag,
  output logic                sigma_take,     // stage 1 takes the oldest NT0 word
  output logic                out_valid,
  output logic [31:0]         out_pair,
  output logic [TAG_BITS-1:0] out_tag
);

  localparam int STAGES = WHITE_LATENCY;
  localparam int NEIGHBORS = 6;

  // CLOCK GATES
  logic               beat_clock;
  logic [STAGES-1:0]  stage_clock;
  logic [STAGES-1:0]  valid_q;
  logic [STAGES-1:0]  stage_valid;
  logic               window_clock;

  // The centre and the window are taken together. The later stages step in back end cycles.
  assign stage_valid = {valid_q[STAGES-2:0], centre_valid};

  rmd_clock_gate u_beat_gate (
    .clk        (clk),
    .enable     (flow | reset),
    .test_enable(scan_en),
    .gated_clk  (beat_clock)
  );

  for (genvar s = 0; s < STAGES; s++) begin : g_stage_gate
    rmd_clock_gate u_gate (
      .clk        (clk),
      .enable     (((s == 0 ? window_advance : flow) & stage_valid[s]) | reset),
      .test_enable(scan_en),
      .gated_clk  (stage_clock[s])
    );
  end

  // VALID
  always_ff @(posedge beat_clock) begin
    if (reset)
      valid_q <= '0;
    else
      valid_q <= {stage_valid[STAGES-1:1], window_advance & stage_valid[0]};
  end

  assign out_valid = valid_q[STAGES-1];
  assign sigma_take = flow & valid_q[0];

  rmd_clock_gate u_window_gate (
    .clk        (clk),
    .enable     (window_advance),
    .test_enable(scan_en),
    .gated_clk  (window_clock)
  );

  // WINDOW
  // Positions 0 to 2 hold pairs p - 2 to p, p being the live row's newest pair. The ahead register
  // holds the centre row's pair p + 1.
  logic [2:0][2:0][23:0] window_q;
  logic [2:0][2:0]       window_inside_q;
  logic [2:0]            window_slot_q;
  logic [23:0]           ahead_q;
  logic                  ahead_inside_q;

  always_ff @(posedge window_clock) begin
    for (int row = 0; row < 3; row++) begin
      window_q[row] <= {pair_data[row], window_q[row][2:1]};
      window_inside_q[row] <= {pair_inside[row], window_inside_q[row][2:1]};
    end
    window_slot_q <= {pair_slot, window_slot_q[2:1]};
    ahead_q <= ahead_pair;
    ahead_inside_q <= ahead_inside;
  end

  // CENTRE
  logic        centre_row1_q;
  logic        centre_odd_q;
  logic [15:0] sigma;
  logic [2:0]  shift;

  always_ff @(posedge stage_clock[0]) begin
    centre_row1_q <= centre_row1;
    centre_odd_q <= centre_odd;
  end

  rmd_delay #(.WIDTH(TAG_BITS), .DEPTH(STAGES)) u_tag (
    .stage_clock(stage_clock),
    .data_in    (centre_tag),
    .data_out   (out_tag)
  );

  rmd_delay #(.WIDTH(16), .DEPTH(1)) u_sigma (
    .stage_clock(stage_clock[1]),
    .data_in    (centre_sigma),
    .data_out   (sigma)
  );

  rmd_delay #(.WIDTH(3), .DEPTH(3)) u_shift (
    .stage_clock(stage_clock[2:0]),
    .data_in    (centre_shift),
    .data_out   (shift)
  );

  // NEIGHBOR SELECTION
  // A white in an odd column is the odd site of pair p - 1, and one in an even column the even site
  // of pair p, whose neighbor two columns to the right is in the ahead register. The white therefore
  // needs no live pair after p. Neighbors 0 and 1 are two columns away in the centre row, 2 and 3 are
  // in the other raw row and 4 and 5 in the live row, each one column to the left and right.
  function automatic logic [11:0] site(input logic [23:0] pair, input logic odd);
    return odd ? pair[23:12] : pair[11:0];
  endfunction

  function automatic logic present(input logic [2:0] flags, input logic [2:0] slot, input logic [1:0] position,
                                   input logic [1:0] centre);
    return flags[position] & (slot[position] == slot[centre]);
  endfunction

  logic [1:0]                  centre_row;
  logic [1:0]                  other_row;
  logic                        odd;
  logic [1:0]                  centre;
  logic [11:0]                 centre_value;
  logic [11:0]                 centre_color;
  logic [NEIGHBORS-1:0][11:0]  neighbor;
  logic [NEIGHBORS-1:0]        neighbor_inside;
  logic [NEIGHBORS-1:0][11:0]  magnitude;

  assign centre_row = {1'b0, centre_row1_q};
  assign other_row = {1'b0, !centre_row1_q};
  assign odd = centre_odd_q;
  assign centre = odd ? 2'd1 : 2'd2;
  assign centre_value = site(window_q[centre_row][centre], odd);
  assign centre_color = site(window_q[centre_row][centre], !odd);

  always_comb begin
    neighbor[0] = site(window_q[centre_row][centre - 2'd1], odd);
    neighbor[1] = odd ? site(window_q[centre_row][2], 1'b1) : site(ahead_q, 1'b0);
    neighbor_inside[0] = present(window_inside_q[centre_row], window_slot_q, centre - 2'd1, centre);
    neighbor_inside[1] = odd ? present(window_inside_q[centre_row], window_slot_q, 2'd2, centre) : ahead_inside_q;
    for (int i = 0; i < 2; i++) begin
      logic [1:0] row;
      row = (i == 0) ? other_row : 2'd2;
      neighbor[2 + 2 * i] = site(window_q[row][1], !odd);
      neighbor[3 + 2 * i] = site(window_q[row][2], !odd);
      neighbor_inside[2 + 2 * i] = present(window_inside_q[row], window_slot_q, 2'd1, centre);
      neighbor_inside[3 + 2 * i] = present(window_inside_q[row], window_slot_q, 2'd2, centre);
    end
    for (int i = 0; i < NEIGHBORS; i++)
      magnitude[i] = (neighbor[i] >= centre_value) ? neighbor[i] - centre_value : centre_value - neighbor[i];
  end

  // DIFFERENCE STAGE
  logic [NEIGHBORS-1:0][11:0] magnitude_q;
  logic [11:0]                centre_late;
  logic [NEIGHBORS-1:0][11:0] neighbor_late;
  logic [NEIGHBORS-1:0]       neighbor_inside_late;
  logic [11:0]                color;
  logic                       white_odd;

  always_ff @(posedge stage_clock[1])
    magnitude_q <= magnitude;

  rmd_delay #(.WIDTH(12 * NEIGHBORS), .DEPTH(3)) u_neighbors (
    .stage_clock(stage_clock[3:1]),
    .data_in    (neighbor),
    .data_out   (neighbor_late)
  );

  rmd_delay #(.WIDTH(12), .DEPTH(5)) u_centre (
    .stage_clock(stage_clock[5:1]),
    .data_in    (centre_value),
    .data_out   (centre_late)
  );

  rmd_delay #(.WIDTH(NEIGHBORS), .DEPTH(2)) u_inside (
    .stage_clock(stage_clock[2:1]),
    .data_in    (neighbor_inside),
    .data_out   (neighbor_inside_late)
  );

  rmd_delay #(.WIDTH(13), .DEPTH(STAGES - 2)) u_color (
    .stage_clock(stage_clock[STAGES-2:1]),
    .data_in    ({odd, centre_color}),
    .data_out   ({white_odd, color})
  );

  // RANGE WEIGHTS
  logic [NEIGHBORS-1:0][7:0] kernel_weight;
  logic [NEIGHBORS-1:0][7:0] weight_q;

  for (genvar i = 0; i < NEIGHBORS; i++) begin : g_kernel
    rmd_range_kernel u_kernel (
      .clk      (stage_clock[2]),
      .magnitude(magnitude_q[i]),
      .sigma    (sigma),
      .shift    (shift),
      .weight   (kernel_weight[i])
    );
  end

  always_ff @(posedge stage_clock[3]) begin
    for (int i = 0; i < NEIGHBORS; i++)
      weight_q[i] <= neighbor_inside_late[i] ? kernel_weight[i] : 8'd0;
  end

  // PRODUCTS
  // The centre's own weight of 255 keeps the weight sum within 255 to 1785, so its exponent is 7 to 10.
  logic [NEIGHBORS-1:0][19:0] product_q;
  logic [10:0]                weight_total_q;

  always_ff @(posedge stage_clock[4]) begin
    weight_total_q <= 11'd255 + 11'(weight_q[0]) + 11'(weight_q[1]) + 11'(weight_q[2]) + 11'(weight_q[3])
                    + 11'(weight_q[4]) + 11'(weight_q[5]);
    for (int i = 0; i < NEIGHBORS; i++)
      product_q[i] <= 20'(weight_q[i]) * 20'(neighbor_late[i]);
  end

  // SUMS
  typedef struct packed {
    logic [2:0][20:0] weighted;      // two neighbors each
  } sums_t;

  sums_t acc_q;

  always_ff @(posedge stage_clock[5]) begin
    for (int i = 0; i < 3; i++)
      acc_q.weighted[i] <= 21'(product_q[2 * i]) + 21'(product_q[2 * i + 1]);
  end

  // RECIPROCAL
  logic [15:0] reciprocal;
  logic [1:0]  exponent;

  rmd_reciprocal #(
    .SUM_BITS    (11),
    .MIN_EXPONENT(7)
  ) u_reciprocal (
    .stage_clock(stage_clock[7:5]),
    .sum        (weight_total_q),
    .reciprocal (reciprocal),
    .exponent   (exponent)
  );

  // NUMERATOR
  logic [22:0] numerator_next;
  logic [22:0] numerator;

  assign numerator_next = 23'(centre_late) * 23'd255 + 23'(acc_q.weighted[0]) + 23'(acc_q.weighted[1])
                        + 23'(acc_q.weighted[2]);

  rmd_delay #(.WIDTH(23), .DEPTH(2)) u_numerator (
    .stage_clock(stage_clock[7:6]),
    .data_in    (numerator_next),
    .data_out   (numerator)
  );

  // QUOTIENT PRODUCT
  // The reciprocal is split at bit 7, and the low product is kept from bit 7 up, which cannot lose a carry.
  logic [31:0] quotient_high_q;
  logic [22:0] quotient_low_q;
  logic [1:0]  exponent_q;

  always_ff @(posedge stage_clock[8]) begin
    quotient_high_q <= 32'(numerator) * 32'(reciprocal[15:7]);
    quotient_low_q <= 23'((30'(numerator) * 30'(reciprocal[6:0])) >> 7);
    exponent_q <= exponent;
  end

  // QUOTIENT
  // The reciprocal never exceeds the true one, so the result stays within 65520 and needs no clamp.
  logic [32:0] quotient_sum;
  logic [15:0] filtered;

  assign quotient_sum = 33'(quotient_high_q) + 33'(quotient_low_q) + (33'd1 << (11 + int'(exponent_q)));
  assign filtered = 16'(quotient_sum >> (12 + int'(exponent_q)));

  always_ff @(posedge stage_clock[9]) begin
    if (white_odd)
      out_pair <= {filtered, 4'd0, color};
    else
      out_pair <= {4'd0, color, filtered};
  end

endmodule
