============================================
Real cycles of the budget guard's cost terms
============================================

These notes give the cycles that the RTL of release 1.0 really spends on each term of the guard's cost model (specification, section Budget guard), and the outcomes of two retuned guards at physical error rates of 0.1%, 0.3% and 0.5%. The RTL, constraints and sign-off files are those of commit 0d52241. Every figure below comes from the traces of commit 51dc9a5 unless a table says otherwise.

How the cycles were taken
=========================

The trace module ``tb/ufd_cycle_trace.sv`` is bound into the tile testbench and prints one ``CYCLE`` line per event of interest when the run has ``+cycle_trace``. Without that plusarg it prints nothing. It samples at every core edge, before the edge's updates, so each pulse is seen in the cycle in which it is high.

.. list-table::
   :header-rows: 1

   * - Line
     - Signal
     - Fields
   * - ``decode_start``
     - ``ctrl.decode_start``
     - H, C, open window, ITER copy
   * - ``snap_done``
     - ``ctrl.snap_done`` in the snapshot phase
     - E, iterations chosen, skip
   * - ``bp_start``, ``bp_done``, ``grow_start``
     - sequencer pulses
     - 
   * - ``scan_done``
     - ``grow.scan_done``
     - events, rows with an event, scan stall cycles, most events in a row
   * - ``step_start``
     - ``grow.list_restart`` after the scan or in the step-done phase
     - step, entries to classify
   * - ``probe_start``
     - ``grow.probe_start``
     - 
   * - ``gs_check``
     - ``grow.gs_check``
     - n_class, n_active, n_list, g, Q, overflow
   * - ``check_answer``
     - ``ctrl.check_answer``
     - ``used``, ``time_estimate``, the cut rules
   * - ``gs_step_done``
     - ``grow.gs_step_done``
     - n_grown, n_append, Q after the step
   * - ``grow_done``, ``peel_start``, ``peel_begin``
     - pulses
     - 
   * - ``sweep_start``
     - ``peel.sweep_begin``
     - trees, visited vertices, bitmap writes, parity flushes
   * - ``mask``
     - ``peel.hand_over``
     - round, last, bitmap bits consumed so far
   * - ``window_end``
     - ``ctrl.window_end``
     - ``window_time`` and the peeling counts


You run it with

::

   scripts/cycle_trace.sh [RUN ...]          # every run of design.json when none is named
   python3 scripts/cycle_terms.py --json build/cycles/terms.json

