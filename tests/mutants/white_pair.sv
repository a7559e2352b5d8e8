module white_pair
  import rmd_pkg::*;
(
  input logic                      clk,
  input logic                      reset,
  input logic                      window_advance,
  input logic                      flow,
  input logic [2:0][23:0]          pair_data,
  input logic [2:0]                pair_inside,
  input logic                      pair_slot,
  input logic [23:0]               ahead_pair,
  input logic                      ahead_inside,
  input logic                      centre_valid,
  input logic                      centre_row1,
  input logic                      centre_odd,
  input logic [15:0]               centre_sigma,
  input logic [2:0]                centre_shift,
  input logic [WHITE_TAG_BITS-1:0] centre_tag
);

  logic                      gold_take;
  logic                      gold_valid;
  logic [31:0]               gold_pair;
  logic [WHITE_TAG_BITS-1:0] gold_tag;
  logic                      gate_take;
  logic                      gate_valid;
  logic [31:0]               gate_pair;
  logic [WHITE_TAG_BITS-1:0] gate_tag;

  rmd_white_denoise #(.TAG_BITS(WHITE_TAG_BITS)) gold (
    .clk, .reset, .window_advance, .flow, .scan_en(1'b0), .pair_data, .pair_inside, .pair_slot, .ahead_pair,
    .ahead_inside, .centre_valid, .centre_row1, .centre_odd, .centre_sigma, .sigma_take(gold_take),
    .centre_shift, .centre_tag, .out_valid(gold_valid), .out_pair(gold_pair), .out_tag(gold_tag)
  );

  rmd_white_denoise_mutant #(.TAG_BITS(WHITE_TAG_BITS)) gate (
    .clk, .reset, .window_advance, .flow, .scan_en(1'b0), .pair_data, .pair_inside, .pair_slot, .ahead_pair,
    .ahead_inside, .centre_valid, .centre_row1, .centre_odd, .centre_sigma, .sigma_take(gate_take),
    .centre_shift, .centre_tag, .out_valid(gate_valid), .out_pair(gate_pair), .out_tag(gate_tag)
  );

  // WINDOW STEPS SINCE THE START
  logic [1:0] window_steps_q = '0;

  always_ff @(posedge clk)
    if (window_advance && window_steps_q != 2'd2)
      window_steps_q <= window_steps_q + 2'd1;

  // INPUTS
  // What white_window proves of the block's own front end.
  always_comb
    if (gold.valid_q[0]) begin
      assume (window_steps_q == 2'd2);
      for (int row = 0; row < 3; row++)
        for (int position = 0; position < 3; position++)
          if (gold.window_inside_q[row][position])
            assume (gold.window_slot_q[position] == gold.window_slot_q[gold.centre]);
    end

  // The stuck bit has reached the whole window after two steps.
  always_comb begin
    assert (window_steps_q != 2'd3);
    if (window_steps_q != 2'd0)
      assert (gate.window_slot_q[1]);
    if (window_steps_q == 2'd2)
      assert (gate.window_slot_q[0]);
  end

  // STAGES AFTER THE NEIGHBOR FLAGS
  // A reset loads every stage, so a stage agrees only while it holds a valid centre.
  always_comb begin
    if (gold.valid_q[1])
      assert (gold.u_inside.data_q[0] == gate.u_inside.data_q[0]);
    if (gold.valid_q[2])
      assert (gold.u_inside.data_q[1] == gate.u_inside.data_q[1]);
    if (gold.valid_q[3])
      assert (gold.weight_q == gate.weight_q);
    if (gold.valid_q[4]) begin
      assert (gold.weight_total_q == gate.weight_total_q);
      assert (gold.product_q == gate.product_q);
    end
    if (gold.valid_q[5]) begin
      assert (gold.acc_q == gate.acc_q);
      assert (gold.u_reciprocal.normalised_q == gate.u_reciprocal.normalised_q);
      assert (gold.u_reciprocal.seed_q == gate.u_reciprocal.seed_q);
      assert (gold.u_reciprocal.square_q == gate.u_reciprocal.square_q);
      assert (gold.u_reciprocal.exponent_q[0] == gate.u_reciprocal.exponent_q[0]);
    end
    if (gold.valid_q[6]) begin
      assert (gold.u_reciprocal.high_q == gate.u_reciprocal.high_q);
      assert (gold.u_reciprocal.low_q == gate.u_reciprocal.low_q);
      assert (gold.u_reciprocal.low_nonzero_q == gate.u_reciprocal.low_nonzero_q);
      assert (gold.u_reciprocal.newton_seed_q == gate.u_reciprocal.newton_seed_q);
      assert (gold.u_reciprocal.exponent_q[1] == gate.u_reciprocal.exponent_q[1]);
      assert (gold.u_numerator.data_q[0] == gate.u_numerator.data_q[0]);
    end
    if (gold.valid_q[7]) begin
      assert (gold.u_reciprocal.reciprocal_q == gate.u_reciprocal.reciprocal_q);
      assert (gold.u_reciprocal.exponent_q[2] == gate.u_reciprocal.exponent_q[2]);
      assert (gold.u_numerator.data_q[1] == gate.u_numerator.data_q[1]);
    end
    if (gold.valid_q[8]) begin
      assert (gold.quotient_high_q == gate.quotient_high_q);
      assert (gold.quotient_low_q == gate.quotient_low_q);
      assert (gold.exponent_q == gate.exponent_q);
    end
  end

  // CLAIM
  // The lane's output is taken only while it is valid.
  always_comb begin
    assert (gold_take == gate_take);
    assert (gold_valid == gate_valid);
    assert (gold_tag == gate_tag);
    if (gold_valid)
      assert (gold_pair == gate_pair);
  end

endmodule
