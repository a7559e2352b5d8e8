// Two-flop synchroniser that turns rst_n into a synchronous active-high reset.
module rmd_reset_sync (
  input  logic clk,
  input  logic rst_n,         // asynchronous
  output logic reset          // synchronous, active high
);

  logic first_q;
  logic second_q;

  always_ff @(posedge clk) begin
    first_q <= ~rst_n;
    second_q <= first_q;
  end

  assign reset = second_q;

endmodule
