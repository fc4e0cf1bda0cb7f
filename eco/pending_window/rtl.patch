--- a/rtl/ufd_ingest.sv
+++ b/rtl/ufd_ingest.sv
@@ -56,6 +56,7 @@
   logic [4:0]  snap_rounds;
   logic [4:0]  snap_commit;
   logic        snap_last;
+  logic        snap_holding;
   logic        release_round;
   logic        advance_round;
   logic [59:0] next_round_events;
@@ -177,7 +178,11 @@
     end
   end
 
-  assign win_pending = closing || ((count == 5'(SLOTS)) && !snap_active);
+  // Count an open window's rounds only once the snapshot has released the
+  // committed rounds of the window that it copies, since until then they are
+  // still in the count.
+  assign snap_holding = snap_active && (snap_round < snap_commit);
+  assign win_pending = closing || ((count == 5'(SLOTS)) && !snap_holding);
   assign win_rounds = count;
   assign win_open_end = !closing;
 
--- a/rtl/ufd_metal_rev.sv
+++ b/rtl/ufd_metal_rev.sv
@@ -4,14 +4,14 @@
   output logic [3:0] value
 );
 
-  // Every bit reads its low cell, and its high cell is placed but left open.
-  // A metal-only ECO sets a bit by moving its net to the high cell.
+  // A bit reads its low cell and leaves its high cell open, or the other way
+  // round once a metal-only ECO has set it. Bit 0 is set in metal revision 1.
   TIELOx1_ASAP7_75t_R low0 (
-    .L (value[0])
+    .L ()
   );
 
   TIEHIx1_ASAP7_75t_R high0 (
-    .H ()
+    .H (value[0])
   );
 
   TIELOx1_ASAP7_75t_R low1 (