The first builds the testbench with the trace bound in (Verilator, 4 threads), runs up to four cases at once and judges each run as ``tb/run_bench.sh`` does. The second reads ``build/cycles/*.trace`` and prints the terms below.

Every run passed with the trace bound in, the twelve runs of design.json and the three new runs ``rate_0p1``, ``rate_0p3`` and ``rate_0p5``. The new cases come from ``model/gen_cases.py`` (``python3 model/gen_cases.py rate_0p3`` writes one case alone). Each holds the 200 shots of 33 rounds that ``model/guard_rates.py`` draws at that rate (seed 9911, reset priors, ITER 3), sent a round every 900 cycles, so each gives 400 windows of 22 rounds. A full regeneration left every existing case byte for byte unchanged. In the testbench the three names are added to the run list and behave as the other stream runs. They are not in design.json, so the sign-off bench does not run them. Each of the three took about 57 s in Verilator, so all 200 shots were simulated at every rate.

The bench checks the RTL against the model on these cases, so the RTL's decisions are the model's: at 0.3% it cuts 72 windows (55 at step 0) and reduces 107, and at 0.5% it cuts 381 (368 at step 0) and reduces 397. No window is skipped at any of the three rates.

Of 1,656 windows traced, 14 were cut short by a reset in run ``resets`` and are left out. The 3 windows of run ``iter4_backpressure`` are left out of the peeling, sweep and tail figures, because their masks wait on ``corr_ready``. That leaves 1,582 decoded windows, 3,165 checks, 1,583 grown steps and 60 skipped windows.

Cycles of each term
===================

Each row gives the largest real cycles per item seen, the smallest constants that bound every observed sample, and the largest ratio of real cycles to the charge of the current constants. The constants come from a linear program that covers every sample and minimises the summed charge over the samples (``cover_lp`` in ``scripts/cycle_terms.py``), rounded up. The least slack is the smallest margin of the rounded constants over any sample.

Part before growth and scan
---------------------------

.. list-table::
   :header-rows: 1

   * - Quantity
     - Measured
     - Current charge
   * - Decode start to ``grow_start``
     - exactly ``166 + max(n,2) P + 11`` in every window
     - ``166 + max(n,2) P``
   * - Scan, ``grow_start`` to ``scan_done``
     - 167 to 213 cycles, always 167 or 168 plus the stall cycles
     - ``SCAN`` = 170
   * - Scan stalls
     - at most 46 (E = 129), at most 0.375 an event
     - 
   * - Scan against E
     - bound ``167 + 0.375 E``, least slack 0
     - 
   * - Largest real over charge
     - 213 / 170 = 1.25
     - 


By the RTL the scan reads 165 rows and takes ``ceil(k/2) - 1`` stall cycles for a row of ``k`` events. The worst case per event is ``3/7`` (rows of seven), and 145 events, the most a decoded window can hold, take at most ``168 + 54 = 222`` cycles packed eight to a row. The measured bound matches the structure. The 11 cycles of hand-over before growth and up to 54 stall cycles are carried today by the step-0 term ``K1`` per event.

Classify and probe, step start to check
---------------------------------------

.. list-table::
   :header-rows: 1

   * - Quantity
     - Measured
   * - Largest
     - 455 cycles (126 entries, all active)
   * - Per entry, steps of 40 entries or more
     - at most 4.32 cycles
   * - Bound, ``a0 + a1 n_class + a2 n_active``
     - 35 + 5 n_class + 0 n_active, least slack 14
   * - Largest real over ``K0 + K1 n_class + K2 n_active``
     - 0.734


The probe overlaps the finds, so a step of 46 entries with one active entry still takes 147 cycles. The union-find engine is serial and takes each find alone: an accepted request, one cycle a hop (a read of the parent each cycle), and for a path of two nodes or more a read and a write per compressed node (one cycle when the next node lies in another bank). A find of a root therefore takes two cycles, and a find of depth ``d`` up to ``2 + 3d``. With union by size the depth stays below 11 for 1,321 vertices, so a single find can take about 32 cycles and a step of unlucky finds far more than the 4.3 cycles an entry measured. The probe reads twelve edge words over four banks, three cycles an active entry if the banks are evenly used. Because ``n_active <= n_class``, the measured ``5 n_class`` covers both the two-cycle find and the three-cycle probe of each entry.

Growth and append, check to step end
------------------------------------

.. list-table::
   :header-rows: 1

   * - Quantity
     - Measured
   * - Largest
     - 963 cycles (11 active, 109 edges grown, 101 appends)
   * - Per grown edge, steps of 20 grown or more
     - at most 14.6 cycles
   * - Per active entry, steps of 40 active or more
     - at most 8.4 cycles
   * - Bound, ``b0 + b1 n_active + b2 n_carry + b3 n_grown + b4 n_append``
     - 25 + 5 n_active + 0 n_carry + 7 n_grown + 2 n_append, least slack 3
   * - Gap from step end to the next step start
     - 0 cycles in every step
   * - Largest real over ``K3 n_grown + K4 n_append``
     - exceeds it by up to 488 cycles (``K0``, ``K1`` and ``K2`` carry it)


Growth reads and writes back the twelve edge words of each active entry, and a bank alternates read and write-back, which gives about six cycles an active entry over four banks. Each grown edge makes a union in the serial union-find (two finds, a link of the child and the root and the stamps, about nine cycles with roots found at once), and each append is a stamp write. The step of 129 active entries that grew one edge and appended 129 (run long_list) took 756 cycles, 5.9 an active entry.

Whole step and the joint constants
----------------------------------

.. list-table::
   :header-rows: 1

   * - Quantity
     - Measured
   * - Longest grown step
     - 1,198 cycles
   * - Largest real over the step charge ``K0 + K1 n_class + K2 n_active + K3 n_grown + K4 n_append``
     - 0.770
   * - Bound of K0 to K4, no floor
     - 67, 4, 0, 4, 7, least slack 16
   * - Bound of K0 to K4 with structural floors ``K1 >= 2``, ``K2 >= 6``, ``K4 >= 1``
     - 45, 4, 6, 8, 1, least slack 1


The joint bound covers each grown step from its start to the next step's start, with the scan stalls added to step 0, and the classify and probe of each last step. Its objective is the sum of what the growth check charges for these constants at the 1,047 checks of run rate_0p3. Without floors the program moves the cost of active entries onto appends, which track them closely in these syndromes, so the floors hold each constant at what the structure needs. With the floored constants the largest real step is 0.987 of its charge, the 99th percentile 0.884 and the mean 0.710.

End of growth, peeling and sweep
--------------------------------

.. list-table::
   :header-rows: 1

   * - Quantity
     - Measured
     - Current charge
   * - Check to ``peel_begin``
     - 7 cycles in every window (4 from the answer)
     - ``RESERVE`` = 100
   * - Peeling, ``peel_begin`` to ``sweep_start``
     - at most 2,587 cycles, bound ``176 + 20 Q``, least slack 0
     - ``PEEL0 + PEEL1 Q`` = 200 + 24 Q
   * - Peeling per clustered vertex, Q of 40 or more
     - at most 24.2, or 20.3 after the 165-row seed scan
     - 
   * - Largest real over ``PEEL0 + PEEL1 Q``
     - 0.850
     - 
   * - Visited vertices against Q at the last check
     - equal in all 1,579 windows
     - 
   * - Sweep and masks, ``sweep_start`` to the last mask
     - at most 332 cycles, bound ``27 + 14 C``
     - ``SWEEP1 C`` = 20 C
   * - Sweep per round
     - at most 16.2 (C = 11), 15.1 (C = 22), 21 for C = 1
     - 
   * - Sweep against rounds and bitmap bits
     - bound ``9 + 14 C + 2 bits``
     - 
   * - Largest real over ``SWEEP1 C``
     - 1.05 (a window of one round)
     - 
   * - Tail, last check to the last mask
     - bound ``177 + 21 Q + 15 C``, least slack 15
     - ``RESERVE + PEEL0 + PEEL1 Q + SWEEP1 C``
   * - Largest real tail over its charge
     - 0.787
     - 
   * - Skipped window, decode start to the last mask
     - at most 193 cycles, exactly ``171 + C``
     - ``166 + PEEL0 + SWEEP1 C`` (0.408 at most)


By the RTL the search issues the twelve directions of a visited vertex one a cycle, so a vertex costs at least 12 cycles there. The peel then fetches each vertex in reverse order with one job in flight (three cycles from take to data), a parity flush between sibling blocks adds three, and each odd vertex sets its bitmap bit by a four-cycle read-modify-write in a serial engine. That gives about 19 to 23 cycles a vertex, which matches the measured 20. The seed scan reads ``ceil(60H / 8)`` rows, 165 for 22 rounds. The sweep reads the two or three words of each of the six arrays that hold a round's 60 bits (at most 18 words) and takes one cycle per set bit, plus a retry for bits of arrays 4 and 5 without a plus edge. A round therefore takes about 13 to 21 cycles plus one or two a set bit. Since every visited vertex sets at most one bit, the bit cycles can be charged to ``PEEL1``.

Where measured and structural bounds differ
-------------------------------------------

.. list-table::
   :header-rows: 1

   * - Term
     - Measured
     - Structural
     - Note
   * - Scan per event
     - 0.375
     - 3/7 = 0.43
     - rows of seven events were not seen
   * - Find in union-find
     - about 2 to 4 cycles an entry
     - 2 + 3d for a path of depth d, up to about 32
     - path compression keeps real paths short
   * - Growth per active entry
     - 5.9 to 8.4
     - 6 with even banks, up to 24 if all twelve words sit in one bank
     - 
   * - Union per grown edge
     - about 7
     - about 9 with both roots found at once, 3 more per hop
     - the fit shares a union's cycles with the other counts of its step
   * - Peeling per vertex
     - 20.3
     - about 19 to 23, plus a tree's seed and link
     - agrees
   * - Sweep per round
     - 14 to 16
     - up to 21 plus the set bits
     - rounds with three words in every array are rarer in long windows
   * - Drain at the end of growth
     - 7
     - 7
     - fixed by the pipeline


The union-find terms are the only ones whose structural worst case lies far above the measured cycles. A guard that bounds every syndrome by structure would need several times the measured ``K1`` and ``K3``.

Guard state against real cycles at 0.3%
=======================================

At the 1,047 checks of run rate_0p3, ``used`` is the charge of every step before the check. The cycles since decode start at a check are 0.665 to 1.114 of ``used`` (mean 0.922). They exceed ``used`` only at step 0, by 166 cycles on average, because the real cycles already hold step 0's classify and probe, which ``used`` charges only in the estimate. Against ``used + K0 + K1 n_class + K2 n_active``, which is what the estimate charges up to the check, the real cycles are at most 0.931 and on average 0.809. At the later checks ``used`` runs ahead of the real cycles by 768 cycles on average and by up to 2,251.

The real window time was at most 6,377 cycles, and the largest estimate admitted for a window, the overload estimate included, at most 9,888. No window took more than 0.713 of its bound (mean 0.593), and the least room between bound and time was 1,835 cycles.

The estimate's charge for what the step can still add is where most of the budget goes. At the step-0 checks that grew, the step grew 0.53 edges a probe count and wrote 0.46 entries per ``n_list + g``, while the clustered vertices rose by only 0.015 a probe count, because most grown edges join two events. ``PEEL1 (Q + g)`` charges a full vertex a probe count.

Candidate guards
================

Both candidates were evaluated in a copy of the reference model in the build folder, which is not committed. The copy sets the constants, and for B replaces ``used`` at each check. Each runs the same 200 shots at each rate as ``guard_rates.py``. The same rules were also applied to the trace windows along the RTL's own path. A trace window counts as undecided when the candidate runs another iteration count than the RTL did, or would go on past the step at which the RTL cut, because the trace does not show what follows.

A: the same rules with measured constants
-----------------------------------------

A keeps every rule and the form of every estimate. ``SCAN`` becomes 179 (168 for the scan and the 11 hand-over cycles), and step 0's scan stalls stay with ``K1``. ``PROBE_ALLOWANCE`` stays 1.25 probe counts an event.

.. list-table::
   :header-rows: 1

   * - Constant
     - Current
     - Measured bound (A0)
     - Recommended (A)
   * - ``SCAN``
     - 170
     - 179
     - 179
   * - ``K0``
     - 40
     - 45
     - 57
   * - ``K1``
     - 6
     - 4
     - 5
   * - ``K2``
     - 12
     - 6
     - 8
   * - ``K3``
     - 12
     - 8
     - 10
   * - ``K4``
     - 2
     - 1
     - 2
   * - ``RESERVE``
     - 100
     - 10
     - 10
   * - ``PEEL0``
     - 200
     - 167
     - 170
   * - ``PEEL1``
     - 24
     - 21
     - 22
   * - ``SWEEP1``
     - 20
     - 15
     - 18
   * - ``PROBE_ALLOWANCE``
     - 70
     - 50
     - 59


The recommended constants add 25% to the step constants, rounded up, because they depend on find paths and bank conflicts that change with the syndrome and whose structural worst case lies far above what was seen. The margin covers a step that is a quarter slower than the slowest step seen for its counts (the slowest was 0.987 of the measured bound). The scan, the drain, peeling and the sweep get their structural values instead, since their cycles are fixed by the pipeline and agree with the traces: ``PEEL1`` 22 holds the 20 cycles of a vertex and the two sweep cycles of its bit, and ``SWEEP1`` 18 the word reads of a round. Note that no margin makes A bound every syndrome by structure, which the specification now claims for the model's cost.

B: real cycles at the check, measured constants for what follows
----------------------------------------------------------------

B replaces ``used`` at each check by the cycles since decode start, taken from the traces. Where the model's window left the RTL's path (another iteration count, or a step that the RTL did not run), the cycles are predicted from the last exact check with the measured bounds (A0 for whole steps, B's own terms for the rest of a step). The estimate at a check is then

``real + KG0 + KGA n_active + K3 g + K4 (n_list + g) + KC0 + (K1 + K2)(n_list + g) + TAIL0 + PEEL1 (Q + g) + SWEEP1 C``

and the cost of a window that ends at a check is ``real + TAIL0 + PEEL1 Q + SWEEP1 C``. The overload check uses the same terms, with step 0's classify and probe added before the first check.

.. list-table::
   :header-rows: 1

   * - Term
     - Covers
     - Measured bound (B0)
     - Recommended (B)
   * - ``KC0``, ``K1``, ``K2``
     - classify and probe of the next step
     - 35, 5, 0
     - 44, 7, 0
   * - ``KG0``, ``KGA``, ``K3``, ``K4``
     - rest of the step after its check (floored as in A)
     - 21, 6, 7, 2
     - 27, 8, 9, 3
   * - ``TAIL0``, ``PEEL1``, ``SWEEP1``
     - last check to the last mask
     - 177, 21, 15
     - 180, 22, 18
   * - ``PROBE_ALLOWANCE``
     - 1.25 probe counts an event
     - 
     - 52
   * - Fixed cost before growth
     - snapshot, BP, hand-overs, scan
     - as A
     - as A


The margins follow A: 25% on the step terms, structural values on the tail.

Outcomes
--------

Windows of 400 at each rate (200 open, 200 closing). A trace tally gives cuts only for the windows that it could decide.

.. list-table::
   :header-rows: 1

   * - Guard
     - Rate
     - Model: cut (step 0)
     - reduced
     - skipped
     - Traces: cut (step 0)
     - reduced
     - skipped
     - undecided
   * - Current
     - 0.1%
     - 0 (0)
     - 0
     - 0
     - 0 (0)
     - 0
     - 0
     - 0
   * - Current
     - 0.3%
     - 72 (55)
     - 107
     - 0
     - 72 (55)
     - 107
     - 0
     - 0
   * - Current
     - 0.5%
     - 381 (368)
     - 397
     - 0
     - 381 (368)
     - 397
     - 0
     - 0
   * - A0
     - 0.1%
     - 0 (0)
     - 0
     - 0
     - 0 (0)
     - 0
     - 0
     - 0
   * - A0
     - 0.3%
     - 9 (4)
     - 5
     - 0
     - 2 (2)
     - 5
     - 0
     - 118
   * - A0
     - 0.5%
     - 201 (170)
     - 189
     - 0
     - 135 (135)
     - 195
     - 0
     - 264
   * - A
     - 0.1%
     - 0 (0)
     - 0
     - 0
     - 0 (0)
     - 0
     - 0
     - 0
   * - A
     - 0.3%
     - 27 (16)
     - 20
     - 0
     - 13 (13)
     - 20
     - 0
     - 106
   * - A
     - 0.5%
     - 322 (302)
     - 342
     - 0
     - 289 (289)
     - 343
     - 0
     - 109
   * - B0
     - 0.1%
     - 0 (0)
     - 0
     - 0
     - 0 (0)
     - 0
     - 0
     - 0
   * - B0
     - 0.3%
     - 8 (3)
     - 0
     - 0
     - 0 (0)
     - 0
     - 0
     - 120
   * - B0
     - 0.5%
     - 130 (94)
     - 111
     - 0
     - 64 (64)
     - 113
     - 0
     - 335
   * - B
     - 0.1%
     - 0 (0)
     - 0
     - 0
     - 0 (0)
     - 0
     - 0
     - 0
   * - B
     - 0.3%
     - 9 (3)
     - 13
     - 0
     - 3 (3)
     - 13
     - 0
     - 117
   * - B
     - 0.5%
     - 232 (193)
     - 284
     - 0
     - 171 (171)
     - 286
     - 0
     - 228


The model copy reproduces the current guard's figures exactly, on the model and on the traces. At 0.3% the B model took 772 of its checks from the traces and predicted 375 (B0: 760 and 391). The trace tallies of the reduced windows differ from the model's at 0.5% because the flips of a differently decoded open window change the next window's events in the model.

Neither candidate meets the target at 0.3% (at most 4 windows cut or skipped, none cut at step 0, at most 20 reduced), even with no margin at all: A0 cuts 9 (4 at step 0) and B0 cuts 8 (3 at step 0). Both meet it at 0.1%, where no window is cut, reduced or skipped. With the recommended margins, A reduces 20 windows, on the limit, and cuts 27, and B reduces 13 and cuts 9, 3 of them at step 0. The windows that are still cut hold many events and probe counts, and what cuts them is the charge for what the step can still add. With the measured constants a probe count is still charged ``K3 + K1 + K2 + K4 + PEEL1``, about 40 cycles, of which ``PEEL1`` alone is 21, while a probe count at step 0 adds 0.015 clustered vertices on average. Constants alone cannot reach the target, and a bound on the next step's vertices and entries that is tighter than ``g`` would be needed as well.

What was not measured
=====================

- The structural bounds above come from reading the RTL. They were not exercised by a case built to reach them, such as a long find path or all twelve edge words of an active entry in one bank.
- Windows with backpressure on ``corr_ready`` were not measured, and the guard does not cover them.
- The trace tallies leave undecided every window that takes another path than the RTL, so they cannot give the cuts beyond the RTL's own steps. The B model predicts the cycles of those windows from the measured bounds instead of simulating them.
- The candidates were not built in RTL. B takes the real cycles at ``gs_check``, and its terms after the check are measured from there, so they hold the 3 cycles from the check to its answer.
- The margins are a judgement, not a bound. The design decision should weigh them against the structural union-find bound.

Decision for release 1.1
========================

The traces show that no retuning of the constants alone meets the targets at 0.3%, because the estimate charges every probe count as a grown edge, a new list entry and a new clustered vertex, and the next step's probe on top of its classify. Release 1.1 therefore keeps the model deciding every cut, so that the bench still compares every mask with the model, and changes the estimate as well as the constants (specification, section Budget guard). The outcomes below are the reference model's, over the 200 shots at each rate, each step added to the one before.

.. list-table:: Guard outcomes at 0.3%, 400 windows, reference model
   :header-rows: 1

   * - Guard
     - Cut
     - Cut at step 0
     - Reduced
     - Skipped
   * - Release 1.0
     - 72
     - 55
     - 107
     - 0
   * - Constants from the least bounds, rounded up (K0 60, K1 5, K2 5, K3 7, K4 2, RESERVE 10, PEEL0 450, PEEL1 20, SWEEP1 20, PROBE_ALLOWANCE 49)
     - 15
     - 5
     - 9
     - 0
   * - Same, and edges two half-edges short counted apart (``g1``)
     - 13
     - 3
     - 9
     - 0
   * - Same constants, and the next step charged by its classify alone
     - 10
     - 1
     - 5
     - 0
   * - Both changes (release 1.1)
     - 4
     - 0
     - 5
     - 0

The constants of release 1.1 carry no margin beyond the rounding of each least bound, where the first candidates above added 25%. Every bench run checks every window's real time against the model's bound, and the runs of the release 1.1 sign-off pass that check. Long find paths and growth steps whose edge words all lie in one bank were not built as cases, so the constants are bounds of what was seen, not structural worst cases.
