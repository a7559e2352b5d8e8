module signature_queue
  import rmd_pkg::*;
(
  input logic        clk,
  input logic        rst_n,
  input logic        in_valid,
  input logic [31:0] in_data,
  input logic        out_ready
);

  hoodoo_rmd u_block (
    .clk, .rst_n, .in_valid, .in_ready(), .in_data, .out_valid(), .out_ready, .out_data(),
    .scan_en(1'b0), .scan_in('0), .scan_out()
  );

  // START
  // The block starts in any state, in which the reset has reached the logic, and rst_n stays low
  // for two more cycles, so that the logic sees four cycles of reset.
  logic [2:0] start_q = '0;

  always_ff @(posedge clk)
    if (start_q != 3'd4)
      start_q <= start_q + 3'd1;

  always_comb begin
    assert (start_q <= 3'd4);
    if (start_q == 3'd0)
      assume (u_block.u_reset_sync.first_q && u_block.u_reset_sync.second_q && u_block.reset_q);
    if (start_q < 3'd2)
      assume (!rst_n);
  end

  // CLAIM
  // LOWER_BOUND asks for one stripe fewer, which the block is known to exceed.
`ifdef LOWER_BOUND
  localparam int BOUND = (HALF_RATE ? 6 : 8) - 1;
`else
  localparam int BOUND = HALF_RATE ? 6 : 8;
`endif

  always_comb
    if (start_q != 3'd0)
      assert (u_block.u_decoder.outstanding_q <= 4'(BOUND));

`ifdef REACH
  // One-row stripes of width 1, without a stall or a later reset, which reach the bound soonest.
  always_comb begin
    if (start_q == 3'd4)
      assume (rst_n);
    assume (out_ready && in_valid);
    assume (in_data[31:29] == 3'd0);
    if (in_data[28])
      assume (in_data[19:0] == 20'h00101);
  end

  always_comb
    cover (start_q == 3'd4 && u_block.u_decoder.outstanding_q == 4'(BOUND));
`endif

endmodule
