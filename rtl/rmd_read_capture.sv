// Capture register, and optional hold register, behind an SRAM read port.
module rmd_read_capture #(
  parameter int WIDTH = 64,
  parameter bit HOLD = 1'b0
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,
  input  logic             read,        // read issued in this cycle
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic             take,        // oldest word consumed in this cycle, used with HOLD only
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [WIDTH-1:0] read_data,   // macro output
  output logic [WIDTH-1:0] data
);

  // CAPTURE
  // The macro output is only defined in the cycle after a read, so the capture register
  // loads in that cycle whether or not the pipeline advances.
  logic             read_q;
  logic             capture_load;
  logic             capture_clock;
  logic [WIDTH-1:0] capture_q;

  always_ff @(posedge clk) begin
    if (reset)
      read_q <= 1'b0;
    else
      read_q <= read;
  end

  assign capture_load = read_q;

  // The macro is clocked only when accessed and keeps its last word, so a capture a cycle late
  // would take a valid but stale word that the ports may not show.
  always_ff @(posedge clk)
    if (!reset && !$past(reset))
      assert (capture_load == $past(read))
      else $error("SRAM capture not in the cycle after its read");

  rmd_clock_gate u_capture_gate (
    .clk        (clk),
    .enable     (capture_load),
    .test_enable(scan_en),
    .gated_clk  (capture_clock)
  );

  always_ff @(posedge capture_clock)
    capture_q <= read_data;

  if (HOLD) begin : g_hold

    // HOLD
    // A word not yet taken moves to the hold register when the next read's data arrives.
    logic             capture_valid_q;
    logic             hold_valid_q;
    logic [WIDTH-1:0] hold_q;
    logic             capture_left;
    logic             hold_load;
    logic             hold_clock;

    assign capture_left = capture_valid_q & ~(take & ~hold_valid_q);
    assign hold_load = capture_load & capture_left;

    always_ff @(posedge clk) begin
      if (reset) begin
        capture_valid_q <= 1'b0;
        hold_valid_q <= 1'b0;
      end else begin
        capture_valid_q <= capture_load | capture_left;
        hold_valid_q <= hold_load | (hold_valid_q & ~take);
      end
    end

    rmd_clock_gate u_hold_gate (
      .clk        (clk),
      .enable     (hold_load),
      .test_enable(scan_en),
      .gated_clk  (hold_clock)
    );

    always_ff @(posedge hold_clock)
      hold_q <= capture_q;

    assign data = hold_valid_q ? hold_q : capture_q;

  end else begin : g_capture

    // The row buffers are read every other beat at most, so their words are taken before the next arrives.
    assign data = capture_q;

  end

endmodule
