// Unit testbench of the reciprocal, every sum through both configurations, with stalls.
`timescale 1ns/1ps
module rmd_reciprocal_tb;

  localparam int DEPTH = 3;

  logic        clk = 1'b0;
  logic        advance;
  logic        gated_clock;
  logic [11:0] sum;
  logic [15:0] reciprocal;
  logic [3:0]  exponent;
  logic [15:0] white_reciprocal;
  logic [1:0]  white_exponent;

  always #1 clk = !clk;

  rmd_clock_gate u_gate (
    .clk        (clk),
    .enable     (advance),
    .test_enable(1'b0),
    .gated_clk  (gated_clock)
  );

  // guided configuration, every sum
  rmd_reciprocal dut (
    .stage_clock({DEPTH{gated_clock}}),
    .sum        (sum),
    .reciprocal (reciprocal),
    .exponent   (exponent)
  );

  // white configuration, sums 255 to 1785 only
  rmd_reciprocal #(.SUM_BITS(11), .MIN_EXPONENT(7)) dut_white (
    .stage_clock({DEPTH{gated_clock}}),
    .sum        (sum[10:0]),
    .reciprocal (white_reciprocal),
    .exponent   (white_exponent)
  );

  logic [31:0] words [4096];
  int          count;
  int          errors = 0;
  int          checked = 0;
  int          white_checked = 0;
  int          pipe [DEPTH];

  initial begin
    int seed;
    int applied;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    $readmemh("tests/cases/unit_reciprocal/sums.hex", words);
    count = int'(words[0]);
    if (count != 4095) begin
      $display("BENCH FAIL vectors unreadable");
      $finish;
    end
    for (int i = 0; i < DEPTH; i++)
      pipe[i] = 0;
    advance = 1'b0;
    sum = '0;
    applied = 0;
    while (applied < count + DEPTH) begin
      @(negedge clk);
      if ($urandom_range(0, 3) == 0) begin
        advance = 1'b0;
        sum = 12'($urandom());
      end else begin
        advance = 1'b1;
        applied++;
        sum = (applied <= count) ? words[applied][11:0] : 12'd0;
        @(posedge clk);
        for (int i = DEPTH - 1; i > 0; i--)
          pipe[i] = pipe[i-1];
        pipe[0] = (applied <= count) ? applied : 0;
        #0.5;
        if (pipe[DEPTH-1] != 0) begin
          logic [31:0] word;
          word = words[pipe[DEPTH-1]];
          if (reciprocal !== word[27:12] || exponent !== word[31:28]) begin
            $display("BENCH FAIL sum %0d: R1 %0d k %0d, expected R1 %0d k %0d", word[11:0], reciprocal, exponent,
                     word[27:12], word[31:28]);
            errors++;
          end
          checked++;
          if (word[11:0] >= 255 && word[11:0] <= 1785) begin
            if (white_reciprocal !== word[27:12] || 4'(white_exponent) + 4'd7 !== word[31:28]) begin
              $display("BENCH FAIL white sum %0d: R1 %0d k %0d", word[11:0], white_reciprocal, white_exponent + 7);
              errors++;
            end
            white_checked++;
          end
        end
      end
    end
    $display("reciprocal: %0d sums checked, %0d in the white configuration", checked, white_checked);
    if (errors == 0 && checked == count && white_checked == 1531)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
