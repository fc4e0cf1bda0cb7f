==============================
Lagginhorn-UFD design review
==============================

The plan was reviewed before design work by working concrete cases through it, and each finding below comes with its failing case. Findings R1 to R9 and M1 to M8 come from the first review and S1 to S5 from a second review of the plan. D1 and D2 were found during design work. G1 to G6 come from a review of the reworked budget guard against the requirements and the specification. P1 to P9 come from reading the design, layout and records of run r03. V1 to V3 answer mutants that survived the sign-off mutant runs of release 1.0. E1 to E6 come from a review of the release 1.1 guard (section Budget guard) against the requirements, the specification and the interface specification, made before its RTL. F1 to F8 come from a review of the release 1.2 window deadline (section Window deadline) against the requirements, the specification and the interface specification, made before its RTL. C1 to C9 come from a review of the compact floorplan of release 2.0 (section Compact floorplan) against the requirements and the specification, made before its first layout. K1 to K11 come from a review of the 1 GHz grade of release 2.1 (section 1 GHz grade) against the requirements and the specification, made before its first layout, when the grade had no RTL change. L1 to L8 come from a review of release 2.2's clock gating (section Clock gating below the root gates) against the requirements and the specification, made before its first layout, when the release had no RTL patch. L9 to L12 come from a review of its partner-read patch (section SRAM accesses) against the requirements, the specification and the patched RTL, made before the patch's first layout. L13 answers two mutants of that patch that survived release 2.2's release runs with the patch. N1 to N11 come from a review of release 2.3's spare cells and ID register (section Spare cells and the metal revision) and of the register's RTL patch against the requirements, the specification and the interface specification. It was made after a trial layout and a first layout that sized the plan, and before the tries that the release run rests on. Sections named here are those of the specification unless the interface specification is named.

Runs are the testbench's runs by name. In rows R1 to D2 a run or check marked passes passed at commit 4da6398, where all ten bench runs pass (the workload run reports ``FIGURE window_cycles 4357`` and the burst run reads CUT 4) and the reference model's self-checks pass 16 of 16. The bench runs compare the masks and CUT with the reference model, and the RTL's bank-access and pending-write assertions are active in every run. Later rows name the commit or run at which their checks passed. In rows F1 to F8 and V4 a bench check that passes does so in the bench on the release 1.2 RTL, which is the deadline patch's bench on the guard- and deadline-patched copy at the commit of release 1.2's trial runs, where 12 of 12 runs pass. A check said to fail with a named fault was seen to fail on a scratch copy of the RTL or bench that holds the fault. A check marked planned has not been made yet.

