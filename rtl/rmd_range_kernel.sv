// Range weight of a magnitude against an inverse sigma, over two stages.
module rmd_range_kernel (
  input  logic        clk,          // gated clock of the product stage
  input  logic [11:0] magnitude,
  input  logic [15:0] sigma,
  input  logic [2:0]  shift,        // aligned with the product registers
  output logic [7:0]  weight
);

  import rmd_pkg::kernel;

  // PRODUCT HALVES
  // The magnitude is split at bit 6. The low product is kept from bit 6 up only, because the high
  // product has no bits below 6 to carry into. A high product of 2^16 or more puts the whole at
  // 2^22 or more, which is past the last index for every shift, so only a flag is kept of it.
  logic [21:0] high_product;
  logic [15:0] high_q;
  logic        high_over_q;
  logic [15:0] low_q;

  assign high_product = 22'(magnitude[11:6]) * 22'(sigma);

  always_ff @(posedge clk) begin
    high_q <= high_product[15:0];
    high_over_q <= high_product[21:16] != '0;
    low_q <= 16'((22'(magnitude[5:0]) * 22'(sigma)) >> 6);
  end

  // INDEX AND TABLE
  logic [12:0] scaled;
  logic [12:0] index;

  assign scaled = 13'((17'(high_q) + 17'(low_q)) >> 4);
  assign index = scaled >> shift;
  assign weight = (high_over_q || index[12:5] != '0) ? 8'd0 : kernel(index[4:0]);

endmodule
