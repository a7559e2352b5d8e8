--- a/rtl/rmd_packet_decoder.sv
+++ b/rtl/rmd_packet_decoder.sv
@@ -204,6 +204,7 @@
   logic header_take;
   logic header_bad;
   logic register_take;
+  logic register_unused;
   logic table_take;
   logic drop;
   logic row_done;
@@ -221,8 +222,9 @@
   assign header_take = settle & is_header;
   assign header_bad = (head[7:0] == 8'd0) | (head[19:8] == 12'd0);
   assign register_take = settle & is_register;
+  assign register_unused = head[27] | (head[26] & (head[25] | head[24]));
   assign table_take = settle & is_table & (outstanding_q == 4'd0);
-  assign drop = pixel_drop | pending_drop | (header_take & header_bad) | is_unknown;
+  assign drop = pixel_drop | pending_drop | (header_take & header_bad) | is_unknown | (register_take & register_unused);
   assign pop = pixel_load | pixel_drop | header_take | register_take | table_take | is_unknown;
 
   assign row_done = load & (column_q == {width_q, 1'b1});
