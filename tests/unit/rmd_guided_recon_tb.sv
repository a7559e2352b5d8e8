// Unit testbench of the guided reconstruction against vectors from the reference model.
`timescale 1ns/1ps
module rmd_guided_recon_tb;

  import rmd_pkg::GUIDED_LATENCY;

  localparam int MAX_BEATS = 16384;
  localparam int TAG_BITS = 16;

  // DUT
  logic                clk = 1'b0;
  logic                reset;
  logic                advance;
  logic                scan_en = 1'b0;
  logic [4:0][31:0]    pair_data;
  logic [4:0]          pair_inside;
  logic                pair_slot;
  logic                centre_valid;
  logic [1:0]          centre_row;
  logic [4:0][1:0]     row_phase;
  logic [1:0]          column_phase;
  logic [1:0]          color_even;
  logic [1:0]          color_odd;
  logic [63:0]         centre_sigma;
  logic [2:0]          guide_shift;
  logic [2:0]          chroma_shift;
  logic [TAG_BITS-1:0] centre_tag;
  logic                out_valid;
  logic [23:0]         out_pixels;
  logic [TAG_BITS-1:0] out_tag;

  rmd_guided_recon #(.TAG_BITS(TAG_BITS)) dut (.*);

  always #1 clk = !clk;

  // VECTORS
  logic [287:0] beats [MAX_BEATS + 1];
  logic [71:0]  expected [MAX_BEATS + 1];
  int           beat_count;
  int           expected_count;

  task automatic apply(input logic [287:0] word);
    pair_data = word[159:0];
    pair_inside = word[164:160];
    pair_slot = word[165];
    centre_valid = word[166];
    centre_row = word[168:167];
    row_phase = word[179:170];
    column_phase = word[181:180];
    color_even = word[183:182];
    color_odd = word[185:184];
    centre_sigma = word[249:186];
    guide_shift = word[252:250];
    chroma_shift = word[255:253];
    centre_tag = word[271:256];
  endtask

  function automatic logic [287:0] noise();
    logic [287:0] word;
    for (int i = 0; i < 9; i++)
      word[32 * i +: 32] = $urandom();
    return word;
  endfunction

  // CHECKER
  int  edges = 0;               // beats taken outside reset
  int  next_expected = 1;
  int  drop_below = 0;          // centres presented before this beat are lost to a reset
  int  checked = 0;
  int  errors = 0;
  int  stall_cycles = 0;
  logic [23:0]         held_pixels;
  logic [TAG_BITS-1:0] held_tag;
  logic                held_valid;

  always @(posedge clk) begin
    logic was_advance;
    logic was_reset;
    was_advance = advance;
    was_reset = reset;
    held_pixels = out_pixels;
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
      if (out_valid !== held_valid || (held_valid && (out_pixels !== held_pixels || out_tag !== held_tag))) begin
        $display("BENCH FAIL outputs changed in a stall cycle");
        errors++;
      end
    end else begin
      int beat;
      beat = edges - GUIDED_LATENCY + 1;
      edges++;
      if (out_valid === 1'b1) begin
        while (next_expected <= expected_count && int'(expected[next_expected][71:40]) < beat) begin
          if (int'(expected[next_expected][71:40]) >= drop_below) begin
            $display("BENCH FAIL centre of beat %0d gave no output", expected[next_expected][71:40]);
            errors++;
          end
          next_expected++;
        end
        if (beat < drop_below) begin
          if (next_expected <= expected_count && int'(expected[next_expected][71:40]) == beat)
            next_expected++;
        end else if (next_expected > expected_count || int'(expected[next_expected][71:40]) != beat) begin
          $display("BENCH FAIL output for beat %0d, which had no valid centre", beat);
          errors++;
        end else begin
          if (out_pixels !== expected[next_expected][23:0] || out_tag !== expected[next_expected][39:24]) begin
            if (errors < 20)
              $display("BENCH FAIL beat %0d: pixels %h tag %h, expected pixels %h tag %h", beat, out_pixels, out_tag,
                       expected[next_expected][23:0], expected[next_expected][39:24]);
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
      cases = "tests/cases/unit_guided";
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
        drop_below = n + 4;             // the window refills over four beats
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
    repeat (GUIDED_LATENCY + 2) begin
      @(negedge clk);
      advance = 1'b1;
      apply(noise() & ~(288'd1 << 166));
    end
    @(negedge clk);
    advance = 1'b0;
    @(negedge clk);

    while (next_expected <= expected_count) begin
      if (int'(expected[next_expected][71:40]) >= drop_below) begin
        $display("BENCH FAIL centre of beat %0d gave no output", expected[next_expected][71:40]);
        errors++;
      end
      next_expected++;
    end
    $display("guided lanes: %0d beats, %0d outputs checked, %0d stall cycles, reset before beat %0d",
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
