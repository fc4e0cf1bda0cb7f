--- a/tb/ufd_tile_tb.sv
+++ b/tb/ufd_tile_tb.sv
@@ -24,8 +24,8 @@
   localparam logic [1:0] OKAY           = 2'b00;
   localparam logic [1:0] SLVERR         = 2'b10;
 
-  // ID register: design "UF", revision 2.3, metal revision 0
-  localparam logic [31:0] ID_VALUE = {16'h5546, 4'd2, 4'd3, 4'h0, 4'd0};
+  // ID register: design "UF", revision 2.4, metal revision 0
+  localparam logic [31:0] ID_VALUE = {16'h5546, 4'd2, 4'd4, 4'h0, 4'd0};
 
   // Limits and sizes
   localparam int     PRIOR_RESET    = 55;
@@ -51,6 +51,9 @@
   localparam int     AXI_RESET_MIN  = 4;
   localparam int     OPEN_ROUNDS    = 22;
   localparam int     OPEN_COMMIT    = 11;
+  localparam int     CLOSING_ROUNDS = 12;
+  localparam int     SHOT_GAP       = 3;
+  localparam int     STATUS_MARGIN  = 8;
   localparam int     IDLE_CYCLES    = 2000;
   localparam longint NEVER          = 64'h3fff_ffff_ffff_ffff;
   localparam int     NEVER_INT      = 32'h7fff_ffff;
@@ -1913,6 +1916,157 @@
     end
   endtask
 
+  // Pending run: a shot of CLOSING_ROUNDS rounds ends with the last-round marker, and the
+  // OPEN_ROUNDS rounds of the next shot follow SHOT_GAP cycles after the marker is taken.
+  // They fill the slots that the closing window's snapshot frees, so the open window is
+  // pending while that snapshot still runs, and STATUS must show it at once.
+  task automatic build_pending_case();
+    logic [63:0] data;
+    foreach (stim_mem[i]) stim_mem[i] = '1;
+    foreach (mask_mem[i]) mask_mem[i] = '1;
+    foreach (other_mask_mem[i]) other_mask_mem[i] = '1;
+
+    // Fill rounds without detection events
+    stim_count = CLOSING_ROUNDS + OPEN_ROUNDS;
+    stim_span = 0;
+    for (int round = 0; round < stim_count; round++) begin
+      data = '0;
+      data[60] = round == 0 || round == CLOSING_ROUNDS;
+      data[61] = round == CLOSING_ROUNDS - 1;
+      stim_mem[round] = {32'(round == CLOSING_ROUNDS ? SHOT_GAP : 0), data};
+      stim_span += longint'(stim_mem[round][95:64]) + 1;
+    end
+
+    // Expect the closing window's zero masks
+    mask_count = CLOSING_ROUNDS;
+    for (int round = 0; round < mask_count; round++) begin
+      mask_mem[round] = {3'b000, round == CLOSING_ROUNDS - 1, 128'h0};
+      other_mask_mem[round] = mask_mem[round];
+      mask_window[round] = 0;
+      mask_round[round] = round;
+    end
+
+    // Clear the case records
+    case_windows = 1;
+    window_bound_count = 0;
+    setting_count = 0;
+    window_all_primary[0] = 1'b1;
+    window_all_other[0] = 1'b1;
+    window_all_zero[0] = 1'b1;
+    window_first_miss[0] = "";
+  endtask
+
+  // Read STATUS back to back from the marker round until the first window has ended, then
+  // judge each read by the core cycles that its transfer spans. A read is judged only when
+  // that span lies STATUS_MARGIN AXI cycles inside a phase, as in the status poller.
+  task automatic run_pending_in_snapshot();
+    logic [31:0] status;
+    logic [31:0] read_values [$];
+    longint      read_starts [$];
+    longint      read_ends [$];
+    longint      start;
+    longint      finish;
+    longint      margin;
+    longint      decode_from;
+    longint      snapshot_end;
+    longint      pending_from;
+    longint      window_end;
+    int          snapshot_reads;
+    int          pending_reads;
+    int          taken_reads;
+    string       span;
+
+    // Start both resets, then the stream
+    build_pending_case();
+    watchdog_limit = core_cycle + stim_span + 20000;
+    window_guard_checks = 1'b0;
+    if (core_cycle > 0) wait_core_edge();
+    bring_up(0);
+    rounds_accepted = 0;
+    note("streaming the pending window sequence");
+    start_stream(1'b0);
+
+    // Wait for the marker round
+    wait (trigger_cycle.size() > 0);
+
+    // Read until the first window ends
+    margin = 2 * STATUS_MARGIN;
+    do begin
+      start = core_cycle;
+      read_value(ADDR_STATUS, status, "STATUS");
+      read_values.push_back(status);
+      read_starts.push_back(start);
+      read_ends.push_back(core_cycle);
+    end while (!(windows_ended > 0 && core_cycle > window_end_cycle[0] + 2 * margin));
+
+    // Check the sequence ran
+    if (windows_ended != 1 || trigger_cycle.size() != 2 || rounds_accepted != stim_count) begin
+      fail($sformatf("pending: %0d windows ended, %0d triggered, %0d of %0d rounds taken; expected 1, 2 and all",
+                     windows_ended, trigger_cycle.size(), rounds_accepted, stim_count));
+      return;
+    end
+
+    // Place the phases from the port
+    // The window is pending two cycles after its 22nd round and STATUS shows it a cycle later.
+    decode_from = trigger_cycle[0] + START_LATENCY;
+    snapshot_end = decode_from + SNAPSHOT_TIME;
+    pending_from = trigger_cycle[1] + START_LATENCY + 1;
+    window_end = window_end_cycle[0];
+    note($sformatf("pending: marker round at cycle %0d, snapshot %0d to %0d, open window pending from %0d, window 0 ended at %0d",
+                   trigger_cycle[0], decode_from, snapshot_end, pending_from, window_end));
+    if (pending_from + margin >= snapshot_end - margin) begin
+      fail($sformatf("pending: open window pending from cycle %0d, too late in the snapshot to %0d", pending_from,
+                     snapshot_end));
+    end
+
+    // Judge each read against its phase
+    snapshot_reads = 0;
+    pending_reads = 0;
+    taken_reads = 0;
+    foreach (read_values[i]) begin
+      status = read_values[i];
+      start = read_starts[i];
+      finish = read_ends[i];
+      span = $sformatf("STATUS reads 0x%08h at core cycles %0d to %0d", status, start, finish);
+
+      // Skip reads near the window start
+      if (start < decode_from + margin) continue;
+
+      // Hold bit 0 while a window decodes
+      if (status[0] !== 1'b1) fail($sformatf("pending: %s, window 0 decoding from cycle %0d", span, decode_from));
+
+      // Expect nothing pending before the trigger
+      if (finish + margin <= pending_from && status[1] !== 1'b0) begin
+        fail($sformatf("pending: %s, no window pending before cycle %0d", span, pending_from));
+      end
+
+      // Expect the open window pending
+      if (start >= pending_from + margin && finish + margin <= window_end) begin
+        pending_reads++;
+        if (finish + margin <= snapshot_end) snapshot_reads++;
+        if (status[1] !== 1'b1) begin
+          fail($sformatf("pending: %s, open window pending from cycle %0d%s", span, pending_from,
+                         finish + margin <= snapshot_end ? $sformatf(" in the snapshot to cycle %0d", snapshot_end)
+                                                         : ""));
+        end
+      end
+
+      // Expect the pending window taken
+      if (start >= window_end + margin) begin
+        taken_reads++;
+        if (status[1] !== 1'b0) fail($sformatf("pending: %s, pending window taken at cycle %0d", span, window_end));
+      end
+    end
+
+    // Require reads in each phase
+    if (snapshot_reads < 3 || taken_reads < 1) begin
+      fail($sformatf("pending: %0d reads in the snapshot with the window pending and %0d after it was taken, too few",
+                     snapshot_reads, taken_reads));
+    end
+    note($sformatf("pending: %0d STATUS reads, %0d with the open window pending (%0d in the snapshot), %0d after it was taken",
+                   read_values.size(), pending_reads, snapshot_reads, taken_reads));
+  endtask
+
   // Stream runs: every run but resets
   task automatic run_stream(input string name, input int iterations_needed, input bit backpressure,
                             input bit enforce_limit, input bit register_rules, input bit workload,
@@ -2795,6 +2949,7 @@
         enforce_limit = 1'b0;
       end
       "singles", "chains", "burst", "shots", "open_end", "resets", "long_list", "east_boundary": ;
+      "pending_in_snapshot": randomize_reserved = 1'b0;
       default: begin
         fail({"unknown run '", name, "'"});
         finish_run();
@@ -2803,6 +2958,8 @@
 
     if (name == "resets") begin
       run_resets();
+    end else if (name == "pending_in_snapshot") begin
+      run_pending_in_snapshot();
     end else begin
       run_stream(name, iterations_needed, backpressure, enforce_limit, register_rules, workload, name == "shots");
     end
@@ -2840,7 +2997,7 @@
 
     // A second case follows only a stream run and must be a stream run of its own
     if (then_name != "" && (then_name == "workload" || then_name == "resets" || test_name == "workload"
-                            || test_name == "resets")) begin
+                            || test_name == "resets" || test_name == "pending_in_snapshot")) begin
       fail($sformatf("run %s cannot be followed by run %s", test_name, then_name));
       finish_run();
     end
--- a/design.json
+++ b/design.json
@@ -58,7 +58,7 @@
       "+test=workload",
       "+test=iter1 +then=east_boundary",
       "+test=iter4_backpressure +then=deadline_backpressure",
-      "+test=singles",
+      "+test=singles +then=pending_in_snapshot",
       "+test=chains",
       "+test=burst",
       "+test=shots",
