// Unit testbench of the white denoise lane against vectors from the reference model.
`timescale 1ns/1ps
module rmd_white_denoise_tb;

  import rmd_pkg::WHITE_LATENCY;

  localparam int MAX_BEATS = 16384;
  localparam int MAX_STEPS = 2 * MAX_BEATS;
  localparam int TAG_BITS = 16;

  // DUT
  logic                clk = 1'b0;
  logic                reset;
  logic                window_advance;
  logic                flow;
  logic                scan_en = 1'b0;
  logic [2:0][23:0]    pair_data;
  logic [2:0]          pair_inside;
  logic                pair_slot;
  logic [23:0]         ahead_pair;
  logic                ahead_inside;
  logic                centre_valid;
  logic                centre_row1;
  logic                centre_odd;
  logic [15:0]         centre_sigma;
  logic [2:0]          centre_shift;
  logic [TAG_BITS-1:0] centre_tag;
  logic                sigma_take;
  logic                out_valid;
  logic [31:0]         out_pair;
  logic [TAG_BITS-1:0] out_tag;

  rmd_white_denoise #(.TAG_BITS(TAG_BITS)) dut (.*);

  always #1 clk = !clk;

  // VECTORS
  // Vector n carries pair n and the centre of pair n - 1.
  logic [127:0] beats [MAX_BEATS + 1];
  logic [79:0]  expected [MAX_BEATS + 1];
  int           beat_count;
  int           expected_count;
  int           expected_row [MAX_BEATS];

  function automatic logic [127:0] vector(input int beat);
    return beats[beat + 1];
  endfunction

  function automatic logic centre_of(input int beat);
    return beat >= 0 && beat < beat_count && vector(beat)[76];
  endfunction

  function automatic logic [127:0] noise();
    return {$urandom(), $urandom(), $urandom(), $urandom()};
  endfunction

  // WINDOW STEPS
  // A white in an odd column is taken with the pair after its own, one in an even column with its
  // own pair and the next one in the ahead register. When both fall on one step, the odd one is
  // taken first and the window is then refilled with the same three pairs for the even one.
  int step_pair [MAX_STEPS];
  int step_centre [MAX_STEPS];
  int step_count = 0;

  function automatic void add_step(input int pair, input int centre);
    step_pair[step_count] = pair;
    step_centre[step_count] = centre;
    step_count++;
  endfunction

  function automatic int build_steps();
    int centres = 0;
    for (int m = 0; m < beat_count; m++) begin
      int odd_centre;
      int even_centre;
      odd_centre = centre_of(m) && vector(m)[78] ? m : -1;
      even_centre = centre_of(m + 1) && !vector(m + 1)[78] ? m + 1 : -1;
      if (odd_centre >= 0 && even_centre >= 0) begin
        add_step(m, odd_centre);
        add_step(m - 2, -1);
        add_step(m - 1, -1);
        add_step(m, even_centre);
        centres += 2;
      end else begin
        add_step(m, odd_centre >= 0 ? odd_centre : even_centre);
        centres += int'(odd_centre >= 0 || even_centre >= 0);
      end
    end
    return centres;
  endfunction

  task automatic apply_step(input int step);
    logic [127:0] word;
    logic [127:0] next;
    logic [127:0] centre;
    int           row;
    word = vector(step_pair[step]);
    centre = step_centre[step] >= 0 ? vector(step_centre[step]) : noise();
    next = step_pair[step] + 1 < beat_count ? vector(step_pair[step] + 1) : noise();
    row = int'(centre[77]);
    pair_data = word[71:0];
    pair_inside = word[74:72];
    pair_slot = word[75];
    ahead_pair = next[24 * row +: 24];
    ahead_inside = next[72 + row] && next[75] == word[75];
    centre_valid = step_centre[step] >= 0;
    centre_row1 = centre[77];
    centre_odd = centre[78];
    centre_shift = centre[97:95];
    centre_tag = centre[113:98];
  endtask

  task automatic apply_noise();
    logic [127:0] word;
    word = noise();
    pair_data = word[71:0];
    pair_inside = word[74:72];
    pair_slot = word[75];
    centre_valid = word[76];
    centre_row1 = word[77];
    centre_odd = word[78];
    centre_shift = word[97:95];
    centre_tag = word[113:98];
    word = noise();
    ahead_pair = word[23:0];
    ahead_inside = word[24];
  endtask

  // CHECKER
  // Every centre taken by the window leaves exactly WHITE_LATENCY - 1 flow cycles later. Its NT0 word
  // is queued as the window takes it and must be the head of the queue when sigma_take pops it.
  int   current_step = -1;      // step applied for the next edge, if window_advance
  int   window_steps = 0;       // window steps since the last reset
  int   flow_edges = 0;
  int   checked = 0;
  int   unchecked = 0;
  int   lost = 0;               // in flight at the reset
  int   errors = 0;
  int   stall_cycles = 0;
  int   gap_cycles = 0;
  int   pending_beat [$];
  int   pending_edge [$];
  bit   pending_check [$];
  logic [15:0] sigma_queue [$];
  logic [31:0]         held_pair;
  logic [TAG_BITS-1:0] held_tag;
  logic                held_valid;

  always @(posedge clk) begin
    logic was_reset;
    logic was_flow;
    logic was_step;
    logic was_take;
    int   step;
    was_reset = reset;
    was_flow = flow;
    was_step = window_advance;
    was_take = sigma_take;
    step = current_step;
    held_pair = out_pair;
    held_tag = out_tag;
    held_valid = out_valid;
    #0.5;
    if (was_reset) begin
      lost += pending_beat.size();
      pending_beat.delete();
      pending_edge.delete();
      pending_check.delete();
      sigma_queue.delete();
      window_steps = 0;
      if (out_valid !== 1'b0) begin
        $display("BENCH FAIL out_valid %b during reset", out_valid);
        errors++;
      end
    end else if (!was_flow) begin
      stall_cycles++;
      if (out_valid !== held_valid || (held_valid && (out_pair !== held_pair || out_tag !== held_tag))) begin
        $display("BENCH FAIL outputs changed while flow was low");
        errors++;
      end
    end else begin
      if (was_take) begin
        if (sigma_queue.size() == 0) begin
          $display("BENCH FAIL sigma_take with no NT0 word outstanding");
          errors++;
        end else
          void'(sigma_queue.pop_front());
      end
      if (was_step && step >= 0) begin
        if (step_centre[step] >= 0) begin
          pending_beat.push_back(step_centre[step]);
          pending_edge.push_back(flow_edges);
          pending_check.push_back(window_steps >= 2);      // the window refills over two steps
          sigma_queue.push_back(vector(step_centre[step])[94:79]);
        end
        window_steps++;
      end else if (!was_step)
        gap_cycles++;
      if (out_valid === 1'b1) begin
        if (pending_beat.size() == 0) begin
          $display("BENCH FAIL output with no centre in flight");
          errors++;
        end else begin
          int beat;
          int latency;
          bit check;
          int row;
          beat = pending_beat.pop_front();
          latency = flow_edges - pending_edge.pop_front();
          check = pending_check.pop_front();
          row = expected_row[beat];
          if (latency != WHITE_LATENCY - 1) begin
            $display("BENCH FAIL centre of beat %0d left after %0d flow cycles", beat, latency);
            errors++;
          end
          if (!check)
            unchecked++;
          else begin
            if (out_pair !== expected[row][31:0] || out_tag !== expected[row][47:32]) begin
              if (errors < 20)
                $display("BENCH FAIL beat %0d: pair %h tag %h, expected pair %h tag %h", beat, out_pair, out_tag,
                         expected[row][31:0], expected[row][47:32]);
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
    centre_sigma = sigma_queue.size() > 0 ? sigma_queue[0] : 16'($urandom());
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

    for (int beat = 0; beat < beat_count; beat++)
      expected_row[beat] = -1;
    for (int row = 1; row <= expected_count; row++)
      expected_row[int'(expected[row][79:48])] = row;
    centres = build_steps();
    for (int beat = 0; beat < beat_count; beat++) begin
      if (centre_of(beat) != (expected_row[beat] >= 0)) begin
        $display("BENCH FAIL vectors in %s disagree on the centre of beat %0d", cases, beat);
        $finish;
      end
    end
    reset_step = step_count / 2 + int'($urandom_range(0, 99));

    reset = 1'b1;
    flow = 1'b0;
    window_advance = 1'b0;
    centre_sigma = '0;
    apply_noise();
    repeat (3) @(negedge clk);
    reset = 1'b0;

    // Gaps hold flow low, or step the back end alone with flow high and window_advance low.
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
          window_advance = flow & 1'($urandom_range(0, 1));
          apply_noise();
          @(negedge clk);
        end
        reset = 1'b0;
      end
      if (gap > 0) begin
        flow = 1'($urandom_range(0, 1));
        window_advance = 1'b0;
        apply_noise();
        gap--;
      end else begin
        flow = 1'b1;
        window_advance = 1'b1;
        current_step = step;
        apply_step(step);
        step++;
        case ($urandom_range(0, 9))
          0, 1: gap = 1;
          2: gap = int'($urandom_range(2, 20));
          default: gap = 0;
        endcase
      end
    end

    // DRAIN
    repeat (WHITE_LATENCY + 2) begin
      @(negedge clk);
      current_step = -1;
      flow = 1'b1;
      window_advance = 1'b0;
      apply_noise();
    end
    @(negedge clk);
    flow = 1'b0;
    @(negedge clk);

    if (pending_beat.size() != 0 || sigma_queue.size() != 0) begin
      $display("BENCH FAIL %0d centres and %0d NT0 words left after the drain", pending_beat.size(),
               sigma_queue.size());
      errors++;
    end
    $display("white lane: %0d beats, %0d window steps, %0d outputs checked, %0d lost to the reset, %0d unchecked after it,",
             beat_count, step_count, checked, lost, unchecked);
    $display("  %0d flow stall cycles, %0d back end cycles without a window step", stall_cycles, gap_cycles);
    if (errors == 0 && checked + unchecked + lost == centres && checked > expected_count / 2)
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
