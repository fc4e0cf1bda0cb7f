--- a/design.json
+++ b/design.json
@@ -65,7 +65,8 @@
       "+test=axi",
       "+test=open_end",
       "+test=long_list",
-      "+test=rate_0p3 +shots=45"
+      "+test=rate_0p3 +shots=45",
+      "+test=worst"
     ],
     "timescale": "1ns/1ps"
   },
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -570,9 +570,105 @@
     return grow(lattice, weights, events, iterations, window.commit_rounds, guarded=False)
 
 
+
+# Structural worst cases of the union-find engine and the edge banks, and a growth check just
+# under the budget
+EDGE_BANKS = 4
+ARRAY_WORDS = 165
+
+
+def edge_bank_counts(lattice, vertex):
+    """Edge words of a vertex's existing half-edges in each edge bank."""
+    counts = [0] * EDGE_BANKS
+    for direction in range(12):
+        if lattice.exists[direction, vertex]:
+            slot = int(lattice.slot[direction, vertex])
+            counts[(ARRAY_WORDS * (slot // DETECTORS) + ((slot % DETECTORS) >> 3)) % EDGE_BANKS] += 1
+    return counts
+
+
+def one_bank_events(rounds, bank, count):
+    """Detectors with four of their edge words in one bank, no two of them within two edges.
+
+    No detector has more than four of its edge words in one bank, because its six plus arrays lie
+    in consecutive banks, so a step of these entries puts a third of its read-modify-writes on one
+    bank and never all of them.
+    """
+    lattice = window_lattice(rounds, 0)
+    chosen = []
+    blocked = set()
+
+    def near(vertex):
+        return {int(lattice.neighbour[direction, vertex]) for direction in range(12)
+                if lattice.exists[direction, vertex] and not lattice.boundary[direction, vertex]}
+
+    for vertex in range(rounds * PLAQUETTES):
+        if vertex in blocked or edge_bank_counts(lattice, vertex)[bank] != 4:
+            continue
+        chosen.append(vertex)
+        blocked |= {vertex} | near(vertex)
+        for other in near(vertex):
+            blocked |= near(other)
+        if len(chosen) == count:
+            break
+    return [(vertex // PLAQUETTES, vertex % PLAQUETTES) for vertex in chosen]
+
+
+def first_check(rounds, detectors, priors, iterations):
+    """Estimate, probe counts and decision of a closing window's first growth check, as decoded."""
+    words = [0] * rounds
+    for detector in detectors:
+        words[detector // PLAQUETTES] |= 1 << (detector % PLAQUETTES)
+    window = decode_window(words, False, priors, iterations)
+    if window.skipped or not window.growth.checks:
+        return None
+    _, n_class, n_list, n_active, probed, probed_one, clustered, _, used, decision = window.growth.checks[0]
+    return (check_estimate(used, n_class, n_list, n_active, probed, probed_one, clustered, rounds), probed,
+            probed_one, decision)
+
+
+def budget_margin_shot(rounds, seed, priors, iterations):
+    """A closing shot whose first growth check lands at most 27 cycles under the budget.
+
+    Events are added in a random order while the check still admits step 0. The probe counts g and
+    g1 at the check must have bit 3 clear, so that a count that reads 8 more in the estimate's
+    edge term, 28 cycles at K3, cuts the step.
+    """
+    rng = np.random.default_rng([seed, rounds])
+    pool = [int(detector) for detector in rng.permutation(rounds * PLAQUETTES)]
+    low, high = 1, len(pool)
+    while low < high:
+        middle = (low + high) // 2
+        check = first_check(rounds, pool[:middle], priors, iterations)
+        if check is None or check[0] > WINDOW_BUDGET:
+            high = middle
+        else:
+            low = middle + 1
+    detectors = sorted(pool[:low - 1])
+    estimate, probed, probed_one, decision = first_check(rounds, detectors, priors, iterations)
+    if not (decision == "go" and WINDOW_BUDGET - 4 * K3 < estimate <= WINDOW_BUDGET and not probed & 8
+            and not probed_one & 8):
+        raise RuntimeError("budget margin shot: estimate %d, g %d, g1 %d, %s" % (estimate, probed, probed_one, decision))
+    return event_shot(rounds, [(detector // PLAQUETTES, detector % PLAQUETTES) for detector in detectors])
+
+
+def worst_case():
+    case = Case("worst", priors=CARRY_PRIORS)
+
+    # Isolated events that each put four edge words on one bank, under bulk priors of 127, so
+    # that steps grow every edge of many entries without a union
+    for rounds, bank, count, iterations in ((8, 0, 40, 2), (12, 2, 60, 2), (22, 1, 50, 3), (6, 3, 30, 2),
+                                            (12, 0, 45, 1)):
+        case.add_shot(event_shot(rounds, one_bank_events(rounds, bank, count)), gap=0, iterations=iterations)
+
+    # A first growth check 13 cycles under the budget with bit 3 of both probe counts clear
+    case.add_shot(budget_margin_shot(6, 23, DEFAULT_PRIORS, 3), gap=0, iterations=3, priors=DEFAULT_PRIORS)
+    return case
+
+
 def main():
     builders = [workload_case, iter1_case, iter4_case, singles_case, chains_case, burst_case,
-                shots_case, open_end_case, resets_case, axi_case, long_list_case, east_boundary_case]
+                shots_case, open_end_case, resets_case, axi_case, long_list_case, east_boundary_case, worst_case]
     rate_builders = {"rate_" + ("%.1f" % (100 * rate)).replace(".", "p"): (lambda rate=rate: rate_case(rate))
                      for rate in RATES}
 
--- a/tb/ufd_cycle_trace.sv
+++ b/tb/ufd_cycle_trace.sv
@@ -23,6 +23,9 @@
   int row_most;
   int uf_busy_cycles;
 
+  // deepest find of the window
+  int find_most;
+
   initial enabled = $test$plusargs("cycle_trace");
 
   function automatic void emit(input string text);
@@ -53,6 +56,7 @@
         scan_stalls = 0;
         row_most = 0;
         uf_busy_cycles = 0;
+        find_most = 0;
         emit($sformatf("decode_start H=%0d C=%0d open=%0d iter=%0d", ufd_tile_tb.dut.ctrl.win_h,
                        ufd_tile_tb.dut.ctrl.win_commit, ufd_tile_tb.dut.ctrl.win_open,
                        ufd_tile_tb.dut.ctrl.iter_copy));
@@ -77,9 +81,9 @@
                                                         ufd_tile_tb.dut.ctrl.step_cost));
       if (ufd_tile_tb.dut.ctrl.peel_start) emit($sformatf("peel_start skip=%0d", ufd_tile_tb.dut.ctrl.peel_skip));
       if (ufd_tile_tb.dut.ctrl.window_end) begin
-        emit($sformatf("window_end window_time=%0d trees=%0d visited=%0d bit_writes=%0d flushes=%0d sweep_bits=%0d sweep_retries=%0d masks=%0d",
+        emit($sformatf("window_end window_time=%0d trees=%0d visited=%0d bit_writes=%0d flushes=%0d sweep_bits=%0d sweep_retries=%0d masks=%0d find_most=%0d",
                        ufd_tile_tb.dut.ctrl.window_time, trees, visits + trees, bit_writes, flushes, sweep_bits,
-                       sweep_retries, masks));
+                       sweep_retries, masks, find_most));
       end
 
       // growth engine
@@ -104,6 +108,11 @@
       end
       if (ufd_tile_tb.dut.grow.probe_start) emit("probe_start");
       if (ufd_tile_tb.dut.grow.uf_busy) uf_busy_cycles++;
+      if (ufd_tile_tb.dut.grow.uf.state == ufd_tile_tb.dut.grow.uf.ST_HOP && ufd_tile_tb.dut.grow.uf.at_root
+          && int'(ufd_tile_tb.dut.grow.uf.path_count) > find_most) begin
+        find_most = int'(ufd_tile_tb.dut.grow.uf.path_count);
+        emit($sformatf("find_depth depth=%0d step=%0d", find_most, ufd_tile_tb.dut.grow.step));
+      end
       if (ufd_tile_tb.dut.grow.gs_check) begin
         emit($sformatf("gs_check step=%0d n_class=%0d n_active=%0d n_list=%0d g=%0d q=%0d overflow=%0d",
                        ufd_tile_tb.dut.grow.gs_step, ufd_tile_tb.dut.grow.gs_n_class, ufd_tile_tb.dut.grow.gs_n_active,
--- a/tb/ufd_tile_tb.sv
+++ b/tb/ufd_tile_tb.sv
@@ -269,6 +269,13 @@
   int           configure_done = 0;
   bit           ready_driver_running = 0;
 
+  // Worst-case run: the model's cost bound is reported, not enforced, and the checks on
+  // internal signals print their figures when asked
+  bit           bound_report_only = 0;
+  int           windows_over_bound = 0;
+  int           most_over_bound = 0;
+  bit           internal_figures_due = 0;
+
   // Messages
 
   function automatic void note(input string message);
@@ -379,8 +386,15 @@
                      WINDOW_LIMIT));
     end
     if (reader_check_bound && port_time > window_bound[window]) begin
-      fail($sformatf("window %0d (H=%0d) took %0d cycles at the port, above its model cost bound %0d", window,
-                     rounds, port_time, window_bound[window]));
+      if (bound_report_only) begin
+        windows_over_bound++;
+        if (port_time - window_bound[window] > most_over_bound) most_over_bound = port_time - window_bound[window];
+        note($sformatf("window %0d (H=%0d) took %0d cycles at the port, %0d above its model cost bound %0d", window,
+                       rounds, port_time, port_time - window_bound[window], window_bound[window]));
+      end else begin
+        fail($sformatf("window %0d (H=%0d) took %0d cycles at the port, above its model cost bound %0d", window,
+                       rounds, port_time, window_bound[window]));
+      end
     end
 
     // A decode cannot end before its snapshot, its BP passes and one cycle a mask
@@ -1255,7 +1269,8 @@
       end
 
       // The cost model bounds the real cycles of each window while corr_ready stays high
-      if (reader_check_bound && window < window_bound_count && int'(last_time) > window_bound[window]) begin
+      if (reader_check_bound && !bound_report_only && window < window_bound_count
+          && int'(last_time) > window_bound[window]) begin
         fail($sformatf("window %0d took %0d cycles, above its model cost bound %0d", window, last_time,
                        window_bound[window]));
       end
@@ -1330,7 +1345,7 @@
       fail($sformatf("MAX_TIME %0d differs from the largest LAST_TIME %0d", max_time, last_time_max));
     end
     if (enforce_limit && max_time > WINDOW_LIMIT) fail($sformatf("MAX_TIME %0d above %0d", max_time, WINDOW_LIMIT));
-    if (check_bound && case_cost_bound > 0 && max_time > 32'(case_cost_bound)) begin
+    if (check_bound && !bound_report_only && case_cost_bound > 0 && max_time > 32'(case_cost_bound)) begin
       fail($sformatf("MAX_TIME %0d above the model's cost bound %0d", max_time, case_cost_bound));
     end
     read_value(ADDR_SKIPPED, value, "SKIPPED");
@@ -1393,6 +1408,17 @@
     $display("FIGURE guard_skipped %0d", skipped_read);
   endtask
 
+  // Worst-case run: window times at the port against the model's cost, then the union-find and
+  // growth figures of the checks on internal signals, where they are bound in
+  task automatic worst_figures();
+    $display("FIGURE worst_windows %0d", windows_read);
+    $display("FIGURE worst_window_cycles %0d", max_time_read);
+    $display("FIGURE worst_windows_over_model %0d", windows_over_bound);
+    $display("FIGURE worst_most_over_model %0d", most_over_bound);
+    internal_figures_due = 1'b1;
+    wait_core_cycles(2);
+  endtask
+
   // Reset the register port while a window decodes: that window keeps its copies, so its
   // masks still match the model, and the registers read their reset values after it
   task automatic axi_reset_in_window(input int window);
@@ -2257,6 +2283,7 @@
         write_skew_max = 3;
       end
       "rate_0p1", "rate_0p3", "rate_0p5": rate_figures = 1'b1;
+      "worst": bound_report_only = 1'b1;
       "singles", "chains", "burst", "shots", "open_end", "resets", "long_list", "east_boundary": ;
       default: begin
         fail({"unknown run '", name, "'"});
@@ -2283,6 +2310,7 @@
                      rounds_sent, mask_index, stall_cycles, status_pending_seen));
     end
     if (rate_figures) guard_figures();
+    if (name == "worst") worst_figures();
   endtask
 
   initial begin
--- a/tb/ufd_tile_tb_internal.sv
+++ b/tb/ufd_tile_tb_internal.sv
@@ -162,6 +162,105 @@
     end
   end
 
+  // Union-find and growth step figures
+  // The worst run reads these as its figures: the deepest find that the engine walked, the
+  // longest engine request and growth step, and the grow phase's cycles per active entry.
+  int  find_depth_most = 0;
+  int  find_depth_cycle = 0;
+  int  request_cycles = 0;
+  int  request_most = 0;
+  int  step_start_cycle = 0;
+  int  grow_start_cycle = 0;
+  int  step_most = 0;
+  int  step_most_active = 0;
+  int  grow_most = 0;
+  int  grow_most_active = 0;
+  int  grow_per_active_most = 0;
+  int  grow_per_active_active = 0;
+  int  grow_writes [4];
+  int  grow_bank_most = 0;
+  int  grow_bank_writes = 0;
+  int  check_active = 0;
+  bit  request_open = 0;
+
+  always @(posedge ufd_tile_tb.core_clk) begin
+    if (ufd_tile_tb.dut.core_rst === 1'b0) begin
+
+      // Depth of each find at its root, and the cycles of each engine request
+      if (ufd_tile_tb.dut.grow.uf.state == ufd_tile_tb.dut.grow.uf.ST_HOP && ufd_tile_tb.dut.grow.uf.at_root
+          && int'(ufd_tile_tb.dut.grow.uf.path_count) > find_depth_most) begin
+        find_depth_most = int'(ufd_tile_tb.dut.grow.uf.path_count);
+        find_depth_cycle = int'(ufd_tile_tb.core_cycle);
+      end
+      if (request_open) request_cycles++;
+      if (ufd_tile_tb.dut.grow.uf.port_take || ufd_tile_tb.dut.grow.uf.state == ufd_tile_tb.dut.grow.uf.ST_IDLE) begin
+        if (request_open && request_cycles > request_most) request_most = request_cycles;
+        request_open = ufd_tile_tb.dut.grow.uf.port_take;
+        request_cycles = 0;
+      end
+
+      // Growth step from its classify to its end, and the grow phase alone
+      if (ufd_tile_tb.dut.grow.gs_check) check_active = int'(ufd_tile_tb.dut.grow.gs_n_active);
+      if (ufd_tile_tb.dut.grow.phase == ufd_tile_tb.dut.grow.PH_WAIT && ufd_tile_tb.dut.grow.gs_go) begin
+        grow_start_cycle = int'(ufd_tile_tb.core_cycle);
+        for (int bank = 0; bank < 4; bank++) grow_writes[bank] = 0;
+      end
+      if (ufd_tile_tb.dut.grow.phase == ufd_tile_tb.dut.grow.PH_GROW) begin
+        for (int bank = 0; bank < 4; bank++) grow_writes[bank] += int'(ufd_tile_tb.dut.grow.eb_we[bank]);
+      end
+      if (ufd_tile_tb.dut.grow.gs_step_done) begin
+        int total;
+        int most;
+        total = 0;
+        most = 0;
+        for (int bank = 0; bank < 4; bank++) begin
+          total += grow_writes[bank];
+          if (grow_writes[bank] > most) most = grow_writes[bank];
+        end
+        if (int'(ufd_tile_tb.core_cycle) - step_start_cycle > step_most) begin
+          step_most = int'(ufd_tile_tb.core_cycle) - step_start_cycle;
+          step_most_active = check_active;
+        end
+        if (int'(ufd_tile_tb.core_cycle) - grow_start_cycle > grow_most) begin
+          grow_most = int'(ufd_tile_tb.core_cycle) - grow_start_cycle;
+          grow_most_active = check_active;
+        end
+
+        // Per active entry only over steps of eight active entries or more, which fill the lanes,
+        // and that grew no edge, so that the edge banks alone set the pace
+        if (check_active >= 8 && ufd_tile_tb.dut.grow.gs_n_grown == 13'd0 && 100 * (int'(ufd_tile_tb.core_cycle) - grow_start_cycle) / check_active
+            > grow_per_active_most) begin
+          grow_per_active_most = 100 * (int'(ufd_tile_tb.core_cycle) - grow_start_cycle) / check_active;
+          grow_per_active_active = check_active;
+          grow_bank_most = most;
+          grow_bank_writes = total;
+        end
+      end
+
+      // Start the next step's count after this step's end, which falls in the same cycle
+      if ((ufd_tile_tb.dut.grow.phase == ufd_tile_tb.dut.grow.PH_SCAN && ufd_tile_tb.dut.grow.scan_done)
+          || ufd_tile_tb.dut.grow.phase == ufd_tile_tb.dut.grow.PH_STEP_DONE) begin
+        step_start_cycle = int'(ufd_tile_tb.core_cycle);
+      end
+    end
+  end
+
+  // Print the figures when the bench asks for them
+  always @(posedge ufd_tile_tb.internal_figures_due) begin
+    $display("FIGURE worst_find_depth %0d", find_depth_most);
+    $display("FIGURE worst_uf_request_cycles %0d", request_most);
+    $display("FIGURE worst_step_cycles %0d", step_most);
+    $display("FIGURE worst_grow_cycles %0d", grow_most);
+    $display("FIGURE worst_grow_per_active_x100 %0d", grow_per_active_most);
+    ufd_tile_tb.note($sformatf("deepest find %0d hops at core cycle %0d, longest engine request %0d cycles",
+                               find_depth_most, find_depth_cycle, request_most));
+    ufd_tile_tb.note($sformatf("longest step %0d cycles (%0d active), longest grow phase %0d cycles (%0d active)",
+                               step_most, step_most_active, grow_most, grow_most_active));
+    ufd_tile_tb.note($sformatf("grow phase without a union %0d.%02d cycles an active entry over %0d active, %0d of %0d write-backs in one bank",
+                               grow_per_active_most / 100, grow_per_active_most % 100, grow_per_active_active,
+                               grow_bank_most, grow_bank_writes));
+  end
+
 endmodule
 
 bind ufd_tile_tb ufd_tile_tb_internal internal_checks ();
