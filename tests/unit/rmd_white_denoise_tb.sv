// Unit testbench of the white denoise lane against vectors from the reference model.
`timescale 1ns/1ps
module rmd_white_denoise_tb;

  import rmd_pkg::WHITE_LATENCY;

  localparam int MAX_BEATS = 16384;
  localparam int TAG_BITS = 16;

  // DUT
  logic                clk = 1'b0;
  logic                reset;
  logic                advance;
  logic                scan_en = 1'b0;
  logic [2:0][23:0]    pair_data;
  logic [2:0]          pair_inside;
  logic                pair_slot;
  logic                centre_valid;
  logic                centre_row1;
  logic                centre_odd;
  logic [15:0]         centre_sigma;
  logic [2:0]          centre_shift;
  logic [TAG_BITS-1:0] centre_tag;
  logic                out_valid;
  logic [31:0]         out_pair;
  logic [TAG_BITS-1:0] out_tag;

  rmd_white_denoise #(.TAG_BITS(TAG_BITS)) dut (.*);

  always #1 clk = !clk;

  // VECTORS
  logic [127:0] beats [MAX_BEATS + 1];
  logic [79:0]  expected [MAX_BEATS + 1];
  int           beat_count;
  int           expected_count;

  task automatic apply(input logic [127:0] word);
    pair_data = word[71:0];
    pair_inside = word[74:72];
    pair_slot = word[75];
    centre_valid = word[76];
    centre_row1 = word[77];
    centre_odd = word[78];
    centre_sigma = word[94:79];
    centre_shift = word[97:95];
    centre_tag = word[113:98];
  endtask

  function automatic logic [127:0] noise();
    return {$urandom(), $urandom(), $urandom(), $urandom()};
  endfunction

  // CHECKER
  int  edges = 0;               // beats taken outside reset
  int  next_expected = 1;
  int  drop_below = 0;          // centres presented before this beat are lost to a reset
  int  checked = 0;
  int  errors = 0;
  int  stall_cycles = 0;
  logic [31:0]         held_pair;
  logic [TAG_BITS-1:0] held_tag;
  logic                held_valid;

  always @(posedge clk) begin
    logic was_advance;
    logic was_reset;
    was_advance = advance;
    was_reset = reset;
    held_pair = out_pair;
    held_tag = out_tag;
    held_valid = out_valid;
    #0.5;
    if (was_reset) begin
      if (out_valid !== 1'b0) begin
        $display("BENCH FAIL out_valid %b during reset", out_valid);
        errors++;
      end
    end else if (!was_advance) begin
      stall_cycles++;
      if (out_valid !== held_valid || (held_valid && (out_pair !== held_pair || out_tag !== held_tag))) begin
        $display("BENCH FAIL outputs changed in a stall cycle");
        errors++;
      end
    end else begin
      int beat;
      beat = edges - WHITE_LATENCY + 1;
      edges++;
      if (out_valid === 1'b1) begin
        while (next_expected <= expected_count && int'(expected[next_expected][79:48]) < beat) begin
          if (int'(expected[next_expected][79:48]) >= drop_below) begin
            $display("BENCH FAIL centre of beat %0d gave no output", expected[next_expected][79:48]);
            errors++;
          end
          next_expected++;
        end
        if (beat < drop_below) begin
          if (next_expected <= expected_count && int'(expected[next_expected][79:48]) == beat)
            next_expected++;
        end else if (next_expected > expected_count || int'(expected[next_expected][79:48]) != beat) begin
          $display("BENCH FAIL output for beat %0d, which had no valid centre", beat);
          errors++;
        end else begin
          if (out_pair !== expected[next_expected][31:0] || out_tag !== expected[next_expected][47:32]) begin
            if (errors < 20)
              $display("BENCH FAIL beat %0d: pair %h tag %h, expected pair %h tag %h", beat, out_pair, out_tag,
                       expected[next_expected][31:0], expected[next_expected][47:32]);
            errors++;
          end
          checked++;
          next_expected++;
        end
      end else if (out_valid !== 1'b0) begin
        $display("BENCH FAIL out_valid is %b", out_valid);
        errors++;
      end
    end
  end

  // STIMULUS
  initial begin
    string cases;
    int    seed;
    int    reset_beat;
    int    stall;
    int    n;
    if (!$value$plusargs("cases=%s", cases))
      cases = "tests/cases/unit_white";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    $readmemh({cases, "/beats.hex"}, beats);
    $readmemh({cases, "/expected.hex"}, expected);
    beat_count = int'(beats[0]);
    expected_count = int'(expected[0]);
    if (beat_count < 100 || beat_count > MAX_BEATS || expected_count < 1) begin
      $display("BENCH FAIL vectors in %s unreadable", cases);
      $finish;
    end
    reset_beat = beat_count / 2 + int'($urandom_range(0, 99));

    reset = 1'b1;
    advance = 1'b0;
    apply(noise());
    repeat (3) @(negedge clk);
    reset = 1'b0;

    n = 0;
    stall = 0;
    while (n < beat_count) begin
      @(negedge clk);
      if (n == reset_beat && drop_below == 0) begin
        reset = 1'b1;
        drop_below = n + 2;             // the window refills over two beats
        repeat (int'($urandom_range(1, 4))) begin
          advance = 1'($urandom_range(0, 1));
          apply(noise());
          @(negedge clk);
        end
        reset = 1'b0;
      end
      if (stall > 0) begin
        advance = 1'b0;
        apply(noise());
        stall--;
      end else begin
        advance = 1'b1;
        n++;
        apply(beats[n]);
        case ($urandom_range(0, 9))
          0, 1: stall = 1;
          2: stall = int'($urandom_range(2, 20));
          default: stall = 0;
        endcase
      end
    end

    // drain with empty beats
    repeat (WHITE_LATENCY + 2) begin
      @(negedge clk);
      advance = 1'b1;
      apply(noise() & ~(128'd1 << 76));
    end
    @(negedge clk);
    advance = 1'b0;
    @(negedge clk);

    while (next_expected <= expected_count) begin
      if (int'(expected[next_expected][79:48]) >= drop_below) begin
        $display("BENCH FAIL centre of beat %0d gave no output", expected[next_expected][79:48]);
        errors++;
      end
      next_expected++;
    end
    $display("white lane: %0d beats, %0d outputs checked, %0d stall cycles, reset before beat %0d",
             beat_count, checked, stall_cycles, reset_beat);
    if (errors == 0 && checked > expected_count / 2)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

  // WATCHDOG
  initial begin
    #2000000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
