// Unit testbench of the guided reconstruction against vectors from the reference model.
`timescale 1ns/1ps
module rmd_guided_recon_tb;

  import rmd_pkg::GUIDED_LATENCY;
  import rmd_pkg::HALF_RATE;
  import rmd_pkg::WHITE_LATENCY;

  localparam int MAX_BEATS = 16384;
  localparam int MAX_STEPS = 2 * MAX_BEATS;
  localparam int TAG_BITS = 16;
  localparam bit STREAM_PHASE = 1'((WHITE_LATENCY + 1) % 2);
  localparam int PIXELS = HALF_RATE ? 2 : 1;      // outputs a centre

  // DUT
  logic                clk = 1'b0;
  logic                reset;
  logic                flow;
  logic                stream_advance;
  logic                stream_phase;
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
  logic                out_odd;
  logic [23:0]         out_pixels;
  logic [TAG_BITS-1:0] out_tag;

  rmd_guided_recon #(.TAG_BITS(TAG_BITS)) dut (.*);

  always #1 clk = !clk;

  // VECTORS
  // Vector n carries pair n and the centre of pair n - 2.
  logic [287:0] beats [MAX_BEATS + 1];
  logic [71:0]  expected [MAX_BEATS + 1];
  int           beat_count;
  int           expected_count;
  int           expected_row [MAX_BEATS];

  function automatic logic [287:0] vector(input int beat);
    return beats[beat + 1];
  endfunction

  function automatic logic [287:0] noise();
    logic [287:0] word;
    for (int i = 0; i < 9; i++)
      word[32 * i +: 32] = $urandom();
    return word;
  endfunction

  // STREAM STEPS
  // A live row with whites in odd columns enters the window one pair late, while its inside flags
  // and the slot bits keep the pace of the stored rows. Where such a slot is followed by one that
  // is not late, a filler step carries the last late pair, with no pair inside.
  int step_pair [MAX_STEPS];    // -1 for a filler
  int step_live [MAX_STEPS];    // pair whose live row enters, -1 for none
  int step_centre [MAX_STEPS];
  int step_count = 0;
  int pair_step [MAX_BEATS];
  bit late [MAX_BEATS];

  function automatic void add_step(input int pair, input int live);
    step_pair[step_count] = pair;
    step_live[step_count] = live;
    step_centre[step_count] = -1;
    step_count++;
  endfunction

  function automatic int build_steps();
    int first;
    int centres;
    first = 0;
    for (int beat = 0; beat <= beat_count; beat++) begin
      if (beat == beat_count || (beat > 0 && vector(beat)[165] != vector(beat - 1)[165])) begin
        bit slot_late;
        slot_late = 1'b0;
        for (int pair = first; pair < beat; pair++) begin
          logic [287:0] centre;
          centre = pair + 2 < beat_count ? vector(pair + 2) : '0;
          if (centre[166])
            slot_late = centre[178] ^ centre[180];         // row_phase[4][0] ^ column_phase[0]
        end
        for (int pair = first; pair < beat; pair++)
          late[pair] = slot_late;
        first = beat;
      end
    end

    for (int pair = 0; pair < beat_count; pair++) begin
      if (pair > 0 && late[pair - 1] && !late[pair] && vector(pair)[165] != vector(pair - 1)[165])
        add_step(-1, pair - 1);
      pair_step[pair] = step_count;
      add_step(pair, late[pair] ? pair - 1 : pair);
    end

    centres = 0;
    for (int beat = 2; beat < beat_count; beat++) begin
      if (vector(beat)[166]) begin
        step_centre[pair_step[beat - 2] + 2] = beat;
        centres++;
      end
    end
    return centres;
  endfunction

  task automatic apply_centre(input logic [287:0] word);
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

  task automatic apply_step(input int step);
    logic [287:0] word;
    logic [287:0] live;
    word = step_pair[step] >= 0 ? vector(step_pair[step]) : noise();
    live = step_live[step] >= 0 ? vector(step_live[step]) : noise();
    pair_data = {live[159:128], word[127:0]};
    if (step_pair[step] >= 0) begin
      pair_inside = word[164:160];
      pair_slot = word[165];
    end else begin
      pair_inside = '0;
      pair_slot = vector(step_live[step])[165];
    end
    if (step_centre[step] >= 0)
      apply_centre(vector(step_centre[step]));
    else
      apply_centre(noise() & ~(288'd1 << 166));
  endtask

  task automatic apply_noise();
    logic [287:0] word;
    word = noise();
    pair_data = word[159:0];
    pair_inside = word[164:160];
    pair_slot = word[165];
    apply_centre(word);
  endtask

  // CHECKER
  // Stage 0 takes a centre on a stream token in phase STREAM_PHASE. The even pixel leaves
  // GUIDED_LATENCY - 1 flow cycles later and, at one pixel a cycle, the odd pixel in the next one.
  int   current_step = -1;      // step applied for the next edge, if it is a window step
  int   window_steps = 0;       // window steps since the last reset
  int   flow_edges = 0;
  int   checked = 0;
  int   unchecked = 0;
  int   lost = 0;               // pixels in flight at the reset
  int   errors = 0;
  int   stall_cycles = 0;
  int   gap_cycles = 0;
  int   pending_beat [$];
  int   pending_edge [$];
  bit   pending_odd [$];
  bit   pending_check [$];
  logic [23:0]         held_pixels;
  logic [TAG_BITS-1:0] held_tag;
  logic                held_valid;
  logic                held_odd;
  logic                phase_q;

  assign stream_phase = phase_q;

  always @(posedge clk) begin
    logic was_reset;
    logic was_flow;
    logic was_token;
    logic was_step;
    int   step;
    was_reset = reset;
    was_flow = flow;
    was_token = stream_advance;
    was_step = stream_advance && (!HALF_RATE || stream_phase == STREAM_PHASE);
    step = current_step;
    held_pixels = out_pixels;
    held_tag = out_tag;
    held_valid = out_valid;
    held_odd = out_odd;
    #0.5;
    if (was_reset) begin
      lost += pending_beat.size();
      pending_beat.delete();
      pending_edge.delete();
      pending_odd.delete();
      pending_check.delete();
      window_steps = 0;
      phase_q = 1'b0;
      if (out_valid !== 1'b0) begin
        $display("BENCH FAIL out_valid %b during reset", out_valid);
        errors++;
      end
    end else if (!was_flow) begin
      stall_cycles++;
      if (out_valid !== held_valid || (held_valid && (out_pixels !== held_pixels || out_tag !== held_tag
                                                       || out_odd !== held_odd))) begin
        $display("BENCH FAIL outputs changed while flow was low");
        errors++;
      end
    end else begin
      if (was_token)
        phase_q = HALF_RATE & ~phase_q;
      if (was_step && step >= 0) begin
        if (step_centre[step] >= 0) begin
          for (int pixel = 0; pixel < PIXELS; pixel++) begin
            pending_beat.push_back(step_centre[step]);
            pending_edge.push_back(flow_edges + pixel);
            pending_odd.push_back(pixel == 1);
            pending_check.push_back(window_steps >= 4);    // the window refills over four steps
          end
        end
        window_steps++;
      end else if (!was_step)
        gap_cycles++;
      if (out_valid === 1'b1) begin
        if (pending_beat.size() == 0) begin
          $display("BENCH FAIL output with no centre in flight");
          errors++;
        end else begin
          int          beat;
          int          latency;
          bit          odd;
          bit          check;
          logic [23:0] pixels;
          beat = pending_beat.pop_front();
          latency = flow_edges - pending_edge.pop_front();
          odd = pending_odd.pop_front();
          check = pending_check.pop_front();
          pixels = expected[expected_row[beat]][23:0];
          if (HALF_RATE)
            pixels = odd ? {12'd0, pixels[23:12]} : {12'd0, pixels[11:0]};
          if (latency != GUIDED_LATENCY - 1) begin
            $display("BENCH FAIL centre of beat %0d left after %0d flow cycles", beat, latency);
            errors++;
          end
          if (out_odd !== odd) begin
            $display("BENCH FAIL centre of beat %0d: out_odd %b, expected %b", beat, out_odd, odd);
            errors++;
          end
          if (!check)
            unchecked++;
          else begin
            if (out_pixels !== pixels || out_tag !== expected[expected_row[beat]][39:24]) begin
              if (errors < 20)
                $display("BENCH FAIL beat %0d pixel %0d: pixels %h tag %h, expected pixels %h tag %h", beat, odd,
                         out_pixels, out_tag, pixels, expected[expected_row[beat]][39:24]);
              errors++;
            end
            checked++;
          end
        end
      end else if (out_valid !== 1'b0) begin
        $display("BENCH FAIL out_valid is %b", out_valid);
        errors++;
      end
      flow_edges++;
    end
  end

  // STIMULUS
  initial begin
    string cases;
    int    seed;
    int    reset_step;
    int    gap;
    int    step;
    int    centres;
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

    for (int beat = 0; beat < beat_count; beat++)
      expected_row[beat] = -1;
    for (int row = 1; row <= expected_count; row++)
      expected_row[int'(expected[row][71:40])] = row;
    centres = build_steps();
    for (int beat = 0; beat < beat_count; beat++) begin
      if ((beat >= 2 && vector(beat)[166]) != (expected_row[beat] >= 0)) begin
        $display("BENCH FAIL vectors in %s disagree on the centre of beat %0d", cases, beat);
        $finish;
      end
    end
    reset_step = step_count / 2 + int'($urandom_range(0, 99));

    reset = 1'b1;
    flow = 1'b0;
    stream_advance = 1'b0;
    phase_q = 1'b0;
    apply_noise();
    repeat (3) @(negedge clk);
    reset = 1'b0;

    // Gaps hold flow low, or run the back end with no token. At one pixel a cycle every other
    // token steps the window, and the tokens between carry noise.
    step = 0;
    gap = 0;
    while (step < step_count) begin
      @(negedge clk);
      current_step = -1;
      if (step == reset_step) begin
        reset = 1'b1;
        reset_step = -1;
        repeat (int'($urandom_range(1, 4))) begin
          flow = 1'($urandom_range(0, 1));
          stream_advance = flow & 1'($urandom_range(0, 1));
          apply_noise();
          @(negedge clk);
        end
        reset = 1'b0;
      end
      if (gap > 0) begin
        flow = 1'($urandom_range(0, 1));
        stream_advance = 1'b0;
        apply_noise();
        gap--;
      end else begin
        flow = 1'b1;
        stream_advance = 1'b1;
        if (!HALF_RATE || stream_phase == STREAM_PHASE) begin
          current_step = step;
          apply_step(step);
          step++;
        end else
          apply_noise();
        case ($urandom_range(0, 9))
          0, 1: gap = 1;
          2: gap = int'($urandom_range(2, 20));
          default: gap = 0;
        endcase
      end
    end

    // DRAIN
    repeat (GUIDED_LATENCY + 2) begin
      @(negedge clk);
      current_step = -1;
      flow = 1'b1;
      stream_advance = 1'b0;
      apply_noise();
    end
    @(negedge clk);
    flow = 1'b0;
    @(negedge clk);

    if (pending_beat.size() != 0) begin
      $display("BENCH FAIL %0d pixels left after the drain", pending_beat.size());
      errors++;
    end
    $display("guided lane: %0d beats, %0d window steps, %0d pixel outputs checked, %0d lost to the reset,",
             beat_count, step_count, checked, lost);
    $display("  %0d pixel outputs unchecked after it, %0d flow stall cycles, %0d back end cycles without a window step",
             unchecked, stall_cycles, gap_cycles);
    if (errors == 0 && checked + unchecked + lost == PIXELS * centres && checked > PIXELS * expected_count / 2)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

  // WATCHDOG
  initial begin
    #4000000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
