--- a/rtl/hoodoo_rmd.sv
+++ b/rtl/hoodoo_rmd.sv
@@ -47,6 +47,7 @@
   logic                      stream_start;
   logic                      almost_full;
   logic                      status_pushed;
+  logic                      signature;
   logic                      table_write;
   logic [7:0]                table_address;
   logic [63:0]               table_data;
@@ -78,6 +79,7 @@
     .in_data      (in_data),
     .almost_full  (almost_full),
     .status_pushed(status_pushed),
+    .signature    (signature),
     .advance      (advance),
     .phase        (phase),
     .flow         (flow),
@@ -292,6 +294,7 @@
     .port_reset   (port_reset),
     .scan_en      (scan_en),
     .advance      (flow),
+    .signature    (signature),
     .guided_valid (guided_out_valid),
     .guided_odd   (guided_out_odd),
     .guided_pixels(guided_out_pixels),
--- a/rtl/rmd_packet_decoder.sv
+++ b/rtl/rmd_packet_decoder.sv
@@ -15,6 +15,7 @@
   // PIPELINE
   input  logic                      almost_full,
   input  logic                      status_pushed,
+  output logic                      signature,       // signature bit of the oldest stripe awaiting its status word
   output logic                      advance,
   output logic                      phase,           // second cycle of a beat, at one pixel a cycle
   output logic                      flow,            // back end advance
@@ -166,11 +167,13 @@
   logic [2:0]  pending_white_shift_q;
   logic [2:0]  pending_guide_shift_q;
   logic [2:0]  pending_chroma_shift_q;
+  logic        pending_signature_q;
   logic [2:0]  active_cfa_q;
   logic [1:0]  active_bayer_q;
   logic [2:0]  active_white_shift_q;
   logic [2:0]  active_guide_shift_q;
   logic [2:0]  active_chroma_shift_q;
+  logic        active_signature_q;
   logic [15:0] stage_white_q;
   logic [15:0] stage_red_q;
   logic [15:0] stage_green_q;
@@ -222,7 +225,7 @@
   assign header_take = settle & is_header;
   assign header_bad = (head[7:0] == 8'd0) | (head[19:8] == 12'd0);
   assign register_take = settle & is_register;
