module hoodoo_rmd_tb;

  import rmd_pkg::PIXELS_PER_CYCLE;
  import sram_access_pkg::MACROS;
  import sram_access_pkg::NAMES;
  import sram_access_pkg::RAW0;
  import sram_access_pkg::RAW1;
  import sram_access_pkg::NT0;
  import sram_access_pkg::NT1;
  import sram_access_pkg::C0;

  timeunit 1ns;
  timeprecision 1ps;

  // CASE LIMITS
  localparam int MAX_INPUT_WORDS   = 1 << 17;
  localparam int MAX_OUTPUT_WORDS  = 1 << 17;
  localparam int MAX_PATTERN_WORDS = 1 << 13;   // 32 cycles a word
  localparam int PARAM_WORDS       = 64;
  localparam int MAX_SEGMENTS      = 8;
  localparam int MAX_STALLS        = 64;
  localparam logic [31:0] NONE     = 32'hffff_ffff;
  localparam logic [31:0] ROW_END_SOURCE = 32'h4000_0000;   // latency word flag: the source ends its row

  // PARAMETER WORDS
  localparam int P_INPUT_COUNT  = 0;
  localparam int P_OUTPUT_COUNT = 1;
  localparam int P_VALID_LENGTH = 2;    // cycles, 0 for always valid
  localparam int P_READY_LENGTH = 3;    // cycles, 0 for always ready
  localparam int P_WATCHDOG     = 4;    // cycles without a transfer
  localparam int P_CYCLE_LIMIT  = 5;
  localparam int P_MEASURE      = 6;    // bits as below
  localparam int P_PAUSE_FIRST  = 7;    // three words a pause, as below
  localparam int P_SEGMENTS     = 10;
  localparam int P_PAUSE_SECOND = 11;
  localparam int P_STALLS       = 14;   // output stalls in stalls.hex, two words each
  localparam int P_SEGMENT_BASE = 16;   // six words a segment, as below
  localparam int S_INPUT_END    = 0;
  localparam int S_OUTPUT_END   = 1;
  localparam int S_RESET_KIND   = 2;
  localparam int S_RESET_POINT  = 3;
  localparam int S_RESET_WAIT   = 4;    // stall cycles, or delay cycles after the reset point
  localparam int S_RESET_HOLD   = 5;
  localparam int PAUSE_AFTER    = 0;    // input word index, or NONE
  localparam int PAUSE_CYCLES   = 1;
  localparam int PAUSE_OUTPUT   = 2;    // output words due by the end of the pause

  localparam int MEASURE_FIGURES   = 1;   // throughput and latency
  localparam int MEASURE_READY_GAP = 2;   // in_ready low stretches while rows arrive
  localparam int MEASURE_ROW_TIME  = 4;   // cycles from the first word of a row to the first of the next
  localparam int MEASURE_BOUND     = 8;   // the latency bound alone, whatever the source does, while out_ready stays high

  localparam int RESET_INPUT_FLOW   = 1;   // after this many input words of the segment
  localparam int RESET_OUTPUT_STALL = 2;   // out_ready held low after this many output words

  // LIMITS FROM THE INTERFACE NOTE
  localparam bit ONE_WORD_IN_TWO       = PIXELS_PER_CYCLE == 1;
  localparam int MIN_PIXELS_PER_KCYCLE = ONE_WORD_IN_TWO ? 984 : 1939;
  localparam int MAX_LATENCY_CYCLES    = 40;
  localparam int MAX_MID_ROW_LATENCY   = ONE_WORD_IN_TWO ? 34 : 36;
  localparam int MAX_ROW_END_LATENCY   = ONE_WORD_IN_TWO ? 38 : 35;
  localparam int ROW_EXTRA_PIXELS      = 8;   // a row of width W takes (W + 8) / PIXELS_PER_CYCLE cycles at most
  localparam int MAX_READY_GAP         = ONE_WORD_IN_TWO ? 9 : 4;
  localparam int NARROWER_SLOT_ROWS    = 3;   // rows that keep the wider stripe's row time
  localparam int ROW_TIME_ROWS         = 5;   // rows whose slots a row time can span
  localparam int SKID_WORDS            = 2;
  localparam int MIN_RESET_EDGES       = 4;
  localparam int PORTS_CLOSED_EDGE     = 3;   // edges from the first that sees rst_n low
  localparam int READY_AFTER_RESET     = 8;   // cycles from the first edge that sees rst_n high
  localparam int SYNCHRONISER_STAGES   = 2;

  localparam int POWER_UP_RESET_CYCLES = 8;
  localparam int DRAIN_CYCLES          = 600;
  localparam int STALL_EVIDENCE_CYCLES = 100;

  // PORTS
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        in_valid = 1'b0;
  logic        in_ready;
  logic [31:0] in_data = '0;
  logic        out_valid;
  logic        out_ready = 1'b0;
  logic [31:0] out_data;
  logic        scan_en = 1'b0;
  logic [11:0] scan_in = '0;
  logic [11:0] scan_out;

  hoodoo_rmd dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (in_valid),
    .in_ready  (in_ready),
    .in_data   (in_data),
    .out_valid (out_valid),
    .out_ready (out_ready),
    .out_data  (out_data),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // CASE DATA
  logic [31:0] input_words    [MAX_INPUT_WORDS];
  logic [31:0] expected_words [MAX_OUTPUT_WORDS];
  logic [31:0] latency_source [MAX_OUTPUT_WORDS];   // input word that completes each output word
  logic [31:0] valid_pattern  [MAX_PATTERN_WORDS];
  logic [31:0] ready_pattern  [MAX_PATTERN_WORDS];
  logic [31:0] params         [PARAM_WORDS];
  logic [31:0] stall_words    [2 * MAX_STALLS];   // output word, then cycles of out_ready low after it is taken
  int          accept_cycle   [MAX_INPUT_WORDS];

  string case_name;
  string case_dir;
  int    seed;
  int    input_count;
  int    output_count;
  int    segment_count;

  // CLOCK
  real period_ns = 0.889;
  real high_ns;
  real low_ns;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.889;
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    low_ns  = period_ns - high_ns;
    forever begin
      #(low_ns) clk = 1'b1;
      #(high_ns) clk = 1'b0;
    end
  end

  // RUN STATE
  int cycle = 0;
  int segment = 0;
  int segment_input_start = 0;
  int segment_output_start = 0;
  int input_index = 0;        // next input word to offer
  int output_index = 0;       // next expected output word
  bit offering = 1'b0;
  bit done = 1'b0;
  int last_progress = 0;
  int drain_start = -1;

  // reset sequencing
  typedef enum int {IDLE, STALLING, DELAYING, ASSERTED, RELEASED} reset_state_t;
  reset_state_t reset_state = IDLE;
  int reset_count = 0;
  int reset_timer = 0;
  int reset_assert_cycle = -1;
  int reset_release_cycle = -1;
  bit ready_seen_since_release = 1'b0;
  int ready_low_run = 0;
  int longest_stall_before_reset = 0;

  // pauses after input words
  int pause_left = 0;
  int next_pause = 0;
  int active_pause = 0;

  // output stalls after given words
  int stall_left = 0;
  int next_stall = 0;

  // output hold
  bit held_last = 1'b0;
  logic [31:0] held_word;

  // transfers in the cycle before
  bit in_fire_last = 1'b0;
  bit out_fire_last = 1'b0;

  // measurement
  int first_seen_index = -1;
  int pixel_words = 0;
  int first_pixel_cycle = -1;
  int last_pixel_cycle = -1;
  int max_latency = -1;
  int max_row_end_latency = -1;
  int max_mid_row_latency = -1;
  int latency_samples = 0;
  int row_end_samples = 0;
  int worst_latency_word = -1;
  int last_ready_low_cycle = -1;
  int bound_samples = 0;
  int worst_bound_latency = -1;
  int worst_bound_word = -1;
  int bound_misses = 0;
  int rows_remaining = 0;
  bit rows_arriving = 1'b0;
  int stripe_width = 0;
  int previous_width = 0;
  int stripe_pixel_words = 0;
  int recent_widths [ROW_TIME_ROWS];   // the last rows received, of any stripe
  int row_start_cycle = -1;
  int longest_row_excess = -1;
  string longest_row = "";
  int ready_gap = 0;
  int ready_gap_limit = MAX_READY_GAP;
  int longest_ready_gap = 0;
  int longest_ready_gap_cycle = -1;
  int worst_gap_excess = 0;
  string worst_gap = "";

  // SRAM access counts
  bit access_counting = 1'b0;
  int access_segments = 0;
  bit traffic_pending = 1'b0;
  bit traffic_open = 1'b0;
  int traffic_words = 0;      // SRAM words a row, width / 4
  int traffic_height = 0;
  int traffic_rows = 0;
  int traffic_pairs = 0;
  int traffic_stripe = 0;
  int traffic_tables = 0;     // B words accepted
  int rows_output = 0;
  int row_words [$];          // rows whose first word was accepted, in order
  int row_stripe [$];
  int row_tables [$];         // B words accepted before the row

  // FAILURE
  task automatic fail(input string reason);
    $display("BENCH FAIL cycle %0d: %s", cycle, reason);
    $error("%s", reason);
    $finish;
  endtask

  function automatic int param(input int index);
    return int'(params[index]);
  endfunction

  function automatic int pause_param(input int pause, input int field);
    return int'(params[(pause == 0 ? P_PAUSE_FIRST : P_PAUSE_SECOND) + field]);
  endfunction

  function automatic int segment_param(input int s, input int field);
    return int'(params[P_SEGMENT_BASE + 6 * s + field]);
  endfunction

  function automatic bit pattern_bit(input int length, input int at, input bit ready);
    int position;
    if (length == 0)
      return 1'b1;
    position = at % length;
    return ready ? ready_pattern[position / 32][position % 32]
                 : valid_pattern[position / 32][position % 32];
  endfunction

  // Stripe, row and pair of an expected word, counted from its segment's start
  function automatic string where(input int index);
    int stripe = 0;
    int row = 0;
    int pair = 0;
    for (int i = segment_output_start; i < index; i++) begin
      if (expected_words[i][31:28] == 4'd4) begin
        stripe++;
        row = 0;
        pair = 0;
      end else if (expected_words[i][24]) begin
        row++;
        pair = 0;
      end else begin
        pair++;
      end
    end
    if (expected_words[index][31:28] == 4'd4)
      return $sformatf("segment %0d stripe %0d status word", segment, stripe);
    return $sformatf("segment %0d stripe %0d row %0d pair %0d", segment, stripe, row, pair);
  endfunction

  function automatic string describe(input logic [31:0] word);
    if (word[31:28] == 4'd4)
      return $sformatf("%08h (status: unexpected %0d, cut %0d, rows %0d)",
                       word, word[7:0], word[15], word[27:16]);
    return $sformatf("%08h (kind %0d: even %0d, odd %0d, row end %0d, stripe end %0d)",
                     word, word[31:28], word[11:0], word[23:12], word[24], word[25]);
  endfunction

  // CASE LOADING
  task automatic load_case();
    int hold;
    if (!$value$plusargs("test=%s", case_name))
      fail("no +test=NAME given");
    if ($value$plusargs("seed=%d", seed))
      case_dir = $sformatf("tests/cases/%s_seed%0d/", case_name, seed);
    else
      case_dir = $sformatf("tests/cases/%s/", case_name);

    params[0] = 32'd0;
    $readmemh({case_dir, "params.hex"}, params);
    input_count   = param(P_INPUT_COUNT);
    output_count  = param(P_OUTPUT_COUNT);
    segment_count = param(P_SEGMENTS);
    if ($isunknown(params[P_INPUT_COUNT]) || input_count <= 0 || input_count > MAX_INPUT_WORDS
        || output_count <= 0 || output_count > MAX_OUTPUT_WORDS
        || segment_count < 1 || segment_count > MAX_SEGMENTS)
      fail({"missing or unreadable case files in ", case_dir});

    $readmemh({case_dir, "input.hex"}, input_words);
    $readmemh({case_dir, "expected.hex"}, expected_words);
    $readmemh({case_dir, "latency.hex"}, latency_source);
    $readmemh({case_dir, "valid.hex"}, valid_pattern);
    $readmemh({case_dir, "ready.hex"}, ready_pattern);
    $readmemh({case_dir, "stalls.hex"}, stall_words);
    if ($isunknown(input_words[input_count - 1]) || $isunknown(expected_words[output_count - 1])
        || $isunknown(latency_source[output_count - 1]))
      fail({"case files in ", case_dir, " are shorter than their counts"});
    if (segment_param(segment_count - 1, S_INPUT_END) != input_count
        || segment_param(segment_count - 1, S_OUTPUT_END) != output_count)
      fail({"segment table in ", case_dir, " does not cover the case"});
    if (param(P_STALLS) < 0 || param(P_STALLS) > MAX_STALLS
        || (param(P_STALLS) > 0 && $isunknown(stall_words[2 * param(P_STALLS) - 1])))
      fail({"stall list in ", case_dir, " is shorter than its count"});

    for (int s = 0; s < segment_count - 1; s++) begin
      hold = segment_param(s, S_RESET_HOLD);
      if (segment_param(s, S_RESET_KIND) != 0 && hold < MIN_RESET_EDGES)
        fail($sformatf("segment %0d holds rst_n low for %0d edges, fewer than %0d", s, hold, MIN_RESET_EDGES));
    end

    $display("case %s: %0d input words, %0d output words, %0d segment(s), period %0.3f ns",
             case_dir, input_count, output_count, segment_count, period_ns);
  endtask

  // DRIVE, at the falling edge
  task automatic drive();
    int next_cycle = cycle + 1;
    int reset_kind = segment_param(segment, S_RESET_KIND);

    // reset sequencing
    case (reset_state)
      IDLE: begin
        if (reset_kind == RESET_INPUT_FLOW
            && input_index - segment_input_start >= segment_param(segment, S_RESET_POINT)) begin
          reset_state = segment_param(segment, S_RESET_WAIT) > 0 ? DELAYING : ASSERTED;
          reset_timer = 0;
        end else if (reset_kind == RESET_OUTPUT_STALL
                     && output_index - segment_output_start >= segment_param(segment, S_RESET_POINT)) begin
          reset_state = STALLING;
          reset_timer = 0;
        end
      end
      DELAYING: begin
        if (reset_timer >= segment_param(segment, S_RESET_WAIT)) begin
          reset_state = ASSERTED;
          reset_timer = 0;
        end
      end
      STALLING: begin
        if (reset_timer >= segment_param(segment, S_RESET_WAIT)) begin
          longest_stall_before_reset = ready_low_run;
          if (ready_low_run < STALL_EVIDENCE_CYCLES)
            fail($sformatf("in_ready was still high %0d cycles into an output stall (low for the last %0d only)",
                           reset_timer, ready_low_run));
          reset_state = ASSERTED;
          reset_timer = 0;
        end
      end
      ASSERTED: begin
        if (reset_timer >= segment_param(segment, S_RESET_HOLD)) begin
          // Next segment: drop the pending word and offer the new one at once
          input_index = segment_param(segment, S_INPUT_END);
          output_index = segment_param(segment, S_OUTPUT_END);
          segment++;
          segment_input_start = input_index;
          segment_output_start = output_index;
          offering = 1'b0;
          held_last = 1'b0;
          first_seen_index = -1;
          reset_state = RELEASED;
          reset_release_cycle = next_cycle;
          ready_seen_since_release = 1'b0;
          reset_count++;
          $display("reset released at cycle %0d, segment %0d starts at input word %0d",
                   next_cycle, segment, input_index);
        end
      end
      default: ;
    endcase

    if (reset_state == ASSERTED && rst_n) begin
      rst_n = 1'b0;
      reset_assert_cycle = next_cycle;
      $display("reset asserted at cycle %0d after %0d input and %0d output words of segment %0d",
               next_cycle, input_index - segment_input_start, output_index - segment_output_start, segment);
    end else if (reset_state == RELEASED && !rst_n) begin
      rst_n = 1'b1;
    end

    // source
    if (!offering && !done && pause_left == 0 && reset_state != ASSERTED
        && input_index < segment_param(segment, S_INPUT_END)
        && (pattern_bit(param(P_VALID_LENGTH), next_cycle, 1'b0) || next_cycle == reset_release_cycle)) begin
      offering = 1'b1;
    end
    in_valid = offering;
    in_data = offering ? input_words[input_index] : 'x;

    // sink
    if (reset_state == STALLING)
      out_ready = 1'b0;
    else if (reset_state == ASSERTED)
      out_ready = 1'b1;
    else
      out_ready = pattern_bit(param(P_READY_LENGTH), next_cycle, 1'b1) && stall_left == 0;
  endtask

  // SAMPLE, just before the rising edge
  task automatic sample();
    bit in_fire;
    bit out_fire;
    bit ports_closed;
    int latency;
    int source;

    cycle++;
    if (reset_state == STALLING || reset_state == DELAYING || reset_state == ASSERTED)
      reset_timer++;
    if (stall_left > 0)
      stall_left--;

    if ($isunknown({in_ready, out_valid}))
      fail($sformatf("in_ready %b or out_valid %b is unknown after reset", in_ready, out_valid));
    if (out_valid && $isunknown(out_data))
      fail($sformatf("out_data %h is unknown while out_valid is high, at output word %0d (%s)",
                     out_data, output_index, where(output_index)));

    in_fire = in_valid && in_ready;
    out_fire = out_valid && out_ready;

    if (access_counting)
      check_access_pairs();

    // one word in two cycles on each stream
    if (ONE_WORD_IN_TWO) begin
      if (in_fire_last && in_ready)
        fail($sformatf("in_ready high in the cycle after input word %0d was accepted", input_index - 1));
      if (out_fire_last && out_valid)
        fail($sformatf("out_valid high in the cycle after output word %0d was taken", output_index - 1));
    end
    in_fire_last = in_fire;
    out_fire_last = out_fire;

    // ports closed through reset and the synchroniser
    // The port flops clear at the third edge that sees rst_n low, so they read low from the fourth on.
    ports_closed = (reset_state == ASSERTED && cycle - reset_assert_cycle >= PORTS_CLOSED_EDGE)
                   || (reset_state == RELEASED && cycle - reset_release_cycle <= SYNCHRONISER_STAGES);
    if (ports_closed && (in_ready || out_valid)) begin
      if (reset_state == ASSERTED)
        fail($sformatf("in_ready %b, out_valid %b while rst_n has been low since cycle %0d",
                       in_ready, out_valid, reset_assert_cycle));
      fail($sformatf("in_ready %b, out_valid %b %0d cycle(s) after rst_n rose at cycle %0d",
                     in_ready, out_valid, cycle - reset_release_cycle, reset_release_cycle));
    end
    if (reset_state == RELEASED) begin
      if (in_ready)
        ready_seen_since_release = 1'b1;
      if (!ready_seen_since_release && cycle - reset_release_cycle > READY_AFTER_RESET)
        fail($sformatf("in_ready still low %0d cycles after rst_n was first seen high at cycle %0d",
                       cycle - reset_release_cycle, reset_release_cycle));
      if (ready_seen_since_release) begin
        restart_access_counts();
        reset_state = IDLE;
      end
    end

    // a word on out_data stays until taken
    if (held_last && reset_state != ASSERTED) begin
      if (!out_valid)
        fail($sformatf("out_valid fell before word %0d was taken (held %s)", output_index, describe(held_word)));
      if (out_data !== held_word)
        fail($sformatf("out_data changed from %s to %s before it was taken", describe(held_word), describe(out_data)));
    end
    held_last = out_valid && !out_ready && reset_state != ASSERTED;
    held_word = out_data;

    // latency of the word at the head
    if (out_valid && first_seen_index != output_index) begin
      first_seen_index = output_index;
      if ((param(P_MEASURE) & (MEASURE_FIGURES | MEASURE_BOUND)) != 0 && output_index < output_count
          && latency_source[output_index] != NONE) begin
        source = int'(latency_source[output_index] & ~ROW_END_SOURCE);
        if (source >= input_index)
          fail($sformatf("output word %0d (%s) valid before input word %0d was accepted",
                         output_index, where(output_index), source));
        latency = cycle - accept_cycle[source];
        latency_samples++;
        if (latency > max_latency) begin
          max_latency = latency;
          worst_latency_word = output_index;
        end
        if ((latency_source[output_index] & ROW_END_SOURCE) != 0) begin
          row_end_samples++;
          if (latency > max_row_end_latency)
            max_row_end_latency = latency;
        end else if (latency > max_mid_row_latency) begin
          max_mid_row_latency = latency;
        end
        // The requirement's bound holds for a word when the output has not been stalled since its
        // last needed raw word was accepted, whether or not the source paused.
        if ((param(P_MEASURE) & MEASURE_BOUND) != 0 && last_ready_low_cycle < accept_cycle[source]) begin
          bound_samples++;
          if (latency > MAX_LATENCY_CYCLES)
            bound_misses++;
          if (latency > worst_bound_latency) begin
            worst_bound_latency = latency;
            worst_bound_word = output_index;
          end
        end
      end
    end
    if (!out_ready)
      last_ready_low_cycle = cycle;

    // output check
    if (out_fire) begin
      if (output_index >= segment_param(segment, S_OUTPUT_END))
        fail($sformatf("extra output word %s after all %0d expected words of segment %0d",
                       describe(out_data), output_index - segment_output_start, segment));
      if (out_data !== expected_words[output_index])
        fail($sformatf("output word %0d (%s): expected %s, got %s", output_index, where(output_index),
                       describe(expected_words[output_index]), describe(out_data)));
      if (out_data[31:28] == 4'd0 && out_data[24])
        rows_output++;
      if (next_stall < param(P_STALLS) && output_index == int'(stall_words[2 * next_stall])) begin
        stall_left = int'(stall_words[2 * next_stall + 1]);
        next_stall++;
      end
      output_index++;
      last_progress = cycle;
      if (pause_left > 0 && output_index == pause_param(active_pause, PAUSE_OUTPUT))
        $display("the %0d output words due arrived %0d cycles into pause %0d",
                 output_index, pause_param(active_pause, PAUSE_CYCLES) - pause_left, active_pause);
    end

    // input accounting
    if (in_fire) begin
      if (!offering)
        fail("in_valid high with no word offered");
      accept_cycle[input_index] = cycle;
      track_traffic(input_words[input_index]);
      if (param(P_MEASURE) != 0)
        measure_input(input_words[input_index]);
      if (next_pause < 2 && input_index == pause_param(next_pause, PAUSE_AFTER)) begin
        active_pause = next_pause;
        pause_left = pause_param(active_pause, PAUSE_CYCLES);
        next_pause++;
      end
      input_index++;
      offering = 1'b0;
      last_progress = cycle;
    end else if (pause_left > 0 && !in_valid) begin
      pause_left--;
      if (pause_left == 0) begin
        if (output_index < pause_param(active_pause, PAUSE_OUTPUT))
          fail($sformatf("only %0d of the %0d output words due were sent during pause %0d of %0d cycles",
                         output_index, pause_param(active_pause, PAUSE_OUTPUT), active_pause,
                         pause_param(active_pause, PAUSE_CYCLES)));
        $display("pause %0d ended at cycle %0d with %0d output words sent (%0d due)",
                 active_pause, cycle, output_index, pause_param(active_pause, PAUSE_OUTPUT));
        last_progress = cycle;
      end
    end

    // in_ready low stretch while rows arrive
    if ((param(P_MEASURE) & MEASURE_READY_GAP) != 0) begin
      if (rows_arriving && in_valid && !in_ready && out_ready) begin
        ready_gap++;
        if (ready_gap > longest_ready_gap) begin
          longest_ready_gap = ready_gap;
          longest_ready_gap_cycle = cycle;
        end
        if (ready_gap - ready_gap_limit > worst_gap_excess) begin
          worst_gap_excess = ready_gap - ready_gap_limit;
          worst_gap = $sformatf("in_ready low for %0d cycles ending at cycle %0d, after pixel word %0d of a %0d pixel stripe (limit %0d)",
                                ready_gap, cycle, stripe_pixel_words, stripe_width, ready_gap_limit);
        end
      end else begin
        ready_gap = 0;
      end
    end

    ready_low_run = in_ready ? 0 : ready_low_run + 1;

    // end of the case
    if (!done && segment == segment_count - 1 && reset_state == IDLE
        && input_index == input_count && output_index == output_count) begin
      done = 1'b1;
      drain_start = cycle;
    end

    // watchdog
    if (pause_left > 0 || reset_state == STALLING || reset_state == DELAYING || reset_state == ASSERTED)
      last_progress = cycle;
    if (!done && cycle - last_progress > param(P_WATCHDOG))
      fail($sformatf("watchdog: no transfer for %0d cycles, input word %0d of %0d %s, output word %0d of %0d (%s) not received",
                     cycle - last_progress, input_index, input_count,
                     in_valid ? string'("offered with in_ready low") : string'("not offered"),
                     output_index, output_count,
                     output_index < output_count ? where(output_index) : string'("none left")));
    if (cycle > param(P_CYCLE_LIMIT))
      fail($sformatf("cycle limit %0d reached", param(P_CYCLE_LIMIT)));
  endtask

  task automatic measure_input(input logic [31:0] word);
    case (word[31:28])
      4'd0: begin
        pixel_words++;
        if (first_pixel_cycle < 0)
          first_pixel_cycle = cycle;
        last_pixel_cycle = cycle;
        if (rows_remaining > 0)
          rows_remaining--;
        rows_arriving = rows_remaining > 0;
        stripe_pixel_words++;
        if (stripe_width > 0 && (stripe_pixel_words - 1) % (stripe_width / 2) == 0)
          check_row_time();
        if (stripe_width > 0 && stripe_pixel_words % (stripe_width / 2) == 0) begin
          for (int i = ROW_TIME_ROWS - 1; i > 0; i--)
            recent_widths[i] = recent_widths[i - 1];
          recent_widths[0] = stripe_width;
        end
        // The first rows after wider rows keep their row time, and in_ready is low for the
        // difference. The skid buffer takes two more words before in_ready falls, so the stall
        // at the end of the last such row comes after the first two words of the next.
        ready_gap_limit = MAX_READY_GAP;
        if (previous_width > stripe_width
            && stripe_pixel_words <= NARROWER_SLOT_ROWS * stripe_width / 2 + SKID_WORDS)
          ready_gap_limit += (previous_width - stripe_width) / PIXELS_PER_CYCLE;
      end
      4'd1: begin
        rows_remaining = (word[7:0] != 0 && word[19:8] != 0) ? 2 * (int'(word[7:0]) + 1) * int'(word[19:8]) : 0;
        rows_arriving = 1'b0;
        if (rows_remaining > 0) begin
          // A stripe of one or two rows hands the wider row time on to the stripe after it, so
          // the widest of the last three rows counts and not only the stripe before.
          previous_width = 0;
          for (int i = 0; i < NARROWER_SLOT_ROWS; i++)
            if (recent_widths[i] > previous_width)
              previous_width = recent_widths[i];
          stripe_width = 4 * (int'(word[7:0]) + 1);
          stripe_pixel_words = 0;
        end
      end
      4'd2, 4'd3: begin
        rows_remaining = 0;
        rows_arriving = 1'b0;
      end
      default: ;
    endcase
  endtask

  // The first word of a row is taken in the slot before its own, so the time from one row's first
  // word to the next row's spans two slots, which serve the row and the four received before it.
  task automatic check_row_time();
    int widest = 0;
    int limit;
    int excess;
    if ((param(P_MEASURE) & MEASURE_ROW_TIME) == 0)
      return;
    if (stripe_pixel_words > 1) begin
      foreach (recent_widths[i])
        if (recent_widths[i] > widest)
          widest = recent_widths[i];
      limit = (widest + ROW_EXTRA_PIXELS) / PIXELS_PER_CYCLE;
      excess = cycle - row_start_cycle - limit;
      if (excess > longest_row_excess) begin
        longest_row_excess = excess;
        longest_row = $sformatf("%0d cycles for a row of a %0d pixel stripe ending at cycle %0d (limit %0d, widest of the last %0d rows %0d)",
                                cycle - row_start_cycle, stripe_width, cycle, limit, ROW_TIME_ROWS, widest);
      end
    end
    row_start_cycle = cycle;
  endtask

  // SRAM ACCESSES
  // The stripes, rows and table words of the accepted input, by the rules of the interface note
  task automatic track_traffic(input logic [31:0] word);
    case (word[31:28])
      4'd0: begin
        if (traffic_pending) begin
          traffic_pending = 1'b0;
          traffic_open = 1'b1;
          traffic_rows = 0;
          traffic_pairs = 0;
          traffic_stripe++;
        end
        if (traffic_open) begin
          if (traffic_pairs == 0) begin
            row_words.push_back(traffic_words);
            row_stripe.push_back(traffic_stripe);
            row_tables.push_back(traffic_tables);
          end
          traffic_pairs++;
          if (traffic_pairs == 2 * traffic_words) begin
            traffic_pairs = 0;
            traffic_rows++;
            traffic_open = traffic_rows < traffic_height;
          end
        end
      end
      4'd1, 4'd2, 4'd3: begin
        // A cut fills the open row, which is already listed.
        traffic_open = 1'b0;
        traffic_pending = 1'b0;
        if (word[31:28] == 4'd1 && word[7:0] != 0 && word[19:8] != 0) begin
          traffic_pending = 1'b1;
          traffic_words = int'(word[7:0]) + 1;
          traffic_height = int'(word[19:8]);
        end
        if (word[31:28] == 4'd3 && word[25:24] == 2'd3)
          traffic_tables++;
      end
      default: ;
    endcase
  endtask

  // Accesses that the specification gives for the first rows of the segment, every row
  // finished. A stripe's rows take consecutive row slots, so each raw line buffer is written
  // with every other row of it and each combined row buffer with every fourth. Which buffer
  // takes the odd rows depends on the empty slots before the stripe, which the ports do not show.
  function automatic void access_rules(input int rows, output longint reads [MACROS], output longint fewest [MACROS],
                                       output longint most [MACROS], output longint row_writes);
    int first = 0;
    int last;
    longint stripe_rows;
    longint words;
    reads = '{default: 0};
    fewest = '{default: 0};
    most = '{default: 0};
    row_writes = 0;
    while (first < rows) begin
      last = first;
      while (last + 1 < rows && row_stripe[last + 1] == row_stripe[first])
        last++;
      stripe_rows = longint'(last - first + 1);
      words = longint'(row_words[first]);
      row_writes += stripe_rows * words;
      for (int k = 0; k < MACROS; k++)
        reads[k] += (k == NT0 || k == NT1 ? 2 : 1) * stripe_rows * words;
      for (int k = RAW0; k <= RAW1; k++) begin
        fewest[k] += (stripe_rows / 2) * words;
        most[k] += ((stripe_rows + 1) / 2) * words;
      end
      for (int k = C0; k < MACROS; k++) begin
        fewest[k] += (stripe_rows / 4) * words;
        most[k] += ((stripe_rows + 3) / 4) * words;
      end
      first = last + 1;
    end
  endfunction

  // Counts against the rules for the rows finished at the ports (low) and the rows started (high)
  function automatic string access_faults(input int low_rows, input int high_rows,
                                          input int low_tables, input int high_tables);
    longint low_reads [MACROS];
    longint low_fewest [MACROS];
    longint low_most [MACROS];
    longint low_row_writes;
    longint high_reads [MACROS];
    longint high_fewest [MACROS];
    longint high_most [MACROS];
    longint high_row_writes;
    longint read_count;
    longint write_count;
    longint raw_writes = 0;
    longint combined_writes = 0;
    string faults = "";
    access_rules(low_rows, low_reads, low_fewest, low_most, low_row_writes);
    access_rules(high_rows, high_reads, high_fewest, high_most, high_row_writes);
    low_fewest[NT0] = low_tables;
    low_fewest[NT1] = low_tables;
    high_most[NT0] = high_tables;
    high_most[NT1] = high_tables;

    for (int k = 0; k < MACROS; k++) begin
      read_count = longint'(sram_access_pkg::reads[k]);
      write_count = longint'(sram_access_pkg::writes[k]);
      if (read_count < low_reads[k] || read_count > high_reads[k])
        faults = {faults, $sformatf(" %s read %0d times, rules %0d to %0d;", NAMES[k], read_count,
                                    low_reads[k], high_reads[k])};
      if (write_count < low_fewest[k] || write_count > high_most[k])
        faults = {faults, $sformatf(" %s written %0d times, rules %0d to %0d;", NAMES[k], write_count,
                                    low_fewest[k], high_most[k])};
      if (k == RAW0 || k == RAW1)
        raw_writes += write_count;
      else if (k >= C0)
        combined_writes += write_count;
    end

    if (raw_writes < low_row_writes || raw_writes > high_row_writes)
      faults = {faults, $sformatf(" RAW0 and RAW1 written %0d times together, rules %0d to %0d;",
                                  raw_writes, low_row_writes, high_row_writes)};
    if (combined_writes < low_row_writes || combined_writes > high_row_writes)
      faults = {faults, $sformatf(" C0 to C3 written %0d times together, rules %0d to %0d;",
                                  combined_writes, low_row_writes, high_row_writes)};
    return faults;
  endfunction

  function automatic string access_counts();
    string text = "";
    for (int k = 0; k < MACROS; k++)
      text = {text, $sformatf(" %s %0d/%0d", NAMES[k], sram_access_pkg::reads[k], sram_access_pkg::writes[k])};
    return text;
  endfunction

  // Macros read or written together, in the same cycles
  task automatic check_access_pairs();
    if (sram_access_pkg::reads[RAW0] != sram_access_pkg::reads[RAW1])
      fail($sformatf("RAW0 and RAW1 read apart, %0d and %0d times since the ports opened",
                     sram_access_pkg::reads[RAW0], sram_access_pkg::reads[RAW1]));
    for (int k = C0 + 1; k < MACROS; k++)
      if (sram_access_pkg::reads[k] != sram_access_pkg::reads[C0])
        fail($sformatf("C0 and %s read apart, %0d and %0d times since the ports opened", NAMES[k],
                       sram_access_pkg::reads[C0], sram_access_pkg::reads[k]));
    if (sram_access_pkg::writes[NT0] != sram_access_pkg::writes[NT1])
      fail($sformatf("NT0 and NT1 written apart, %0d and %0d times since the ports opened",
                     sram_access_pkg::writes[NT0], sram_access_pkg::writes[NT1]));
  endtask

  // Counting starts when the ports open after each reset, power-up included. The logic's reset stops
  // every access within a cycle, and the block then stays idle until its first word.
  task automatic restart_access_counts();
    string faults;
    if (!access_counting) begin
      for (int k = 0; k < MACROS; k++)
        if (sram_access_pkg::instances[k] != 1)
          fail($sformatf("%0d SRAM models found for %s, expected one", sram_access_pkg::instances[k], NAMES[k]));
      if (sram_access_pkg::unmatched > 0)
        fail($sformatf("%0d SRAM model(s) outside the eight macros, such as %s", sram_access_pkg::unmatched,
                       sram_access_pkg::unmatched_path));
      access_counting = 1'b1;
    end else begin
      // A reset in mid-traffic leaves rows unfinished, so the counts lie between the rules for the
      // rows finished at the output and those for every row started.
      faults = access_faults(rows_output, row_words.size(),
                             rows_output > 0 ? row_tables[rows_output - 1] : 0, traffic_tables);
      $display("SRAM reads/writes of segment %0d up to its reset:%s", access_segments - 1, access_counts());
      if (faults != "")
        fail({"SRAM accesses before the reset out of the rules' range:", faults});
    end
    access_segments++;
    sram_access_pkg::clear();
    traffic_pending = 1'b0;
    traffic_open = 1'b0;
    traffic_tables = 0;
    rows_output = 0;
    row_words.delete();
    row_stripe.delete();
    row_tables.delete();
  endtask

  // RESULTS
  task automatic conclude();
    int pixels_per_kcycle;
    bit failed = 1'b0;
    string reasons = "";
    string access_reasons;

    $display("FIGURE cycles %0d", cycle);
    $display("run: %0d input words and %0d output words checked, %0d reset(s)",
             input_index, output_index, reset_count);
    if (longest_stall_before_reset > 0)
      $display("output stall before reset: in_ready low for the last %0d cycles", longest_stall_before_reset);

    if ((param(P_MEASURE) & MEASURE_FIGURES) != 0) begin
      if (pixel_words < 2 || row_end_samples == 0 || row_end_samples == latency_samples) begin
        failed = 1'b1;
        reasons = {reasons, " no throughput samples, or no latency samples at a row end or in mid-row;"};
      end else begin
        pixels_per_kcycle = (2000 * pixel_words) / (last_pixel_cycle - first_pixel_cycle + 1);
        $display("FIGURE pixels_per_kcycle %0d", pixels_per_kcycle);
        $display("FIGURE max_latency_cycles %0d", max_latency);
        $display("FIGURE max_row_end_latency_cycles %0d", max_row_end_latency);
        $display("FIGURE max_mid_row_latency_cycles %0d", max_mid_row_latency);
        $display("throughput: %0d pixel words in cycles %0d to %0d at %0d pixel(s) a cycle, goal %0d",
                 pixel_words, first_pixel_cycle, last_pixel_cycle, PIXELS_PER_CYCLE, MIN_PIXELS_PER_KCYCLE);
        $display("latency: %0d output words measured, %0d at a row end, worst at word %0d (%s)",
                 latency_samples, row_end_samples, worst_latency_word, where(worst_latency_word));
        if (pixels_per_kcycle < MIN_PIXELS_PER_KCYCLE) begin
          failed = 1'b1;
          reasons = {reasons, $sformatf(" pixels_per_kcycle %0d below %0d;", pixels_per_kcycle, MIN_PIXELS_PER_KCYCLE)};
        end
        if (max_latency > MAX_LATENCY_CYCLES) begin
          failed = 1'b1;
          reasons = {reasons, $sformatf(" max_latency_cycles %0d above %0d;", max_latency, MAX_LATENCY_CYCLES)};
        end
        if (max_mid_row_latency > MAX_MID_ROW_LATENCY) begin
          failed = 1'b1;
          reasons = {reasons, $sformatf(" max_mid_row_latency_cycles %0d above %0d;", max_mid_row_latency, MAX_MID_ROW_LATENCY)};
        end
        if (max_row_end_latency > MAX_ROW_END_LATENCY) begin
          failed = 1'b1;
          reasons = {reasons, $sformatf(" max_row_end_latency_cycles %0d above %0d;", max_row_end_latency, MAX_ROW_END_LATENCY)};
        end
      end
    end

    if ((param(P_MEASURE) & MEASURE_BOUND) != 0) begin
      $display("latency bound: %0d output words measured with out_ready high since their last raw word, %0d above %0d, worst %0d cycles at word %0d (%s)",
               bound_samples, bound_misses, MAX_LATENCY_CYCLES, worst_bound_latency, worst_bound_word,
               worst_bound_word < 0 ? string'("none") : where(worst_bound_word));
      if (bound_samples == 0) begin
        failed = 1'b1;
        reasons = {reasons, " no latency samples with out_ready high;"};
      end else if (bound_misses > 0) begin
        failed = 1'b1;
        reasons = {reasons, $sformatf(" %0d output words valid more than %0d cycles after the last raw word they need, with out_ready high since, worst %0d;",
                                      bound_misses, MAX_LATENCY_CYCLES, worst_bound_latency)};
      end
    end

    if ((param(P_MEASURE) & MEASURE_READY_GAP) != 0) begin
      $display("longest in_ready low stretch while rows arrive: %0d cycles, ending at cycle %0d (limit %0d, more after wider rows)",
               longest_ready_gap, longest_ready_gap_cycle, MAX_READY_GAP);
      if (worst_gap_excess > 0) begin
        failed = 1'b1;
        reasons = {reasons, " ", worst_gap, ";"};
      end
    end

    if ((param(P_MEASURE) & MEASURE_ROW_TIME) != 0) begin
      $display("longest row against its limit: %s", longest_row);
      if (longest_row_excess < 0) begin
        failed = 1'b1;
        reasons = {reasons, " no row timed;"};
      end else if (longest_row_excess > 0) begin
        failed = 1'b1;
        reasons = {reasons, " ", longest_row, ";"};
      end
    end

    $display("SRAM reads/writes of segment %0d:%s", access_segments - 1, access_counts());
    if (traffic_open) begin
      failed = 1'b1;
      reasons = {reasons, " the case ends in an open stripe, whose last rows are never finished;"};
    end else if (rows_output != row_words.size()) begin
      failed = 1'b1;
      reasons = {reasons, $sformatf(" %0d rows started and %0d sent in the last segment;", row_words.size(), rows_output)};
    end else begin
      access_reasons = access_faults(rows_output, rows_output, traffic_tables, traffic_tables);
      if (access_reasons != "") begin
        failed = 1'b1;
        reasons = {reasons, " SRAM accesses:", access_reasons};
      end
    end

    if (failed)
      fail({"end of run:", reasons});
    $display("BENCH PASS");
    $finish;
  endtask

  // MAIN
  initial begin
    load_case();

    // power-up reset with both streams idle
    repeat (POWER_UP_RESET_CYCLES) begin
      @(negedge clk);
      #(low_ns / 2.0);
      cycle++;
      if (cycle - 1 >= PORTS_CLOSED_EDGE && (in_ready !== 1'b0 || out_valid !== 1'b0))
        fail($sformatf("in_ready %b, out_valid %b while rst_n is low at power-up", in_ready, out_valid));
    end
    reset_state = RELEASED;
    reset_release_cycle = cycle + 1;
    last_progress = cycle;

    forever begin
      @(negedge clk);
      drive();
      #(low_ns / 2.0);
      sample();
      if (done && cycle - drain_start >= DRAIN_CYCLES)
        conclude();
    end
  end

endmodule
