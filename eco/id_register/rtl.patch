diff --git a/design.json b/design.json
index eeb4d40..fe393b3 100644
--- a/design.json
+++ b/design.json
@@ -17,6 +17,7 @@
     "rtl/ufd_grow.sv",
     "rtl/ufd_peel.sv",
     "rtl/ufd_ctrl.sv",
+    "rtl/ufd_metal_rev.sv",
     "rtl/ufd_axi_regs.sv",
     "rtl/ufd_tile.sv"
   ],
diff --git a/rtl/ufd_axi_regs.sv b/rtl/ufd_axi_regs.sv
index 831dbe3..6f4efcb 100644
--- a/rtl/ufd_axi_regs.sv
+++ b/rtl/ufd_axi_regs.sv
@@ -63,6 +63,11 @@ module ufd_axi_regs
   localparam logic [5:0] WORD_REDUCED   = 6'h1D;
   localparam logic [5:0] WORD_BUDGET    = 6'h1E;
   localparam logic [5:0] WORD_DEADLINE  = 6'h1F;
+  localparam logic [5:0] WORD_ID        = 6'h20;
+
+  // ID fields
+  localparam logic [15:0] DESIGN_CODE   = 16'h5546;
+  localparam logic [7:0]  REVISION_CODE = 8'h23;
 
   logic [15:0][7:0] priors_staging;
 
@@ -88,6 +93,7 @@ module ufd_axi_regs
   logic [5:0]       read_word;
   logic [31:0]      read_data;
   logic             read_error;
+  logic [3:0]       metal_revision;
 
   logic             unused_inputs;
 
@@ -187,6 +193,10 @@ module ufd_axi_regs
     end
   end
 
+  ufd_metal_rev metal_rev (
+    .value (metal_revision)
+  );
+
   // accept a read when no read response is pending
   assign s_axi_arready = !s_axi_rvalid && !rst;
   assign read_take     = s_axi_arvalid && s_axi_arready;
@@ -213,6 +223,7 @@ module ufd_axi_regs
         WORD_REDUCED:   read_data = st_reduced;
         WORD_BUDGET:    read_data = {18'd0, budget_reg};
         WORD_DEADLINE:  read_data = st_deadline;
+        WORD_ID:        read_data = {DESIGN_CODE, REVISION_CODE, 4'd0, metal_revision};
         default:        read_error = 1'b1;
       endcase
     end
diff --git a/rtl/ufd_metal_rev.sv b/rtl/ufd_metal_rev.sv
new file mode 100644
index 0000000..3f90b2c
--- /dev/null
+++ b/rtl/ufd_metal_rev.sv
@@ -0,0 +1,41 @@
+// Metal revision ties
+
+module ufd_metal_rev (
+  output logic [3:0] value
+);
+
+  // Every bit reads its low cell, and its high cell is placed but left open.
+  // A metal-only ECO sets a bit by moving its net to the high cell.
+  TIELOx1_ASAP7_75t_R low0 (
+    .L (value[0])
+  );
+
+  TIEHIx1_ASAP7_75t_R high0 (
+    .H ()
+  );
+
+  TIELOx1_ASAP7_75t_R low1 (
+    .L (value[1])
+  );
+
+  TIEHIx1_ASAP7_75t_R high1 (
+    .H ()
+  );
+
+  TIELOx1_ASAP7_75t_R low2 (
+    .L (value[2])
+  );
+
+  TIEHIx1_ASAP7_75t_R high2 (
+    .H ()
+  );
+
+  TIELOx1_ASAP7_75t_R low3 (
+    .L (value[3])
+  );
+
+  TIEHIx1_ASAP7_75t_R high3 (
+    .H ()
+  );
+
+endmodule
diff --git a/tb/kit_cells.sv b/tb/kit_cells.sv
index 3cb9cd7..b5a5f44 100644
--- a/tb/kit_cells.sv
+++ b/tb/kit_cells.sv
@@ -76,3 +76,16 @@ module AO22x1_ASAP7_75t_L (
 );
   assign Y = (A1 & A2) | (B1 & B2);
 endmodule
+
+// Tie cells of the metal revision
+module TIEHIx1_ASAP7_75t_R (
+  output logic H
+);
+  assign H = 1'b1;
+endmodule
+
+module TIELOx1_ASAP7_75t_R (
+  output logic L
+);
+  assign L = 1'b0;
+endmodule
