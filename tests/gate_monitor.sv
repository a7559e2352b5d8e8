// Counts the stage clock gate pulses of a lane against the items that pass through its stages.
module gate_monitor #(
  parameter int STAGES = 1,
  parameter int SPLIT = 1           // items that stage 1 takes from one stage 0 load
) (
  input logic clk,
  input logic reset,
  input logic flow,
  input logic take,                 // the lane takes a centre
  input logic out_valid
);

  timeunit 1ns;
  timeprecision 1ps;

  // STAGE GATES
  // The lane's own gate instances are reached upwards through its g_stage_gate.
  logic [STAGES-1:0] enable;

  for (genvar s = 0; s < STAGES; s++) begin : g_enable
    assign enable[s] = g_stage_gate[s].u_gate.enable;
  end

  // LANE NAME
  string lane;

  initial begin
    lane = $sformatf("%m");
    for (int i = lane.len() - 1; i > 0; i--)
      if (lane[i] == ".") begin
        lane = lane.substr(0, i - 1);
        break;
      end
  end

  // COUNTS
  // Stage 0 holds one load, which is SPLIT items, and every later stage one item. A stretch runs from
  // the end of one logic reset to the start of the next or to the end of the run.
  localparam int LAST = STAGES - 1;

  function automatic int capacity(input int stage);
    return stage == 0 ? SPLIT : 1;
  endfunction

  logic   armed = 1'b0;
  logic   open = 1'b0;
  longint edges = 0;
  longint errors = 0;
  longint takes = 0;
  longint exits = 0;
  longint resets = 0;
  longint dropped = 0;
  longint left = 0;
  longint pulses [STAGES];
  longint stretch_takes;
  longint stretch_exits;
  longint stretch_pulses [STAGES];
  int     held [STAGES];        // items in each stage, from the counts alone

  initial begin
    stretch_takes = 0;
    stretch_exits = 0;
    for (int s = 0; s < STAGES; s++) begin
      pulses[s] = 0;
      stretch_pulses[s] = 0;
      held[s] = 0;
    end
  end

  // Items that reached stage s over the stretch, stage STAGES being the lane's output.
  function automatic longint reached(input int stage);
    if (stage == 0)
      return SPLIT * stretch_takes;
    if (stage == STAGES)
      return stretch_exits;
    return stretch_pulses[stage];
  endfunction

  // END OF A STRETCH
  // Stage 0 pulses once for each take. Every later stage, and the output, takes every item of the
  // stage before it, less what that stage can still hold when the stretch ends.
  function automatic void close_stretch(input string cause);
    longint in_flight;
    in_flight = 0;
    if (stretch_pulses[0] != stretch_takes) begin
      errors++;
      $error("gate monitor %s: stage 0 count at %s, %0d pulses for %0d takes", lane, cause, stretch_pulses[0],
             stretch_takes);
    end
    for (int s = 1; s <= STAGES; s++) begin
      longint difference;
      difference = reached(s - 1) - reached(s);
      in_flight += difference;
      if (difference < 0 || difference > capacity(s - 1)) begin
        errors++;
        $error("gate monitor %s: %s count at %s, %0d items for %0d that reached stage %0d, which can keep at most %0d",
               lane, s == STAGES ? "output" : $sformatf("stage %0d", s), cause, reached(s), reached(s - 1), s - 1,
               capacity(s - 1));
      end
    end
    if (cause == "reset") begin
      resets++;
      dropped += in_flight;
    end else
      left += in_flight;
    stretch_takes = 0;
    stretch_exits = 0;
    for (int s = 0; s < STAGES; s++) begin
      stretch_pulses[s] = 0;
      held[s] = 0;
    end
  endfunction

  function automatic void fail(input string what);
    errors++;
    $error("gate monitor %s: %s at %0.3f ns, clock edge %0d", lane, what, $realtime, edges + 1);
  endfunction

  // CHECKS
  // The lane's valid bits start random, so checking waits for the first reset. A later stage takes an
  // item at an edge exactly when flow is high and the stage before holds one. The items held are worked
  // out from the counts and never read from the lane's valid bits, so a wrong valid bit shows up as a
  // pulse without an item.
  always_ff @(posedge clk)
    edges <= edges + 1;

  always @(posedge clk) begin
    if (reset) begin
      if (open)
        close_stretch("reset");
      armed <= 1'b1;
      open = 1'b0;
    end else if (armed) begin
      int moved [STAGES + 1];
      logic leaves;

      open = 1'b1;
      leaves = out_valid & flow;
      moved[0] = take ? SPLIT : 0;
      moved[STAGES] = leaves ? 1 : 0;

      if (take) begin
        takes++;
        stretch_takes++;
      end
      if (leaves) begin
        exits++;
        stretch_exits++;
      end
      for (int s = 0; s < STAGES; s++)
        if (enable[s]) begin
          pulses[s]++;
          stretch_pulses[s]++;
        end

      if (enable[0] && !take)
        fail("stage 0 pulse without a take");
      if (take && !enable[0])
        fail("stage 0 take without a pulse");

      for (int s = 1; s < STAGES; s++) begin
        moved[s] = 0;
        if (enable[s] && held[s - 1] == 0)
          fail($sformatf("stage %0d pulse without an item in stage %0d", s, s - 1));
        else if (enable[s] && !flow)
          fail($sformatf("stage %0d pulse while flow is low", s));
        else if (enable[s])
          moved[s] = 1;
        else if (flow && held[s - 1] != 0)
          fail($sformatf("stage %0d missed the item in stage %0d while flow is high", s, s - 1));
      end

      if (out_valid && held[LAST] == 0)
        fail($sformatf("output valid without an item in stage %0d", LAST));
      else if (!out_valid && held[LAST] != 0)
        fail($sformatf("output not valid with an item in stage %0d", LAST));
      if (held[LAST] == 0)
        moved[STAGES] = 0;

      for (int s = 0; s < STAGES; s++) begin
        held[s] += moved[s] - moved[s + 1];
        if (held[s] > capacity(s)) begin
          fail($sformatf("stage %0d overflow, %0d items held", s, held[s]));
          held[s] = capacity(s);
        end
      end
    end
  end

  // SUMMARY
  final begin
    string counts;
    longint total;
    if (open)
      close_stretch("end");
    total = 0;
    counts = "";
    for (int s = 0; s < STAGES; s++) begin
      total += pulses[s];
      counts = {counts, s == 0 ? "" : " ", $sformatf("%0d", pulses[s])};
    end
    $display("gate monitor %s: %0d takes, %0d items in, %0d items out, %0d resets, %0d dropped at resets, %0d left at the end, %0d pulses (%s), %0d errors",
             lane, takes, SPLIT * takes, exits, resets, dropped, left, total, counts, errors);
  end

endmodule

bind rmd_white_denoise gate_monitor #(.STAGES(STAGES), .SPLIT(1)) u_gate_monitor (
  .clk      (clk),
  .reset    (reset),
  .flow     (flow),
  .take     (window_advance & centre_valid),
  .out_valid(out_valid)
);

// At one pixel a cycle stage 1 of the guided lane takes a pair as two pixels.
bind rmd_guided_recon gate_monitor #(.STAGES(STAGES), .SPLIT(LANES == 1 ? 2 : 1)) u_gate_monitor (
  .clk      (clk),
  .reset    (reset),
  .flow     (flow),
  .take     (stream_advance & stream_step & centre_valid),
  .out_valid(out_valid)
);
