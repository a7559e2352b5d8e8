// Watches the hold register of a read capture for lost words and for words taken that were never read.
module hold_monitor #(
  parameter bit HOLD = 1'b0
) (
  input logic clk,
  input logic reset,
  input logic take
);

  timeunit 1ns;
  timeprecision 1ps;

  if (HOLD) begin : g_check

    // The capture's own flags are reached upwards through its g_hold, which exists only with HOLD set, so
    // the bind gives every capture a monitor and this block stays empty in the others.
    logic   hold_load;
    logic   hold_valid;
    logic   capture_valid;

    assign hold_load = g_hold.hold_load;
    assign hold_valid = g_hold.hold_valid_q;
    assign capture_valid = g_hold.capture_valid_q;

    // CAPTURE NAME
    // The monitor's two levels are cut off this block's path.
    string path;
    string capture;

    initial begin
      path = $sformatf("%m");
      capture = path;
      for (int i = path.len() - 1, levels = 0; i > 0 && levels < 2; i--)
        if (path[i] == ".") begin
          levels++;
          capture = path.substr(0, i - 1);
        end
    end

    // CHECKS
    // The flags start random, so checking waits for the first reset.
    logic   armed = 1'b0;
    longint edges = 0;
    longint takes = 0;
    longint hold_loads = 0;
    longint overwrites = 0;
    longint underflows = 0;

    always_ff @(posedge clk)
      edges <= edges + 1;

    always_ff @(posedge clk) begin
      if (reset) begin
        armed <= 1'b1;
      end else if (armed) begin
        if (take)
          takes <= takes + 1;
        if (hold_load)
          hold_loads <= hold_loads + 1;

        if (hold_load && hold_valid && !take) begin
          overwrites <= overwrites + 1;
          $error("hold monitor %s: overwrite at %0.3f ns, clock edge %0d, hold register loaded while its word is not yet taken",
                 capture, $realtime, edges + 1);
        end

        if (take && !capture_valid && !hold_valid) begin
          underflows <= underflows + 1;
          $error("hold monitor %s: underflow at %0.3f ns, clock edge %0d, word taken while neither register holds one",
                 capture, $realtime, edges + 1);
        end
      end
    end

    // SUMMARY
    final
      $display("hold monitor %s: %0d takes, %0d hold loads, %0d overwrites, %0d underflows",
               capture, takes, hold_loads, overwrites, underflows);

  end

endmodule

// Only the noise-table captures set HOLD.
bind rmd_read_capture hold_monitor #(.HOLD(HOLD)) u_hold_monitor (
  .clk  (clk),
  .reset(reset),
  .take (take)
);
