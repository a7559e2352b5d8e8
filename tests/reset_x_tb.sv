// Holds the block in reset from power-up, releases it with both streams idle and prints the control outputs.
`timescale 1ns/1ps
module reset_x_tb;

  localparam int RESET_EDGES = 10;
  localparam int STALLED_EDGES = 40;   // out_ready low, so a flop without its reset keeps its X
  localparam int READY_EDGES = 24;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        out_ready = 1'b0;
  logic [31:0] in_data = 'x;          // unknown while in_valid is low
  logic        in_ready;
  logic        out_valid;
  logic [31:0] out_data;
  logic [11:0] scan_out;

  hoodoo_rmd dut (
    .clk      (clk),
    .rst_n    (rst_n),
    .in_valid (1'b0),
    .in_ready (in_ready),
    .in_data  (in_data),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_data (out_data),
    .scan_en  (1'b0),
    .scan_in  (12'd0),
    .scan_out (scan_out)
  );

  // 1.125 GHz
  always #0.4445 clk = ~clk;

  // Edges are counted from the first one that sees rst_n low.
  initial begin
    for (int edge_count = 1; edge_count <= RESET_EDGES + STALLED_EDGES + READY_EDGES; edge_count++) begin
      @(posedge clk);
      @(negedge clk);
      $display("RESETX %0d %b %b %b %b", edge_count, rst_n, out_ready, in_ready, out_valid);
      if (edge_count == RESET_EDGES)
        rst_n = 1'b1;
      if (edge_count == RESET_EDGES + STALLED_EDGES)
        out_ready = 1'b1;
    end
    $display("RESETX DONE");
    $finish;
  end

endmodule
