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
@@ -7,7 +7,7 @@
 
 from bp import run_bp
 from growth import check_estimate, grow
-from lattice import window_lattice
+from lattice import plaquette_at, plaquette_position, window_lattice
 from noise import events_of, mark_shot, sample_shot, shot_edges, syndromes_of
 from params import COMMIT_ROUNDS, DETECTORS, ROUNDS, K1, K3, K4, PEEL1, PLAQUETTES, PRIOR_RESET, QUEUE_ENTRIES, WINDOW_BUDGET
 from ufd_model import Tile, decode_window, event_vector
@@ -570,9 +570,179 @@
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
+# Priors of the hub cascade: light space edges in rows 1 to 10, every other class at 127
+HUB_PRIORS = [20, 20, 127, 127, 127, 127] + [127] * 10
+
+
+def space_region(start, size, avoid, order):
+    """Plaquettes of rows 1 to 10 joined by space edges, grown from start in the given order."""
+    def near(plaquette):
+        row, column = plaquette_position(plaquette)
+        return [plaquette_at(row + down, column + side) for down, side in ((1, 1), (1, -1), (-1, -1), (-1, 1))
+                if 1 <= row + down <= 10 and plaquette_at(row + down, column + side) >= 0]
+
+    chosen = [start]
+    while len(chosen) < size:
+        options = sorted({other for plaquette in chosen for other in near(plaquette)} - set(chosen) - avoid, key=order)
+        if not options:
+            raise RuntimeError("space region from plaquette %d stops at %d of %d" % (start, len(chosen), size))
+        chosen.append(options[0])
+    return chosen
+
+
+def with_neighbours(plaquettes):
+    grown = set(plaquettes)
+    for plaquette in plaquettes:
+        row, column = plaquette_position(plaquette)
+        grown |= {plaquette_at(row + down, column + side) for down in (1, -1) for side in (1, -1)} - {-1}
+    return grown
+
+
+def hub_cascade_shot(rounds, hub_round, column):
+    """A closing shot whose second growth step links five clusters under one another in a row.
+
+    The hub is a lone event in row 0, whose edges all have an end in row 0 and so take the heavy
+    priors. Its five neighbours in row 1 (space SE and SW, hook SE and SW, hook back SW) each lie
+    in a cluster of events joined by light space edges, of 2, 4, 8, 16 and 32 events in that
+    direction order. Step 0 closes the clusters, which are then even. The hub alone grows until
+    its five edges become grown together in step 1, and its lane unites them in direction order,
+    so each cluster's root goes under the next, larger one. A member of the first cluster is then
+    five hops from the root when step 2's classify finds it.
+    """
+    hub = plaquette_at(0, column)
+    east_neighbour = plaquette_at(1, column + 1)
+    west_neighbour = plaquette_at(1, column - 1)
+
+    def eastward(plaquette):
+        return (-plaquette_position(plaquette)[1], plaquette_position(plaquette)[0])
+
+    def westward(plaquette):
+        return (plaquette_position(plaquette)[1], plaquette_position(plaquette)[0])
+
+    first = space_region(east_neighbour, 2, {hub} | with_neighbours([west_neighbour]), eastward)
+    second = space_region(west_neighbour, 4, {hub} | with_neighbours(first), westward)
+    third = space_region(east_neighbour, 8, {hub} | with_neighbours([west_neighbour]), eastward)
+    fourth = space_region(west_neighbour, 16, {hub} | with_neighbours(third), westward)
+    fifth = space_region(west_neighbour, 32, {hub}, westward)
+    events = ([(hub_round, hub)] + [(hub_round, plaquette) for plaquette in first + second]
+              + [(hub_round + 1, plaquette) for plaquette in third + fourth]
+              + [(hub_round - 1, plaquette) for plaquette in fifth])
+
+    # Only the hub may be active in step 1
+    words = [0] * rounds
+    for round_index, plaquette in events:
+        words[round_index] |= 1 << plaquette
+    window = decode_window(words, False, HUB_PRIORS, 2)
+    if window.skipped or len(window.growth.checks) < 3 or window.growth.checks[1][3] != 1:
+        raise RuntimeError("hub cascade shot: step 1 does not grow the hub alone")
+    return event_shot(rounds, events)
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
+    for bank in (0, 2):
+        case.add_shot(event_shot(ROUNDS, one_bank_events(ROUNDS, bank, 48)), gap=0, iterations=2, priors=[127] * 16)
+
+    # Find paths five hops deep, the most that one hub's lane links in a step
+    for rounds, hub_round in ((4, 2), (5, 2), (6, 3)):
+        case.add_shot(hub_cascade_shot(rounds, hub_round, 6), gap=0, iterations=2, priors=HUB_PRIORS)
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
@@ -43,6 +43,7 @@
   localparam int     OPEN_COMMIT    = 11;
   localparam int     IDLE_CYCLES    = 2000;
   localparam longint NEVER          = 64'h3fff_ffff_ffff_ffff;
