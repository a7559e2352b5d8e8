// Shifts a random pattern through every scan chain in the shift mode and prints both ends each cycle.
`timescale 1ns/1ps
module scan_shift_tb;

  logic        clk = 1'b0;
  logic [11:0] scan_in = '0;
  logic [11:0] scan_out;
  logic        in_ready;
  logic        out_valid;
  logic [31:0] out_data;
  int          cycles;

  hoodoo_rmd dut (
    .clk      (clk),
    .rst_n    (1'b1),
    .in_valid (1'b0),
    .in_ready (in_ready),
    .in_data  (32'd0),
    .out_valid(out_valid),
    .out_ready(1'b0),
    .out_data (out_data),
    .scan_en  (1'b1),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // 200 MHz shift clock
  always #2.5 clk = ~clk;

  // Each line holds the scan_in taken at one rising edge and the scan_out that follows it.
  initial begin
    if (!$value$plusargs("cycles=%d", cycles))
      cycles = 64;
    for (int cycle = 1; cycle <= cycles; cycle++) begin
      @(negedge clk);
      $display("SHIFT %0d %b %b", cycle, scan_in, scan_out);
      scan_in = 12'($urandom);
    end
    $display("SHIFT DONE");
    $finish;
  end

endmodule
