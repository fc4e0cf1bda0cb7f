--- a/tb/ufd_tile_tb.sv
+++ b/tb/ufd_tile_tb.sv
@@ -19,10 +19,14 @@
   localparam logic [7:0] ADDR_REDUCED   = 8'h74;
   localparam logic [7:0] ADDR_BUDGET    = 8'h78;
   localparam logic [7:0] ADDR_DEADLINE  = 8'h7C;
-  localparam logic [7:0] ADDR_UNMAPPED  = 8'h80;
+  localparam logic [7:0] ADDR_ID        = 8'h80;
+  localparam logic [7:0] ADDR_UNMAPPED  = 8'h84;
   localparam logic [1:0] OKAY           = 2'b00;
   localparam logic [1:0] SLVERR         = 2'b10;
 
+  // ID register: design "UF", revision 2.3, metal revision 0
+  localparam logic [31:0] ID_VALUE = {16'h5546, 4'd2, 4'd3, 4'h0, 4'd0};
+
   // Limits and sizes
   localparam int     PRIOR_RESET    = 55;
   localparam int     ITER_RESET     = 3;
@@ -1806,6 +1810,7 @@
     read_check(ADDR_STATUS, 32'h4, OKAY, "STATUS in core reset");
     read_check(ADDR_DEADLINE, 32'h0, OKAY, "DEADLINE in core reset");
     read_check(ADDR_BUDGET, 32'(budget_now), OKAY, "BUDGET kept in core reset");
+    read_check(ADDR_ID, ID_VALUE, OKAY, "ID in core reset");
     wait_core_cycles(8);
     core_reset_release();
     wait_core_cycles(24);
@@ -1847,6 +1852,7 @@
     read_check(ADDR_BUDGET, 32'(BUDGET_RESET), OKAY, "BUDGET after a register-port reset in a window");
     read_check(ADDR_PRIOR0, 32'(PRIOR_RESET), OKAY, "PRIOR0 after a register-port reset in a window");
     read_check(ADDR_ACTIVE0, {4{8'(PRIOR_RESET)}}, OKAY, "ACTIVE0 after a register-port reset in a window");
+    read_check(ADDR_ID, ID_VALUE, OKAY, "ID after a register-port reset in a window");
     read_value(ADDR_STATUS, value, "STATUS");
     if (windows_ended != window || value[0] !== 1'b1) begin
       fail($sformatf("window %0d ended during the register-port reset; case too short for the check", window));
@@ -2276,6 +2282,13 @@
     read_check(ADDR_SKIPPED, 32'h0, OKAY, "SKIPPED after reset");
     read_check(ADDR_REDUCED, 32'h0, OKAY, "REDUCED after reset");
     read_check(ADDR_DEADLINE, 32'h0, OKAY, "DEADLINE after reset");
+    read_check(ADDR_ID, ID_VALUE, OKAY, "ID after reset");
+
+    // ID register at each low address bit
+    note("AXI: ID register");
+    for (int low = 0; low < 4; low++) begin
+      read_check(ADDR_ID + 8'(low), ID_VALUE, OKAY, $sformatf("ID read at 0x%02h", ADDR_ID + 8'(low)));
+    end
 
     note("AXI: unmapped reads");
     for (int a = int'(ADDR_UNMAPPED); a < 256; a += 4) read_check(8'(a + random_range(0, 3)), 32'h0, SLVERR, "unmapped read");
@@ -2358,6 +2371,18 @@
       address = 8'(random_range(ADDR_UNMAPPED, 255));
       write_check(address, random_next(), 4'b1111, SLVERR, $sformatf("write to unmapped 0x%02h", address));
     end
+
+    // Writes to the ID register, at each low address bit and with any strobes
+    note("AXI: writes to the ID register");
+    write_check(ADDR_ID, 32'h0, 4'b1111, SLVERR, "ID write of 0");
+    write_check(ADDR_ID, ~ID_VALUE, 4'b1111, SLVERR, "ID write of its inverse");
+    write_check(ADDR_ID, 32'hffff_ffff, 4'b0001, SLVERR, "ID write with byte 0 alone");
+    write_check(ADDR_ID + 8'd1, 32'h0000_000f, 4'b0001, SLVERR, "ID write of the metal revision at 0x81");
+    write_check(ADDR_ID + 8'd2, 32'h0000_ff00, 4'b0010, SLVERR, "ID write of the revision at 0x82");
+    write_check(ADDR_ID + 8'd3, 32'h1234_0000, 4'b1100, SLVERR, "ID write of the design at 0x83");
+    write_check(ADDR_ID, random_next(), 4'b0000, SLVERR, "ID write without strobes");
+    write_check(ADDR_ID, random_next(), 4'(random_range(1, 15)), SLVERR, "ID write with random strobes");
+    for (int low = 0; low < 4; low++) read_check(ADDR_ID + 8'(low), ID_VALUE, OKAY, "ID after writes");
     for (int n = 0; n < 16; n++) read_check(ADDR_PRIOR0 + 8'(4 * n), {24'h0, staging[n]}, OKAY, "priors after bad writes");
     read_check(ADDR_ITER, 32'h4, OKAY, "iteration after bad writes");
     read_check(ADDR_BUDGET, 32'd9000, OKAY, "budget after bad writes");
@@ -2429,6 +2454,7 @@
     read_check(ADDR_REDUCED, 32'h0, OKAY, "REDUCED in core reset");
     read_check(ADDR_DEADLINE, 32'h0, OKAY, "DEADLINE in core reset");
     read_check(ADDR_BUDGET, 32'(budget_now), OKAY, "BUDGET kept in core reset");
+    read_check(ADDR_ID, ID_VALUE, OKAY, "ID in core reset");
     wait_core_cycles(8);
     core_reset_release();
     wait_core_cycles(24);
@@ -2439,6 +2465,7 @@
     read_check(ADDR_ITER, 32'(case_iterations), OKAY, "ITER kept through core reset");
     read_check(ADDR_ACTIVE0, {case_priors[3], case_priors[2], case_priors[1], case_priors[0]}, OKAY,
                "ACTIVE0 kept through core reset");
+    read_check(ADDR_ID, ID_VALUE, OKAY, "ID after core reset");
   endtask
 
   // One reset of the given kind at the minimum length, starting some core cycles into an
@@ -2619,12 +2646,14 @@
       read_check(ADDR_ITER, 32'(ITER_RESET), OKAY, {label, ": ITER after reset"});
       read_check(ADDR_BUDGET, 32'(BUDGET_RESET), OKAY, {label, ": BUDGET after reset"});
       read_check(ADDR_ACTIVE0 + 8'd12, {4{8'(PRIOR_RESET)}}, OKAY, {label, ": ACTIVE3 after reset"});
+      read_check(ADDR_ID, ID_VALUE, OKAY, {label, ": ID after reset"});
       configure_case();
       staging_last = case_priors[15];
     end else begin
       read_check(ADDR_PRIOR0 + 8'd60, {24'h0, staging_last}, OKAY, {label, ": staging prior kept"});
       read_check(ADDR_ACTIVE0 + 8'd12, {case_priors[15], case_priors[14], case_priors[13], case_priors[12]}, OKAY,
                  {label, ": active priors kept"});
+      read_check(ADDR_ID, ID_VALUE, OKAY, {label, ": ID kept"});
     end
   endtask
 
