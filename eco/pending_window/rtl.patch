--- a/rtl/ufd_axi_regs.sv
+++ b/rtl/ufd_axi_regs.sv
@@ -67,7 +67,7 @@
 
   // ID fields
   localparam logic [15:0] DESIGN_CODE   = 16'h5546;
-  localparam logic [7:0]  REVISION_CODE = 8'h23;
+  localparam logic [7:0]  REVISION_CODE = 8'h24;
 
   logic [15:0][7:0] priors_staging;
 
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
 