-  assign register_unused = head[27] | (head[26] & (head[25] | head[24]));
+  assign register_unused = head[27] | (head[26] & head[25]);
   assign table_take = settle & is_table & (outstanding_q == 4'd0);
   assign drop = pixel_drop | pending_drop | (header_take & header_bad) | is_unknown | (register_take & register_unused);
   assign pop = pixel_load | pixel_drop | header_take | register_take | table_take | is_unknown;
@@ -390,6 +393,40 @@
     end
   end
 
+  // SIGNATURE QUEUE
+  // One bit for each closed stripe whose status word is still to be pushed, oldest in entry 0, so that
+  // outstanding_q is also the queue's fill. A status word is pushed within 35 cycles of the end of the
+  // slot three after the one in which its stripe closed, and each later stripe takes a slot of 14 cycles
+  // or more and closes 12 cycles into it at the earliest, so outstanding_q stays within 6. At two pixels
+  // a cycle, where a slot can take half as long, it stays within 8.
+  localparam int QUEUE = HALF_RATE ? 6 : 8;
+
+  logic [QUEUE-1:0] signature_queue_q;
+  logic [QUEUE-1:0] signature_queue;
+  logic [2:0]       signature_fill;
+
+  assign signature_fill = outstanding_q[2:0] - 3'(status_pushed);
+
+  always_comb begin
+    signature_queue = status_pushed ? {1'b0, signature_queue_q[QUEUE-1:1]} : signature_queue_q;
+    if (close)
+      signature_queue[signature_fill] = active_signature_q;
+  end
+
+  always_ff @(posedge clk) begin
+    if (reset)
+      signature_queue_q <= '0;
+    else
+      signature_queue_q <= signature_queue;
+  end
+
+  always_ff @(posedge clk)
+    if (!reset)
+      assert (outstanding_q <= 4'(QUEUE))
+      else $error("more closed stripes await their status word than the signature queue holds");
+
+  assign signature = signature_queue_q[0];
+
   logic header_clock;
 
   rmd_clock_gate u_header_gate (
@@ -412,11 +449,13 @@
       pending_white_shift_q <= '0;
       pending_guide_shift_q <= '0;
       pending_chroma_shift_q <= '0;
+      pending_signature_q <= 1'b0;
       active_cfa_q <= '0;
       active_bayer_q <= '0;
       active_white_shift_q <= '0;
       active_guide_shift_q <= '0;
       active_chroma_shift_q <= '0;
+      active_signature_q <= 1'b0;
     end else begin
       if (register_take) begin
         case (head[27:24])
@@ -425,6 +464,7 @@
           4'd2: pending_white_shift_q <= head[2:0];
           4'd3: pending_guide_shift_q <= head[2:0];
           4'd4: pending_chroma_shift_q <= head[2:0];
+          4'd5: pending_signature_q <= head[0];
           default: ;
         endcase
       end
@@ -434,6 +474,7 @@
         active_white_shift_q <= pending_white_shift_q;
         active_guide_shift_q <= pending_guide_shift_q;
         active_chroma_shift_q <= pending_chroma_shift_q;
+        active_signature_q <= pending_signature_q;
       end
     end
   end
--- a/rtl/rmd_output_packer.sv
+++ b/rtl/rmd_output_packer.sv
@@ -1,4 +1,4 @@
-// Output words, status words, the output FIFO and the output register.
+// Output words, status and signature words, the output FIFO and the output register.
 module rmd_output_packer
   import rmd_pkg::*;
 (
@@ -7,6 +7,7 @@
   input  logic                       port_reset,      // either copy, for out_valid
   input  logic                       scan_en,
   input  logic                       advance,
+  input  logic                       signature,        // the stripe of the next status word asks for a signature
 
   // GUIDED LANES
   input  logic                       guided_valid,
@@ -32,6 +33,7 @@
 
   logic        out_valid_q;
   logic [28:0] out_word_q;
+  logic        out_signature_q;
   logic        out_clock;
 
   // PAIR
@@ -61,28 +63,36 @@
   end
 
   // WORDS
-  // A status word follows the stripe's last pixel word in the next cycle, which never carries a pixel word.
+  // A status word follows the stripe's last pixel word in the next cycle, which never carries a pixel word,
+  // and a signature word follows the status word in the same way. This holds because a row's first pixel
+  // word comes five beats or more after the last word of the row before, behind the lookahead beats of its slot.
   logic        pixel_push;
   logic        status_push;
+  logic        signature_push;
   logic        push;
   logic        bypass;
   logic        fifo_push;
   logic        status_pending_q;
+  logic        signature_pending_q;
   logic [11:0] rows_q;
   logic        status_clock;
   logic [20:0] status_q;                      // {rows, cut, unexpected}
   logic [28:0] word;                           // {status kind, bits 27:0}
+  logic        word_signature;                 // kind bit 0 of a signature word
 
   assign pixel_push = advance & word_valid;
   assign status_push = advance & status_pending_q;
-  assign push = pixel_push | status_push;
+  assign signature_push = advance & signature_pending_q;
+  assign push = pixel_push | status_push | signature_push;
 
   always_ff @(posedge clk) begin
     if (reset) begin
       status_pending_q <= 1'b0;
+      signature_pending_q <= 1'b0;
       rows_q <= '0;
     end else if (advance) begin
       status_pending_q <= word_valid & guided_tag[1];
+      signature_pending_q <= status_pending_q & signature;
       if (word_valid & guided_tag[1])
         rows_q <= '0;
       else if (word_valid & guided_tag[0])
@@ -100,10 +110,50 @@
   always_ff @(posedge status_clock)
     status_q <= {rows_q + 12'd1, guided_tag[2], guided_tag[10:3]};
 
-  assign word = status_push ? {1'b1, status_q[20:9], status_q[8], 7'd0, status_q[7:0]}
-                            : {1'b0, 2'd0, guided_tag[1:0], word_pixels};
+  // SIGNATURE
+  // CRC-16 with polynomial 0x1021 over bits 25:0 of each pixel word, most significant bit first. It steps
+  // on the packer's push, not on FIFO writes, because a word that bypasses the FIFO must count too. It is
+  // loaded with all ones as the stripe's last word (its status or signature word) is pushed, and by reset,
+  // so that a stripe cut by a reset leaves nothing behind.
+  function automatic logic [15:0] crc_step(input logic [15:0] crc, input logic [25:0] bits);
+    logic [15:0] next;
+    next = crc;
+    for (int i = 25; i >= 0; i--)
+      next = {next[14:0], 1'b0} ^ ((next[15] ^ bits[i]) ? 16'h1021 : 16'h0000);
+    return next;
+  endfunction
+
+  logic        crc_load;
+  logic        crc_clock;
+  logic [15:0] crc_q;
+
+  assign crc_load = signature_push | (status_push & ~signature);
+
+  rmd_clock_gate u_crc_gate (
+    .clk        (clk),
+    .enable     (pixel_push | crc_load | reset),
+    .test_enable(scan_en),
+    .gated_clk  (crc_clock)
+  );
+
+  always_ff @(posedge crc_clock) begin
+    if (reset | crc_load)
+      crc_q <= 16'hffff;
+    else
+      crc_q <= crc_step(crc_q, {guided_tag[1:0], word_pixels});
+  end
+
+  assign word = status_push    ? {1'b1, status_q[20:9], status_q[8], 7'd0, status_q[7:0]}
+              : signature_push ? {1'b1, 12'd0, crc_q}
+                               : {1'b0, 2'd0, guided_tag[1:0], word_pixels};
+  assign word_signature = signature_push;
   assign status_pushed = status_push;
 
+  always_ff @(posedge clk)
+    if (!reset)
+      assert (!(pixel_push && (status_push || signature_push)))
+      else $error("pixel word pushed in the cycle of a status or signature word");
+
   // FIFO
   // At one pixel a cycle a word that finds the FIFO and the output register empty goes straight
   // to the output register. At either rate the FIFO drains no faster than the pipeline fills it,
@@ -113,6 +163,7 @@
   // let through while out_ready is high, because no pixel word follows it before the FIFO is empty
   // again, but not during a stall, which would queue the next stripe's words behind it.
   logic [DEPTH-1:0][28:0] fifo;
+  logic [DEPTH-1:0]       fifo_signature;
   logic [2:0]             write_q;
   logic [2:0]             read_q;
   logic                   almost_full_q;
@@ -131,6 +182,7 @@
   for (genvar i = 0; i < DEPTH; i++) begin : g_entry
     logic        entry_clock;
     logic [28:0] word_q;
+    logic        signature_q;
 
     rmd_clock_gate u_gate (
       .clk        (clk),
@@ -139,10 +191,13 @@
       .gated_clk  (entry_clock)
     );
 
-    always_ff @(posedge entry_clock)
+    always_ff @(posedge entry_clock) begin
       word_q <= word;
+      signature_q <= word_signature;
+    end
 
     assign fifo[i] = word_q;
+    assign fifo_signature[i] = signature_q;
   end
 
   always_ff @(posedge clk) begin
@@ -189,10 +244,12 @@
     .gated_clk  (out_clock)
   );
 
-  always_ff @(posedge out_clock)
+  always_ff @(posedge out_clock) begin
     out_word_q <= bypass ? word : fifo[read_q[1:0]];
+    out_signature_q <= bypass ? word_signature : fifo_signature[read_q[1:0]];
+  end
 
   assign out_valid = out_valid_q;
-  assign out_data = {1'b0, out_word_q[28], 2'd0, out_word_q[27:0]};
+  assign out_data = {1'b0, out_word_q[28], 1'b0, out_signature_q, out_word_q[27:0]};
 
 endmodule
