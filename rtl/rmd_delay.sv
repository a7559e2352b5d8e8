// Register chain that carries a bundle alongside the datapath, one gated clock a stage.
module rmd_delay #(
  parameter int WIDTH = 1,
  parameter int DEPTH = 1
) (
  input  logic [DEPTH-1:0] stage_clock,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  logic [DEPTH-1:0][WIDTH-1:0] data_q;

  for (genvar s = 0; s < DEPTH; s++) begin : g_stage
    if (s == 0) begin : g_first
      always_ff @(posedge stage_clock[0])
        data_q[0] <= data_in;
    end else begin : g_next
      always_ff @(posedge stage_clock[s])
        data_q[s] <= data_q[s-1];
    end
  end

  assign data_out = data_q[DEPTH-1];

endmodule