.. list-table:: Findings
   :header-rows: 1
   :widths: 5 37 8 30 20

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R1
     - Each round has 121 space edges but only 120 plus space slots, so 11 boundary edges a round exist only as minus halves and get no weight, support or bitmap bit. A single X error on data qubit 0 gives one event at detector ``60t + 5``, and the edge of that error (space NW to the boundary) can never grow.
     - Serious
     - Every minus-only boundary edge is stored in its detector's hook slot that never holds an edge (section Edge slots). The spare slots first proposed stay unused (see S5).
     - Model check that every edge has exactly one slot and every slot at most one edge (passes), run singles (passes)
   * - R2
     - A write 12 cycles after its read needs SRAM to lane to SRAM in one cycle, about 1,120 ps at SS with LVT. With one pipeline register the write of a slot meets the next group's read in the same half twice a group, which costs 166 cycles a pass and pushes four iterations past the window budget.
     - Serious
     - Directions alternate plus and minus, and each write lands exactly 14 cycles after its read, in the half that the current read does not use. The in-place visibility rule is stated (section Schedule).
     - Bank-access assertion in every run (passes), pass-length assertion of at most 1,010 cycles in run workload (passes)
   * - R3
     - Growth stops just under its own limit and leaves an even cluster of 500 to 1,000 vertices. Forest, bitmap updates and peeling then take 1,500 to 2,000 cycles and the window ends past 10,000 cycles. A cluster can also outgrow the 1,024-entry queue.
     - Serious
     - A total-time guard over growth, peeling and the mask sweep, with list and queue limits, a peeling fallback for the odd clusters of a cut window, and one mask sweep (sections Budget guard and Peeling and masks).
     - Run burst, which checks every window against the budget and the model's bound and CUT above 0 (passes). It includes windows in which growth without the guard would build a cluster of 1,320 vertices, larger than the queue, and the guard cuts them in time (passes). The queue-limit rule itself never decides first, because the cost rule always cuts earlier
   * - R4
     - At power-up the sequencer resets to idle and closes the root gates two cycles later, so ``corr_valid`` and ``syn_ready`` on gated branches never see a clock edge and stay unknown. With the divider held during both resets, the register port's synchronous reset gets no edge either.
     - Serious
     - The synchronised core reset forces every root gate and SRAM clock path on, the divider never stops, and each reset's minimum length covers its synchroniser, gate and pipeline (section Resets).
     - Four-state reset simulation (``make reset-xcheck``, passes at bfa018c), run resets (passes)
   * - R5
     - A 23-round shot closes with a window that can start only after the previous decode, about 9,400 cycles later, so a window time counted from its last round reads about 17,900 cycles. Back-to-back 3-round shots need a window every 2,700 cycles, while a full BP sweep costs 3,200. The closing window's lattice also spans rounds that it does not hold.
     - Serious
     - Window time runs from decode start. BP groups and the guard scale with the rounds held, and the lattice ends at the last held round. The closing window waits while the stream stalls, and stalls are counted.
     - Run shots (passes)
   * - R6
     - Messages are updated in place and never cleared, so about half of the first pass's partner reads return the previous window's messages, unknown after power-up. A snapshot of 660 words leaves B's record with the previous window's parent.
     - Serious
     - Pass 0 reads no partner and takes it as 0, and the snapshot writes 661 words, B's included.
     - Run chains (passes), run iter1 (passes), four-state reset simulation (passes at bfa018c)
   * - R7
     - One X error on data qubit (2, 1) gives events at detectors ``60t + 10`` and ``60t + 15``. Both grow the shared edge in one step, and two read-modify-writes of one word in flight together each add 1 to the value read before the other's write, so the support rises by 1 instead of 2.
     - Serious
     - An edge bank is never read while its write is pending, so two updates of one word land one after the other (section Lanes and banks), and the outcome is stated (interface specification, section Where requests meet).
     - Run singles (passes), pending-write assertion in every run (passes)
   * - R8
     - Errors on data qubits (2, 1) and (3, 1) give events at detectors 10 and 20. The second union writes cluster parity 0 into record 10, so a tree peeled from 20 reads event 0 there and leaves both errors uncorrected.
     - Serious
     - The snapshot writes each vertex's event into a bit that never changes, apart from the cluster parity held at the root (section Layouts).
     - Run chains (passes)
   * - R9
     - 53% of 5,500 and 12,290 um2 gives a core of 149.6 by 224.4 um, and five macro rows of 42 um plus a 15 um band need 225 um before any halo. A netlist 10% smaller leaves the stack 4 um too tall.
     - Serious
     - The 256x64 macros stand in columns of four (168 um), and the 256x32 macros are islands in the channels with rows of at least 14 um on both sides, which leaves about 50 um for the bands (section Floorplan).
     - Floorplan check in CI on the placed design (passes), outline recomputed at RTL freeze (156.276 by 234.360 um, commit b3fb634)
   * - M1
     - Eight growth lanes against four single-port edge banks give at most two support updates a cycle.
     - Minor
     - The rate is stated and the guard's cost model assumes it.
     - Window time in run burst (passes)
   * - M2
     - The last BP group, detectors 1,312 to 1,327, would write word 165 of a half, which is word 0 of the next array.
     - Minor
     - Lanes 8 to 15 of that group write nothing.
     - Bank-access assertion and model comparison in every run (passes)
   * - M3
     - Only M6 crosses the macro columns east to west.
     - Minor
     - West and east pins are on M6.
     - Floorplan check of pin sides and layers (passes)
   * - M4
     - An RVT clock tree estimates at about 415 ps, above the insertion limit.
     - Minor
     - Clock cells are LVT and the tree is routed on M5 to M7.
     - Insertion-delay report per macro group and branch (``make measure``, 299 ps on core_clk and 283 ps on axi_clk at bfa018c)
   * - M5
     - Macros on branches of more than one gate need hold buffers in front of their 50 ps hold time.
     - Minor
     - Each macro hangs on exactly one root gate.
     - Hold-buffer area measurement (0.71% of cell area at bfa018c)
   * - M6
     - In ``shift`` the divider's gate is forced on, so a divided clock in the shift constraints would be wrong.
     - Minor
     - The shift constraints create no divided or forwarded clock, and the ``axi_clk`` limits bind only in ``func``.
     - Shift-mode timing at sign-off (passes at bfa018c), scan shift simulation through all 16 chains (passes)
   * - M7
     - The first plan's size bound of 100,000 cells was twice the estimate.
     - Minor
     - None needed, because synthesis settings alone move the count by half. The first synthesis sets the estimate.
     - First synthesis, about 62,000 cells including buffers at ``BP_LANES = 16``, the placed count of the trial netlist. The exact figure goes to the run records
   * - M8
     - The plan left open what the receiver sees when a core reset drops ``corr_valid`` mid-transfer, a first round after reset without the first-round marker, an iteration count of 0 or above 4, and how the 16 priors change together.
     - Minor
     - Each outcome is stated (interface specification, section Where requests meet), and a LOAD bit moves the priors together.
     - Runs resets, shots and axi (pass)
   * - S1
     - An open window had no boundary after its newest round. A measurement fault in that round leaves one event whose partner arrives only with the next round, so growth in this window cannot pair it.
     - Serious
     - Time and hook edges from the newest round of an open window end on the boundary (classes 14 and 15, section Edges of a window).
     - Run open_end (passes)
   * - S2
     - Vertices of an even cluster left the growth list. When a later merge made the cluster odd again, those vertices were not listed and did not grow.
     - Serious
     - Every unbounded vertex with ungrown edges stays listed whatever its cluster's parity (section Growth steps).
     - Run open_end (passes)
   * - S3
     - After a stall the waiting rounds arrive in consecutive cycles and could overwrite round slots that the snapshot was still copying.
     - Serious
     - A slot is released only after the snapshot has copied it (section Window and ingest).
     - Run shots (passes)
   * - S4
     - With one iteration the only pass starts from zero partner messages, so every weight carried the evidence of one endpoint only.
     - Serious
     - A posterior sweep after pass 0 forms the weights from both endpoints, at the cost of one more pass (section Weights).
     - Run iter1 (passes)
   * - S5
     - The mask sweep covered only the slots of the committed rounds, so a boundary edge kept in a spare slot never reached a mask and a single error on its qubit went uncorrected.
     - Serious
     - Those edges take their detector's hook slot that never holds an edge, which the sweep covers (section Edge slots).
     - Run singles (passes)
   * - D1
     - The first budget guard cut about a third of ordinary windows at a physical error rate of 0.1%. The second guard did not bound a large first step.
     - Serious
     - A probe after classify counts the edges that can grow in the step, and the check uses that count for the growth, the next list, the next classify and peeling (sections Growth steps and Budget guard). The limits that remain are stated there.
     - Model checks of the guard formula, the guard logs and the bound under random priors (pass), run workload with no cut (passes), run burst (passes)
   * - D2
     - With 1,000 ps in and 1,000 ps out of the 2,222 ps register-port period, too little time was left for ``awready`` and ``wready`` to follow ``awvalid`` and ``wvalid`` in the same cycle.
     - Serious
     - The ready outputs are formed from registers alone, and AW and W are taken in the same cycle or in different cycles in either order (interface specification, section Register port).
     - Run axi (passes), register-port timing at sign-off (passes at bfa018c)
   * - G1
     - The overload check charged 42 cycles an event, while the growth check at step 0 charges 62 an event and 56 a probe count. An open window of 150 events at ITER 3 was reduced to two iterations (``X(2) = 9,216``) and then cut at step 0 with an estimate of 12,256, and a window of 100 events at ITER 3 or 4 ran its full count and was cut at step 0. Every reduced window was cut at step 0, so the limit tables were wrong and SKIPPED missed windows whose masks were all zero.
     - Serious
     - The overload estimate is now the step-0 growth estimate. The iterations come from it with an allowance of 1.25 probe counts an event, and a window is skipped only above the limit at which step 0 cannot grow even with no probe count (section Overload check). Skips start at 109 to 113 events for 22 rounds.
     - Model checks of the limits on both sides of each threshold and of step 0 growing within the allowance (pass at 1a92d20), run burst with two reduced windows (passes at ca50913), and the threshold windows in run burst, each on both sides of its limit (pass at cd0eaed)
   * - G2
     - The probe charge for the next step cut about 30% more of the event count that can grow, and no quality figure at a realistic error rate was given.
     - Moderate
     - The fractions cut, reduced and skipped at 0.1% and 0.3% are stated (section Outcomes at the target error rates). At 0.3% about one window in six is still cut. No cheaper bound was adopted, because the real probe cycles have not been measured.
     - The model's ``guard_rates.py`` at 1a92d20
   * - G3
     - REDUCED and STATUS bit 4 were defined against ITER, which can change while a window decodes, and a skipped window's bit 4 and counters were not given.
     - Moderate
     - Both are defined against the window's copy of ITER. A skipped window sets bit 3, clears bit 4 and counts in SKIPPED alone (interface specification, section Register port).
     - Bench checks of STATUS bits 3 and 4, SKIPPED and REDUCED after every window of every stream run, and of the register map in run axi (pass at cd0eaed)
   * - G4
     - The width of the growth estimate was not given. Within a decoded window its growth terms reach about 173,000, so a 16-bit sum wraps, for example from 65,884 to 348 for an open window of 100 events at two iterations with all weights 1 and ``g = 1,013``.
     - Minor
     - The growth terms take 19 bits and the sum 22, which holds every value of the inputs (section Growth check). The RTL forms them at these widths.
     - Synthesis and the equivalence proof of its netlist (pass at ca50913)
   * - G5
     - The window time was not defined at the threshold, and the next decode could start only one cycle after the end of the previous one, so a stream of 9,900-cycle windows fell behind by a cycle a window.
     - Minor
     - LAST_TIME is ``c1 - c0 + 2``, and the sequencer takes a pending window in the cycle in which the previous decode ends, so the next window can start in cycle ``c0`` plus the window time (section Window and ingest).
     - LAST_TIME checks of every bench run against the port's cycles, and the window time at the ports against 9,900 cycles and the model's bound (pass at cd0eaed in all 12 runs)
   * - G6
     - Guard rules 3 to 5, the overflow of ``L(0)`` and entries stamped but not written can never act with the present constants, and the text said both that only ``L(0)`` overflows and that a decoded window never overflows it.
     - Minor
     - The rules stay as a safeguard for retuned constants, and the text says that they never act. Assertions in the sequencer fail a run in which a check sees an overflowed list or rule 4 or 5 would cut without rule 6 (sections Growth steps and Growth check).
     - Assertions active in every bench run (none fired at ca50913)
   * - P1
     - The r03 record put the idle figure down to leakage, reading 2.48 mW of leakage in the sign-off power report at TT. That leakage is the SRAM macros': the kit's Liberty gives each fakeram macro 128.9 uW, 2.45 mW for the 19. Standard cells leaked 0.28 mW at SS in the idle window, a fifth of the idle figure.
     - Moderate
     - The r03 record and the open list are corrected, and the measurement reports standard-cell leakage by threshold class at SS and TT.
     - ``make measure`` leakage rows (run r04)
   * - P2
     - The measurement's own gate simulation of the workload failed the bench's mask checks (17 errors, first at cycle 25161) while the sign-off gate simulation passed, and the script still printed a ratio.
     - Serious
     - The script's cell models are written from the kit's Liberty functions, since the kit's Verilog register primitives failed in the two-state simulator. A failing bench gives no figure. The idle and busy windows are defined in the specification (section Targets, Idle power).
     - ``make measure`` with the bench passing on the netlist (run r04); seen to fail on a netlist with one output buffer swapped for an inverter
   * - P3
     - Idle over busy standard-cell power was 29.0% at SS on r03 (corrected measurement), against 15%. The sequencer's 594 registers on the free core clock and the register port's 316 on the divided clock took every edge while the stream was paused.
     - Serious
     - Decode-time sequencer registers hang on the back-end and ingest branches, and a gate under the divider clocks the prior and iteration storage (section Clocks). A recovery stage after routing moves LVT and SLVT cells to a higher threshold where the slack allows.
     - ``make measure`` (6.81% at SS and 4.02% at TT in run r04); bench checks that every gate enable is low while the tile idles and that a pending window opens the ingest gate (``make bench``, passes)
   * - P4
     - The guard bounded the window time only while the events alone could be peeled in time. A closing window of 22 rounds at three iterations passed 9,900 cycles with more than about 137 events, and the cut step's probe was covered by RESERVE alone (52 cycles past the last estimate in 1 of 46 random-prior windows of the model).
     - Serious
     - An overload check from the event count before BP runs fewer iterations or skips the decode with all-zero masks, counted in SKIPPED and REDUCED, and the growth estimate charges the next step's probe (section Budget guard). Findings G1 to G6 cover the review of this change.
     - Runs burst (thresholds, dense shots), long_list (every detector set, skipped window), shots (80 random-prior shots, each window within 9,900 cycles at the ports); model sweep of 240 windows (all pass)
   * - P5
     - Equivalence was proved with golden X as don't-care, because the reference had 159 X findings from reads past array ends in the lattice tables and the ingest ring.
     - Moderate
     - The lattice tables are padded to their index range and the ring is read through a padded copy, with the function unchanged. The proofs run without the setting.
     - ``make equiv-synth`` and ``make equiv-place`` (equivalent), the sign-off rtl and equiv checks
   * - P6
     - In the four-state simulator every bench run printed BENCH PASS and exited 1, because the vertex banks' enables were still unknown at the first reset edge and the SRAM models flag unknown controls. The failing run was listed nowhere.
     - Moderate
     - SRAM controls must be known from the first core edge with reset applied (section Resets). The vertex-bank enables are gated by the reset, the testbench asserts the rule, and the models' own check starts at the first known enable.
     - ``make bench-4state`` (12 of 12 exit 0); seen to fail with a forced unknown enable during reset
   * - P7
     - A lost hold of lane 0's east boundary weight (a control mutant) was caught only through a register's power-up value with one seed.
     - Minor
     - Run east_boundary makes that weight decide the correction for every power-up value.
     - The sign-off mutant run (caught by east_boundary), the mutation by hand for all 16 power-up values
   * - P8
     - Rebuilds were decided by file dates, so a fresh checkout over a kept build folder redid every stage.
     - Minor
     - Each stage depends on a signature of its inputs' content (``scripts/signature.sh``).
     - A fresh clone over a built folder redoes nothing, and an edited comment in the clock-tree stage redoes that stage and those after it
   * - P9
     - The layout picture drew all standard cells in one colour, so the units could not be told apart.
     - Minor
     - The picture colours cells by unit and labels the macro groups, root clock gates and pins.
     - ``runs/img/r03-final-units.png`` and the pictures of later runs
   * - V1
     - Mutant 104, bit 6 of the growth list's ``fetch_word`` stuck at 0, reads list entries 128 to 255 from words 0 to 63. Run long_list held a list of 129 entries, but its outcome did not depend on entry 128, so every run passed.
     - Minor
     - None needed in the RTL. Run long_list has a second window with 128 isolated events and a lone event at entry 128, next to the west boundary, whose light boundary edge grows in step 0. Its round 8 correction needs the read of list word 64.
     - Run long_list (passes at b267ed5, and fails at mask 17, window 1 round 8, with the mutation applied to a copy of the RTL)
   * - V2
     - Mutant 105 holds lane 2's ``lookup_exists`` at 1 whenever the lookup stage does not load. A lane whose lookup stage waits with a missing direction then passes that direction on as existing, and reads and can grow the edge in slot 0. No run held lane 2 at a missing direction where that edge could grow.
     - Minor
     - None needed in the RTL. Run long_list has a third window, eight events over two rounds at the default priors, whose growth holds lanes at the missing minus directions of round 0 and plus directions of round 1.
     - Run long_list (passes at b267ed5, and fails at mask 19, window 2 round 1, with the mutation applied to a copy of the RTL)
   * - V3
     - Mutant 107, the ``!check_answer`` term of ``check_start`` in the sequencer stuck at 1. None, because the term is redundant. Growth raises ``gs_check`` only on entering its wait phase and leaves that phase only after ``gs_go`` or ``gs_stop``, which follow ``check_answer`` by a cycle. The check pipeline therefore holds one request, and ``check_answer`` is never high together with ``gs_check`` or ``check_wait``.
     - None
     - No test can catch an equivalent mutant. The sign-off proof lists a mutant that it has not decided within about a minute as a survivor.
     - ``make formal`` at b66ba9d: the growth handshake and the sequencer's invariant are each proved by induction, and the sequencer's proof without the handshake assumption fails at step 4. The function-only mutant runs at 0352035 and at b267ed5, the second with four more bench processes running and a load average of about 15 on 15 cores, each proved it equivalent, as did a whole sign-off run of release 1.0 at 0352035. The whole sign-off run of the release 1.1 run r09 (release 1.0 configuration, commit 0e4be24, with about 20 processes on 15 cores) listed it as a survivor again, so its proof is left undecided under load, and the ECO's run of the same record set it aside
   * - E1
     - The interface's table of outcomes said that a window above its limit runs the largest lower iteration count that fits, or is skipped when none fits. An open window at ITER 3 with 100 events fits no likely limit, so a testbench written from that row expects a skip, while the specification runs two iterations (rule 2, ``X(2) = 6,856``). At 70 events ``X(3)`` fits, and the row predicts three iterations where the specification runs two.
     - Moderate
     - The interface's row states the three rules of section Overload check and that ITER 1 or 2 never reduces a window.
     - Run burst, which sends windows on both sides of each limit and compares masks, REDUCED and SKIPPED with the model (release 1.1 sign-off run)
   * - E2
     - A window cut at step 0 sends all-zero masks like a skipped window but counts only in CUT, and the changed interface paragraph claimed a STATUS bit for every decision. An open window at ITER 3 with 100 events and 90 probe pairs one half-edge short has the step-0 estimate 9,916 and is cut, with STATUS bit 4 set and SKIPPED unchanged. CUT also counts at the check, before the window's masks, unlike the registers that change with the last mask.
     - Moderate
     - The register map of release 1.0 is kept, because the ECO should not add registers to the register port. The interface now says that no STATUS bit marks a cut, that a cut at step 0 sends all-zero masks and counts only in CUT, and that CUT counts at the cut. The targets allow no cut at step 0 at 0.3%.
     - Run rate_0p3, which reads CUT, REDUCED and SKIPPED and prints the cuts at step 0 (release 1.1 sign-off run)
   * - E3
     - The growth estimate was said to take 20 bits. With 13-bit probe counts, 10-bit list counts, an 11-bit ``Q`` and ``C = 22`` it is at most 354,228, which takes 19 bits.
     - Minor
     - The text says 19 bits. The sequencer's 22-bit sum has room to spare.
     - Model test of the estimate's range
   * - E4
     - The scan limit took 238 events as the most that a decoded window can hold. A window of one round has only 60 detectors, and the largest decoded window is a closing window of four rounds with 230 events.
     - Minor
     - The figures say 230 events and a scan of 257 cycles, which the slack of ``K1`` still covers.
     - Run long_list, whose windows of every detector set are checked against the model's bound
   * - E5
     - The window schedule said that BP is started in the overload check's cycle whatever the decision. A skipped window would then run BP for 3,038 cycles while the next window's snapshot writes the vertex banks.
     - Minor
     - The text says that BP starts unless the decode is skipped, which the sequencer already does.
     - Run burst, with skipped windows followed by pending windows (passes in every release)
   * - E6
     - The outcomes text blamed the cuts at 0.5% on classify cycles accumulated over many steps, but 76 of 122 are at step 0, where nothing has accumulated. They are windows above the likely limit of three iterations whose step-0 probe charge passes the allowance of 49 cycles an event.
     - Minor
     - The text gives both causes. A higher allowance reduces more windows at 0.3% (11 of 400 at 55) and barely changes the cuts at step 0 at 0.5% (75), so 49 stays. The rate 0.5% has no target.
     - ``model/guard_rates.py`` (release 1.1 figures in section Outcomes at the target error rates)
   * - V4
     - Mutant 28 of the ECO's sign-off holds bit 3 of the sequencer's ``check_g`` at 1 where ``grown_reach`` is formed (release 1.1 RTL). It raises the growth estimate by at most 28 cycles, which changes a decision only for a window whose estimate lies that close under the budget with bit 3 of its probe count clear. No bench run holds such a window, so the mutant survives.
     - Minor
     - None in the RTL. Run worst holds a closing window of 6 rounds whose first growth check lands 13 cycles under the budget with ``g = 192`` and ``g1 = 133``, both with bit 3 clear.
     - Run worst (passes). With bit 3 of ``check_g`` or of ``check_g1`` held at 1 it fails, on copies of both the release 1.1 and the release 1.2 RTL. The sign-off mutant run of release 1.2, planned. The ECO's sign-off run at commit 2ba60a9 caught 27 of 30 mutants and 18 of 20 in control logic, above the bars of 26 and 14
   * - F1
     - BUDGET took values up to 16,383 with OKAY while the guard plans every window to 9,900. At BUDGET 16,383 an open window admitted at a model cost near 9,900 whose growth steps meet bank conflicts has ``D = 16,383 - 194 = 16,189`` and can end at cycle 16,383 with ``corr_ready`` high, so rounds pile up. The interface's promise of no stall and the guard's "budget of 9,900" no longer held.
     - Major
     - BUDGET takes 4,245 to 9,900, and a write outside that range leaves it unchanged and gets SLVERR. The guard's text says that it plans to 9,900, the highest BUDGET.
     - Model test ``test_budget_register`` (writes of 9,901 and 16,383 refused, passes, and fails with the old upper end). Run axi checks BUDGET's reset value, the range 4,245 to 9,900 with SLVERR outside it, the rule of both strobes and that DEADLINE is read-only (passes, and fails with BUDGET taking 9,901)
   * - F2
     - The find depth of Limits could not occur. Every admitted check has ``Q + g1 <= 442``, so no set holds 512 vertices besides B, and the depth is at most 8 without B and 9 with B (a find of 29 cycles, not 35). Section Union and find gave a size rule with ties to the lower index, which B (1,320) would lose, while Limits said that B wins every union.
     - Moderate
     - Both sections state the RTL's rule (``ufd_uf``): B wins every union it takes part in, otherwise the larger set's root, and on equal sizes the lower index. Limits derives the depths 8 and 9 from that rule and the guard's cap, and says that the deadline bounds the window time whatever the depth. Union order is free and classify compresses paths, so syndromes cannot force depth 9. A unit testbench of the engine forces it, and no formal property of that depth is planned.
     - Run worst, with clusters that merge in pairs of equal size (passes). Its deepest find walked 5 hops and its longest union-find request took 18 cycles, so the syndromes did not reach the guard's bound of 8 hops without B or 9 with B. Testbench ``tests/uf_depth_tb.sv`` (``make uf-depth`` at commit 4396871 on the release 1.2 RTL, passes, and also passes on the release 1.0 engine) starts from the snapshot's records and builds binomial trees of 256 vertices by unions through the engine's request port alone. It reaches depth 8 without B and depth 9 under B, and the deepest finds take 26 and 29 cycles from the port's handshake to ``found_valid``, exactly ``2 + 3d``, because each path lies in one vertex bank. Each find leaves its path pointing at the root, and a second find takes 4 cycles. It fails with ``+cost_offset=1``, and on a copy of the engine whose compression writes back the old parent
   * - F3
     - The interface promised no stall at one round every 1 us. A shot of 23 rounds followed by a shot in the next slot stalls: the 23rd round's marker leaves a closing window pending, and the ingest takes nothing until it starts, so the next shot's first round waits for the open window before it, at least 1,728 cycles at ITER 3.
     - Moderate
     - The promise covers a stream of open windows. Both documents state the stall after a last-round marker and bound it by BUDGET + 2 cycles of the marker round, plus backpressure cycles (section Window and ingest).
     - Run deadline offers a round at once after a last-round marker, and every bench run checks the stall after each marker against the bound, 44 times in run rate_0p3 (passes, and fails with the bound tightened)
   * - F4
     - The sweep's reads were not defined. Read round by round with one held word, a word holding the end of round ``t`` and the start of ``t + 1`` would be read twice, 180 reads for ``C = 11`` and a sweep of 410 cycles for ``C = 22``, above ``TAIL(22) = 381``.
     - Minor
     - The text now says what the RTL (``ufd_peel``) does. Each array keeps its own word pointer, so every word is read once for each array with committed bits in it, bits of the next round go to the next round's mask, and bits of another array or beyond the committed rounds are masked off at the read. ``W(C)`` counts those reads.
     - Model test ``test_deadline_bounds`` (``W(C)`` of 16, 128 and 252). The sweep bound assertion in run deadline (passes, and fails with the bound tightened and with the deadline allowed to fire during the sweep). The peeling unit's assertion that the deadline fires only before the sweep (``ufd_peel``) passes in run deadline after run open_end at commit 2c2e036. On a copy whose sequencer arms the deadline for the whole peeling phase, with the ``before_sweep`` term of ``deadline_armed`` dropped, it fails there with "deadline fires after the window's sweep has begun" and exit status 1. The bench runner, given run deadline alone, fails that run with the same message
   * - F5
     - The skipped window's time was given as ``171 + C`` (Measured cycles) and ``172 + C`` (Cycle bounds, Window schedule), and the overload decision's cycle, said to follow the snapshot's last write, implied ``173 + C``.
     - Minor
     - The snapshot's last bank write, ``snap_done`` and the overload decision fall in ``c0 + 168``, and ``peel_start`` is high in ``c0 + 169``, so the window takes ``172 + C``. Run r07 counted ``171 + C`` from the ``decode_start`` cycle, and the measured row now says so.
     - Model test ``test_deadline_bounds`` (skipped times 173, 183 and 194), the cycle trace of run r07
   * - F6
     - CUT in a deadline window was stated two ways ("before the deadline fired" and "in cycle ``f + 1`` or earlier"). The interface said that a model can reproduce every guard decision, which does not hold for CUT in a deadline window, and the check that every window ends within BUDGET left out backpressure.
     - Minor
     - Both documents use the ``f + 1`` wording. The bench allows a CUT increment in a deadline window only where the model cuts it. The interface names that exception, and the BUDGET check leaves out cycles with ``corr_valid`` high and ``corr_ready`` low.
     - Model test ``test_deadline_window`` (CUT range). The CUT rule in run deadline, and run deadline_backpressure, which drops ``corr_ready`` at random (up to 331 held cycles in one abort path) and meets ``C + 5`` with the held cycles left out (pass)
   * - F7
     - The back-end gate's enable was said to clear when the last mask is taken (``c1``), but DEADLINE, the flags, LAST_TIME and STATUS take new values in ``c1 + 2`` on that branch.
     - Minor
     - ``en_backend`` is cleared by the edge at the end of ``c1 + 2`` unless the next window is taken then. That edge still passes the gate, is the last the branch receives, and loads the counters (``ufd_ctrl``).
     - DEADLINE, STATUS and LAST_TIME read after every window of run deadline, and DEADLINE cleared by a core reset with BUDGET kept in runs resets and deadline (pass, and fail with STATUS bit 5 never clearing). The sequencer's assertion that the deadline fires once in a window (``ufd_ctrl``) passes in run deadline after run open_end at commit 2c2e036. On a copy whose fire does not set the skip flag it fails there in the cycle after the first fire with "deadline fires twice in one window" and exit status 1. The bench runner, given run deadline alone, fails that run with the same message
   * - F8
     - Limits gave 257 cycles for a scan of 230 events, where ``167 + 28 x 3 + 2 = 253``. The specification put the copy of BUDGET and ITER in ``c0`` and the interface in the cycle in which decode starts, which is ``c0 + 1``.
     - Minor
     - The text says 253 cycles. Both documents say that the copy is taken at the end of ``c0``, one cycle before decode starts (``ufd_ctrl``).
     - Run deadline writes BUDGET while a window decodes, which keeps its copy, and well before the next window's start, which takes the new value (passes). No test writes BUDGET in the copy cycle itself, at the end of ``c0``
   * - C1
     - The requirements fix the outline by a starting utilisation of 53%, and the targets hold the floorplan to it, but release 1.2's netlist at 53% needs 37,072 um2, more than the 28,000 um2 tile slot of the chip's array. The compact outline reaches 70.18%.
     - Serious
     - The slot sets release 2.0's outline. Section Compact floorplan says so, release 1.x keeps 53%, and release 2.0's floorplan check and utilisation measurement hold 70% instead (compact settings). The departure from the requirements' 53% is listed as open in the README.
     - Sign-off goals ``die_area_um2`` (27,998, at most 28,000) and ``die_aspect`` (1.500) pass in run r12. The floorplan check passes at 70.18% with the compact settings and fails with release 1.x's 53% on the same layout
   * - C2
     - Root gates at the centres of their branches lengthen the ungated trunk. The back-end branch holds 533 sequencer flops near the north band, so from a back-end gate in the lower channels the tree runs back up, 307 to 324 um from the pin, and the estimate of 285 ps from distance alone no longer holds. ``syn_ready``'s output budget loses the same delay.
     - Serious
     - The estimate now follows the longest path through the gate and expects release 1.x's 325 ps, the tree stage reports it, and the gates go back beside the pin if it passes 350 ps. Gating stays at the root of the tree (section Compact floorplan, Clock tree).
     - Run r12: insertion 314.4 ps on ``core_clk`` (back-end branch) and 297.4 ps on ``axi_clk``, skew 34.0 ps. ``syn_ready``'s output setup at FF +334 ps, every output setup and hold met at all corners (sign-off slack)
   * - C3
     - The IR estimate scaled r11's 2.06% by the area alone, while the cells fill 57% of the area outside the macros against 37% in r11, so the rails and the M5 and M6 straps carry up to 1.55 times the current. Halving the M9 pitch only helps if the chip grid lands on every M9 strap, and the text named M7 straps that the release 1.x section did not mention.
     - Serious
     - The estimate now spans 2.7 to 3.2%. The M8 and M9 mesh is halved to 10.8 um and the feed-point assumption goes to the integration notes. The release 1.x power grid section now names its M7 straps. The first routed layout's sign-off IR analysis decides whether M7 must follow.
     - Run r12: static IR drop 1.30% on VDD (at boundary list 1) and 1.06% on VSS, against 2.06% and 1.28% in r11, so M7 stays at 21.6 um
   * - C4
     - A centred island leaves 11.2 um of rows on its pin side, where its 75 pins and the 139 of the facing 256x64 macro meet: 214 pins against 219 free M5 tracks (98%).
     - Serious
     - Each island stands off centre with 10.0 um behind it and 12.5 um on its pin side (245 free M5 tracks, 87%).
     - The floorplan log of run r12 (10.01 and 12.50 um beside list 0, 12.49 and 10.02 um beside list 1 and the bitmap). Global routing of run r12 had no overflow, and detailed routing ended with no violation
   * - C5
     - A placement density of 0.66 grows by 1.17 through repair and the tree to 77% where units cluster, above the plan's 75%, and the bank merges and hold buffers sit at the macro pins, not spread over the bands.
     - Minor
     - Density 0.64, and the cells without a unit that sit at the macro pins are spread over the channel regions only in the region table.
     - Run r12: utilisation 75.3% after placement, 76.1% at the end, no global-route overflow
   * - C6
     - Every BP lane and growth lane reaches all banks of its group, so the regions "lanes of banks 0, 1, 4, 5" did not exist, and the edge read-modify-write from a west lane to edge bank 3 crosses the centre pair. The register port's stated reason (priors beside BP) was wrong.
     - Minor
     - The section says that the lanes of both channels reach every bank and bounds that path's wire at 137 um against 156 um in release 1.x. The pin map is kept from release 1.x without a further reason.
     - Sign-off setup at SS in run r12: +45.3 ps worst, on a sequencer path
   * - C7
     - Two columns stand off the site grid (51.482 and 119.684 um are not multiples of 0.054 um).
     - Minor
     - No change. Macros need not stand on sites, since rows are cut round each halo, and release 1.x's columns (61.418 and 139.556 um) are off the grid too.
     - Floorplan check of run r12 (columns at the die edges and back to back, no cell in a keep-out) and sign-off placement and DRC pass
   * - C8
     - 136.620 by 204.930 um (2,530 sites, 759 rows) gives 27,997.5 um2 at exactly 1.5, larger than the first choice of 136.404 by 205.200 um.
     - Minor
     - The larger outline is taken.
     - Sign-off goals of run r12 (``die_area_um2`` 27,998, ``die_aspect`` 1.500)
   * - C9
     - Figure slips: 69 north pins where there are 68, 85.08 um for the message rows' 84.54 um, a halo said to clear two rows, and a find-hop span given as the die width.
     - Minor
     - Corrected in the section.
     - The pin counts of run r12's layout picture (north 68, south 131, west 106, east 34)
   * - K1
     - Moving the ingest gate beside the clock pin shortens its own clock latency, against which its enable is checked, by about as much as the 118 um of the trunk (68 to 135 ps), while the enable's wire gains only 20 to 40 ps. The ``syn_valid`` path needed at least +38.4 ps.
     - Serious
     - The gate keeps its place at the centre of its branch. The section gives the path's parts (latency 85.4 ps, setup 41.1 ps, 165 ps in four cells) and the next steps if it stays short: a delay on the gate's clock pin within the enable's hold slack, then the input register and the ready logic on the free branch.
     - Run r16: the ingest gate at the centre of its branch, the enable's path met by +29.4 ps at SS (sign-off's worst setup path), with synthesis at 1,000 ps, LVT and SLVT input buffers. The fallbacks were not needed
   * - K2
     - Static IR drop had no plan: the macros draw 39.55 mW at 1 GHz against 35.6 mW, and the tile's current rises by about 11%.
     - Serious
     - The section gives r13's 1.30% and 1.06% and the expected 1.45% and 1.18%, with the grade's macro powers in the sign-off configuration.
     - Run r16: 1.43% on VDD and 1.17% on VSS (sign-off IR check, grade's macro powers)
   * - K3
     - The TT corner and the hold-buffer share had no plan, while the SRAMs' typical-only view makes neither SS nor FF bound TT.
     - Serious
     - The section states that sign-off times SS, TT and FF in both modes, and gives r13's hold-buffer share (0.91%).
     - Run r16: sign-off's slack check at SS, TT and FF in both modes (setup +115.7 ps and hold +11.7 ps at TT), hold buffers 0.45% of cell area (target measurement)
   * - K4
     - The full-load figure scaled every busy term by 1.111, which holds only for rounds 900 cycles apart. With a qubit cycle of 1 us the gated branches' power stays, full load is 5.65 mW, and r13 with every RVT cell at LVT would leak 0.556 mW, over the allowance.
     - Serious
     - The budget is derived for 1 us rounds (leakage at most 0.543 mW with 15% of the idle budget held back, 410 uW on recovery's basis), LVT is no longer called unbounded, and the bench's 900-cycle rounds are listed as a limit of the locked testbench.
     - Run r16: threshold recovery's leakage 178.5 uW against 410 uW, idle window 236.4 uW at SS, idle ratio 7.31% at SS
   * - K5
     - The reserve of "15% of the idle budget" did not match the 0.60 mW figure, which was 85% of 0.712 mW.
     - Minor
     - The reserve is now the ratio of 12.75%, and the budgets follow from it.
     - Section 1 GHz grade, Thresholds and the idle budget
   * - K6
     - A skew bound of 40 ps buys no setup, since r13's tree reached 33.9 ps under the bound of 50, and where it binds it adds delay buffers at early sinks, the free branch's among them.
     - Minor
     - The bound stays 50 ps.
     - Run r16: skew 26.7 ps with the bound of 50 ps
   * - K7
     - The fallback patches that add or move registers (precomputed sums, duplicated tags) had no equivalence plan.
     - Minor
     - Duplicates are named after their originals for the equivalence check, and where registers move, every bench run must give release 2.0's cycle trace, masks and register reads.
     - Section 1 GHz grade, Paths short at 1,000 ps
   * - K8
     - The case against fences called the long-wire classes macro-to-register spans, while the BP lanes (388 um), growth lanes (309 um), peeling (251 um) and the sequencer's reach into growth (251 um) are register to register.
     - Minor
     - The section now names them, says why fences would not shorten them, and the run records give where their launching registers were placed.
     - Run r16's region table (section 1 GHz grade, Regions); every class of run r14 met without a placement guide
   * - K9
     - The find hop's budget at 1,000 ps (699 ps) was not given, and the SRAM-bound figures were not marked as estimates.
     - Minor
     - Both are in the table of figures that change with the period.
     - Section 1 GHz grade, Clocks and port timing
   * - K10
     - Clock-dependent figures kept release 2.0's values: the time inside the tile at the ports (357, 522 and 967 ps), the shortest resets (8.0 ns), the open-window spacing (11,000 cycles at 1 us rounds).
     - Minor
     - A table of the figures that change with the period.
     - Section 1 GHz grade, Clocks and port timing
   * - K11
     - The growth at synthesis was given on the synthesis tool's area with the macros in (0.3%), while the standard cells grow by 0.9%.
     - Minor
     - The section gives the standard cells' growth at the floorplan stage.
     - The floorplan log of the grade's first layout (7,422.6 um2 of cells, 70.41%)
   * - L1
     - The tree was said both to see the gates' pins as sinks and to balance gated against ungated flops. Balanced at the gates' pins, the gated flops arrive a gate's delay (38 to 43 ps) after the others, which takes the skew to about 77 ps and costs hold on every path into a gated flop. Balanced at the flops with a stage added, insertion reaches about 344 ps of the 350 ps limit and the SRAM pins clock 43 ps early.
     - Serious
     - The section states that the tree builder balances branches behind gates at the flops, that a gate can stand in for a leaf buffer, and that the SRAM pins join only leaves that drive flops. The tree stage is judged on insertion and skew per branch with the SRAM pins in, and on the mean arrival of gated and ungated flops.
     - The target measurement's tree part on each try's clock-tree stage (``scripts/measure_targets.py --only tree``), and its insertion and skew of the routed try
   * - L2
     - ``syn_valid`` to the ingest root gate's enable was said to be unchanged, but the port's input delay counts from the mean register clock, so each picosecond that the tree adds to the registers comes off its +29.4 ps (about -14 ps with a stage added), and the output ports lose the same.
     - Serious
     - The section gives the dependence, and the tree stage reports the mean register arrival and the slacks from ``syn_valid``, to ``syn_ready`` and to the correction outputs.
     - Tree report of each try's clock-tree stage, sign-off setup at SS
   * - L3
     - The new test-enable net of about 460 loads is constant in every mode, and the plan relied on repair to buffer it, while repair leaves nets under case analysis alone. Unbuffered it would break the 0.32 ns slew limit by far.
     - Serious
     - The placement's repair buffers the net with the case-analysis ports' nets, each try's placement is checked for its tree and slew, and the tree stage holds its buffers with the other case-analysis trees.
     - Placement log of each try, sign-off electrical check
   * - L4
     - Four macro groups waste over 5% of their accesses (message banks 22.3%, edge banks 30.2%, vertex banks 10.9%, peel bitmap 43.0%), the requirement asks for a patch that removes them, and the plan adopted none, dismissing a registered partner filter without a cost figure. The SRAM power by group was not planned.
     - Serious
     - A registered partner filter was costed (3,920 cells), built and laid out, and it met 1,000 ps, but it is not taken because two of its mutants survive (L13). All four groups stay listed as open with their figures and reasons, and the target measurement reports the macros' Liberty power by group.
     - SRAM access counts of the RTL (run r17), ``tb/pending``, target measurement of the release run
   * - L5
     - The plan proved only the synthesised and placed netlists, while the requirement names the final one, which carries the test-enable OR, its buffers, the tree and the hold buffers. It gave no fallback if the sign-off's check cannot follow inferred gates.
     - Minor
     - The final netlist is proved with both test inputs low and its scan outputs left out, and a ``tool:`` pending row stands if the sign-off's check fails on the gates.
     - Equivalence proof of the release run's final netlist (``equiv-final``)
   * - L6
     - The estimate came from a trial with 471 gates and no cap on a gate's width, while the release's synthesis with 16 bits at most gives 460 over the same bits, so the figures are not the release netlist's.
     - Minor
     - The routed tries' measured power decides, on the release's own synthesis. The estimate was not made again.
     - Target measurement of each routed try (runs r18 to r21)
   * - L7
     - 1,410 bits on the gated branches read their own output without a gate, while the plan named only 422 (47 in small groups, 375 with late enables).
     - Minor
     - The section names the other 988 as holds that are no shared enable, and the run record lists them by group.
     - Gating reach of run r17, by register group
   * - L8
     - The gates add about 14 uW of leakage and the removed multiplexers save about 12 uW, so the idle figure would sit at r16's 0.463 mW with no margin before the test-enable tree's buffers.
     - Minor
     - Threshold recovery takes a leakage budget 10 uW under release 2.1's, and the idle figure is read at every routed try.
     - Target measurement of each routed try
   * - L9
     - The power plan left out the patch's own cost. Its 3,627 extra cells leak about 7 to 9 uW in the idle window, most of the 10 uW margin below release 2.1's idle figure, and its 56 flops and 16 lookups switch in every open BP cycle. The 0.6 mW that it saves is macro power, which the standard-cell target does not count.
     - Serious
     - Recovery now also swaps flops, whose clock pin had kept them out, and the buffers behind the inferred gates go to RVT. The idle and busy figures of each routed try include the patch.
     - Target measurement of runs r20 and r21 (idle and busy at SS against release 2.1's)
   * - L10
     - Sixteen ``always_ff`` blocks of the generate loop each wrote one bit of the packed ``lookahead_wanted`` and ``lookahead_neighbour``, which the language forbids for a variable of ``always_ff`` and strict tools reject.
     - Minor
     - The lanes drive wires, and one ``always_ff`` registers both vectors.
     - Sign-off design and bench checks of the patched RTL (``make lp-function``), 12 of 12 runs with the outputs equal in every cycle
   * - L11
     - The OR that forms each lane's detector equals the add only for a power-of-two lane count. With 24 lanes and a base of 24, lane 8 would look up detector 24 instead of 32.
     - Minor
     - The bench's assertion fails on a lane count that is no power of two, as well as on a base that is not a multiple of it.
     - Assertion in ``ufd_bp.sv``, active in every bench run
   * - L12
     - ``mb_ce`` is not held low while the core reset is applied (section Resets), so in a four-state netlist view it is unknown at the first reset edge until ``bank_ce`` is cleared. This holds for release 2.1 too.
     - Minor
     - No change. The patch ANDs a reset register into the enable and makes it no worse, and the first reset edge clears both registers. Listed as open with release 2.1's items.
     - Sign-off gate-level simulations from random starts and from all ones
   * - L13
     - Mutant 20 inverts bit 9 of lane 12's early-lookup detector, and mutant 27 inverts bit 0 of lane 5's early neighbour. Either makes that lane ask for the wrong word or none, but the other lanes of a slot mostly ask for the same words, so no selected word was left unread and every bench output stayed the same. Sign-off caught 25 of 30 mutants, under the bar of 26.
     - Serious
     - Two assertions of the BP unit now check that each lane's early lookup equals its own two cycles later, and that no lane selects a word that was not read, but sign-off's mutant runs build the RTL without assertions, and the second release run on the patch caught 25 of 30 again. The locked testbench cannot be given a run that shows the faults, so release 2.2 takes no RTL patch.
     - Run workload fails on copies of the patched RTL with mutant 20 (lane 12: early lookup 0/1, the lane's own 1/2) and with mutant 27 (lane 5: early lookup 1/0, the lane's own 1/1). Release runs on commits 1fe0e59 and 2047ea9 (run r22), and the release run without the patch
   * - N1
     - The metal revision's low cells were held only in synthesis, so a constant folded into the ``s_axi_rdata[3:0]`` multiplexers, or a low cell replaced by repair, would leave the ID at 0x55462300. The bench and the equivalence proofs would still pass, and the next release's metal change would move a net that reaches no multiplexer.
     - Serious
     - The spare stage marks the eight cells and the bits' nets not to be touched before the first repair. A check of the final netlist reads the ID, then moves every bit, and bit 0 alone, to its high cell in a copy of the netlist and reads 0x5546230F and 0x55462301.
     - ``scripts/metal_rev_check.py`` in ``make spare-checks``, which fails on a copy whose bit 0 is folded to a constant
   * - N2
     - Nothing said how the RTL, the bench and the proofs follow a revision of 1. ``ufd_metal_rev`` wires each bit to its low cell and the bench expects METAL 0, so the next ECO's netlist would fail equivalence and every ID check.
     - Serious
     - The section states that the revision ECO patches ``ufd_metal_rev`` to read the high cell and the bench's expected ID, so that its proofs and bench compare with the new value.
     - Section Spare cells and the metal revision, ID register
   * - N3
     - The revision change was said to stay in M1, V1 and M2 without naming what the frozen check holds or keeping the M2 track above the pair free.
     - Moderate
     - The section names what ``base_layers`` holds (cells and places, fill too). A trial on a copy of the routed database moved bit 0 to its high cell: the router used M1 to M3 near the pair, and the frozen check passed. No spare flop was hooked up in a trial.
     - Run r27's trial ECO: ``PASS  frozen  4 of 4 items passed``, one net rerouted, no routing violation
   * - N4
     - A spare flop stitched into a chain by moving only its SI keeps SE tied low, so in ``shift`` it loads D and every later bit of the chain reads 0.
     - Moderate
     - The section has the ECO join SE to the nearest ``scan_en`` buffer and check that tree's slew and the new SI path's hold.
     - Section Spare cells and the metal revision, Ties, flops and scan
   * - N5
     - The nearest leaf buffer can lie behind another register group's inferred gate, which would clock a new bit only when that group loads, and the stub's wire was left out of the leaf's load.
     - Moderate
     - The ECO takes a leaf of the same root branch that drives ungated flops, or the gate of the group that the new bit joins, counts the stub, holds the bit's value with a spare gate, and times the leaf again at SS and FF.
     - Section Spare cells and the metal revision, Ties, flops and scan
   * - N6
     - A keep-out of 1.5 um round each gate does not keep the groups out of the gates' clusters, whose 16 flops reach about 1.5 um from their gate.
     - Moderate
     - The keep-out is the box of each inferred gate's flops after global placement grown by 0.5 um, for gates whose flops lie within 10 um, and 1.5 um round the others. A group falls back to a spot in a cluster only where no clear spot lies within its radius.
     - Placement log of each try from try 2 (38% of the free spots lie in clusters)
   * - N7
     - The distance and reach were not defined: a 24 um grid leaves a cell corner 24 um from every grid point in Manhattan distance, and "within 12 um of a register group" had no reference point.
     - Moderate
     - The section defines both as straight-line distances between cell centres, as the targets read, with the register group at its flops' centroid, and notes that the Manhattan wire can be 1.4 times as long.
     - Target measurement of each try (worst and 95th-percentile distance, reach by register group)
   * - N8
     - The reason given for keeping the scan inputs' fixed ``HB4xp67`` cells did not hold. The flow and sign-off read the same constraints and differ only in the corners that the flow loads, and release 2.3's gap was unknown.
     - Moderate
     - The flow reads the constraints before a stage's parasitics, so its reference register is chosen on other arrivals (181.7 against sign-off's 168.3 ps at FF on a routed try). Before hold repair the flow now adds a minimum delay from the register nearest the mean at FF, found once the parasitics are in, and the scan inputs take plain buffers.
     - Sign-off hold at FF: -0.5 ps on ``scan_in[10]`` with plain buffers and the flow's own reference (run r24), met with the added reference (run r25) and in the release run
   * - N9
     - Two control groups gave exactly 24 two-input gates, 8 inverters or buffers and 4 flops, while a new term at a new address takes 30, 11 and 4.
     - Minor
     - The control group holds 8 NAND2, 8 NOR2, 2 AOI22 and 3 inverters, so two give 32, 10 and 4.
     - Target measurement's reach at every register group of the register port and the sequencer
   * - N10
     - The spares' cost was given as 0.6 points of utilisation where it is 0.46 on the 27,998 um2 core, and the plan named neither the release's leakage limit of 410 uW nor r22's recovery figure.
     - Minor
     - The section gives the utilisation on the core, the limit, recovery's own budget of 400 uW and r22's 171.5 uW.
     - Section Spare cells and the metal revision, Cost
   * - N11
     - The bench patch moves the unlisted range from 0x80 to 0x84, which drops the locked check that 0x80 reads SLVERR, and the plan did not list the exception.
     - Minor
     - The section states the exception and its reason. Every other check of the locked bench stays.
     - Bench runs with both patches, 12 of 12, and the ID checks failing on a flipped ID bit, an OKAY write and an OKAY read of 0x84
