--- a/rtl/row_store.sv
+++ b/rtl/row_store.sv
@@ -1,7 +1,8 @@
 // Lookahead store. A record waits in a one-entry input register until its entry of the
-// row SRAM is free and is then written there, unless its row already has its QP, in which
-// case it is dropped. A lookup reads the SRAM ahead of any write, answers two cycles later
-// from the SRAM or from the input register, and frees the entry it used.
+// row SRAM is free and is then written there. A late record is dropped instead, one whose
+// row already has its QP or lies up to 128 rows behind the open row. A lookup reads the
+// SRAM ahead of any write, answers two cycles later from the SRAM or from the input
+// register, and frees the entry it used.
 module row_store
   import rcmd_pkg::*;
 (
@@ -66,13 +67,18 @@
   assign lookup_entry = cfg_four_channel ? {lookup_channel, lookup_row[5:0]} : lookup_row;
 
   // Stale rule
+  // Row numbers wrap at 256, so a record whose distance ahead of the open row has its top
+  // bit set is taken as up to 128 rows late and dropped, not kept for a later ring.
   logic [7:0] held_open_row;
+  logic [7:0] held_distance;
   logic       stale;
 
   assign held_open_row = open_row[held_channel];
+  assign held_distance = held_row - held_open_row;
   assign stale = open_valid[held_channel]
                & ((held_row == held_open_row)
-                  | (looked_up[held_channel] & (held_row == held_open_row + 8'd1)));
+                  | (looked_up[held_channel] & (held_row == held_open_row + 8'd1))
+                  | held_distance[7]);
 
   // Lookup answer, one cycle after the SRAM read
   // verilator lint_off UNUSEDSIGNAL
