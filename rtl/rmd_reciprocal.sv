// Reciprocal of a weight sum from the seed table and one Newton step.
module rmd_reciprocal #(
  parameter int SUM_BITS = 12,
  parameter int MIN_EXPONENT = 0      // sums below 2^MIN_EXPONENT never occur
) (
  input  logic [2:0]                                     stage_clock,  // table, Newton product, Newton difference
  input  logic [SUM_BITS-1:0]                            sum,
  output logic [15:0]                                    reciprocal,
  output logic [$clog2(SUM_BITS - MIN_EXPONENT)-1:0]     exponent      // floor(log2 sum) - MIN_EXPONENT
);

  import rmd_pkg::reciprocal_seed;

  localparam int EXPONENT_BITS = $clog2(SUM_BITS - MIN_EXPONENT);
  localparam int LOW = 12 - SUM_BITS;     // bits of the normalised sum that are always zero

  // SEED SQUARES
  // The Newton step is taken as R0 * 2^24 - Sn * R0^2, so that it holds one multiply and not two in series.
  function automatic logic [63:0][23:0] seed_squares();
    for (int i = 0; i < 64; i++)
      seed_squares[i] = 24'(reciprocal_seed(6'(i))) * 24'(reciprocal_seed(6'(i)));
  endfunction

  localparam logic [63:0][23:0] SEED_SQUARE = seed_squares();

  // NORMALISE
  logic [EXPONENT_BITS-1:0] exponent_next;
  logic [10:LOW]            normalised;

  always_comb begin
    exponent_next = '0;
    for (int b = MIN_EXPONENT + 1; b < SUM_BITS; b++)
      if (sum[b])
        exponent_next = EXPONENT_BITS'(b - MIN_EXPONENT);
  end

  assign normalised = (11 - LOW)'(((SUM_BITS+11)'(sum) << (11 - MIN_EXPONENT - int'(exponent_next))) >> LOW);

  // TABLE STAGE
  // The leading one of the normalised sum and of the seed is always set, bit 1 of a square is always
  // clear and bit 0 of a square equals bit 0 of its seed, so none of these is stored.
  logic [10:LOW]                 normalised_q;
  logic [10:0]                   seed_q;
  logic [23:2]                   square_q;
  logic [2:0][EXPONENT_BITS-1:0] exponent_q;
  logic [23:0]                   square;

  always_ff @(posedge stage_clock[0]) begin
    normalised_q <= normalised;
    seed_q <= 11'(reciprocal_seed(normalised[10:5]));
    square_q <= SEED_SQUARE[normalised[10:5]][23:2];
    exponent_q[0] <= exponent_next;
  end

  assign square = {square_q, 1'b0, seed_q[0]};

  // NEWTON PRODUCT
  // The product of the square and the normalised sum, without its zero bits, is split at bit 12.
  // Only bits 12 and up of the low half are kept, with a flag for the rest, which can only borrow.
  logic [SUM_BITS+11:0] high_q;
  logic [SUM_BITS-1:0]  low_q;
  logic                 low_nonzero_q;
  logic [10:0]          newton_seed_q;
  logic [SUM_BITS+11:0] low_product;

  assign low_product = (SUM_BITS+12)'({1'b1, normalised_q}) * (SUM_BITS+12)'(square[11:0]);

  always_ff @(posedge stage_clock[1]) begin
    high_q <= (SUM_BITS+12)'({1'b1, normalised_q}) * (SUM_BITS+12)'(square[23:12]);
    low_q <= low_product[SUM_BITS+11:12];
    low_nonzero_q <= low_product[11:0] != '0;
    newton_seed_q <= seed_q;
    exponent_q[1] <= exponent_q[0];
  end

  // NEWTON DIFFERENCE
  // R1 lies in 32775 to 65532, so its top bit is always set and is not stored.
  logic [14:0] reciprocal_q;

  always_ff @(posedge stage_clock[2]) begin
    reciprocal_q <= 15'(({1'b1, newton_seed_q, (12 - LOW)'(0)} - high_q - (SUM_BITS+12)'(low_q)
                         - (SUM_BITS+12)'(low_nonzero_q)) >> (7 - LOW));
    exponent_q[2] <= exponent_q[1];
  end

  assign reciprocal = {1'b1, reciprocal_q};
  assign exponent = exponent_q[2];

endmodule