+  localparam int     NEVER_INT      = 32'h7fff_ffff;
   localparam real    DRIVE_NS       = 0.1;
 
   // Reset kinds of the resets run
@@ -269,6 +270,14 @@
   int           configure_done = 0;
   bit           ready_driver_running = 0;
 
+  // Worst-case run: the model's cost bound is reported, not enforced, and the checks on
+  // internal signals print their figures when asked
+  bit           bound_report_only = 0;
+  int           windows_over_bound = 0;
+  int           most_over_bound = 0;
+  int           least_under_bound = NEVER_INT;
+  bit           internal_figures_due = 0;
+
   // Messages
 
   function automatic void note(input string message);
@@ -378,9 +387,19 @@
       fail($sformatf("window %0d (H=%0d) took %0d cycles at the port, budget %0d", window, rounds, port_time,
                      WINDOW_LIMIT));
     end
+    if (reader_check_bound && window_bound[window] - port_time < least_under_bound) begin
+      least_under_bound = window_bound[window] - port_time;
+    end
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
@@ -1255,7 +1274,8 @@
       end
 
       // The cost model bounds the real cycles of each window while corr_ready stays high
-      if (reader_check_bound && window < window_bound_count && int'(last_time) > window_bound[window]) begin
+      if (reader_check_bound && !bound_report_only && window < window_bound_count
+          && int'(last_time) > window_bound[window]) begin
         fail($sformatf("window %0d took %0d cycles, above its model cost bound %0d", window, last_time,
                        window_bound[window]));
       end
@@ -1330,7 +1350,7 @@
       fail($sformatf("MAX_TIME %0d differs from the largest LAST_TIME %0d", max_time, last_time_max));
     end
     if (enforce_limit && max_time > WINDOW_LIMIT) fail($sformatf("MAX_TIME %0d above %0d", max_time, WINDOW_LIMIT));
-    if (check_bound && case_cost_bound > 0 && max_time > 32'(case_cost_bound)) begin
+    if (check_bound && !bound_report_only && case_cost_bound > 0 && max_time > 32'(case_cost_bound)) begin
       fail($sformatf("MAX_TIME %0d above the model's cost bound %0d", max_time, case_cost_bound));
     end
     read_value(ADDR_SKIPPED, value, "SKIPPED");
@@ -1393,6 +1413,18 @@
     $display("FIGURE guard_skipped %0d", skipped_read);
   endtask
 
+  // Worst-case run: window times at the port against the model's cost, then the union-find and
+  // growth figures of the checks on internal signals, where they are bound in
+  task automatic worst_figures();
+    $display("FIGURE worst_windows %0d", windows_read);
+    $display("FIGURE worst_window_cycles %0d", max_time_read);
+    $display("FIGURE worst_windows_over_model %0d", windows_over_bound);
+    $display("FIGURE worst_most_over_model %0d", most_over_bound);
+    $display("FIGURE worst_least_under_model %0d", least_under_bound);
+    internal_figures_due = 1'b1;
+    wait_core_cycles(2);
+  endtask
+
   // Reset the register port while a window decodes: that window keeps its copies, so its
   // masks still match the model, and the registers read their reset values after it
   task automatic axi_reset_in_window(input int window);
@@ -2257,6 +2289,7 @@
         write_skew_max = 3;
       end
       "rate_0p1", "rate_0p3", "rate_0p5": rate_figures = 1'b1;
+      "worst": bound_report_only = 1'b1;
       "singles", "chains", "burst", "shots", "open_end", "resets", "long_list", "east_boundary": ;
       default: begin
         fail({"unknown run '", name, "'"});
@@ -2283,6 +2316,7 @@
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
