================================================
r09: release run of release 1.1 (functional ECO)
================================================

``make signoff ECO_SIGNOFF_ARGS=--record`` ran once on a clean clone with an empty build folder, on 15 cores with other work beside it (the CI run of a later documentation commit and the hand-off of the ECO). The clone was made at commit 0e4be24 at 20:02. Before the ECO part began, the clone was fast-forwarded to commit 2ba60a9, which adds only the guard outcome goals to ``signoff/ufd_tile_eco.toml``, a file that nothing before the ECO's sign-off reads. The release 1.0 part therefore ran on 0e4be24 and the ECO part on 2ba60a9, which is the release commit of 1.1. The whole job took 9,351 s (2 h 36 min) and exited 0. ``make handoff-eco`` then ran in the same clone in 1,197 s.

What ran
========

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - ``make ci``: model tests, handshake proofs, function checks, flow to placement, floorplan check, equivalence of the placed netlist, early sign-off
     - passed
   * - ``make gds`` of release 1.0
     - final DEF identical to the working tree's (same checksum)
   * - Four-state reset, four-state bench (12 runs), scan shift (16 chains) of release 1.0
     - passed
   * - Sign-off of release 1.0 (``signoff/ufd_tile.toml``), with its record check against ``runs/signoff.csv``
     - SIGNOFF PASS, 29 passed, record 21 of 21
   * - ``make measure`` of release 1.0
     - 18 of 18 targets
   * - ``make eco``: patches, cases, synthesis, plan, ECO stage, GDS
     - ECO DEF identical to run r08 D's
   * - Sign-off of the ECO (``signoff/ufd_tile_eco.toml``), recorded
     - SIGNOFF PASS, 29 passed, 26 figures written to ``runs/signoff.csv``
   * - ECO's own checks: four-state reset and bench of the patched RTL, scan shift through the ECO's netlist, guard outcomes at three rates, target measurements
     - all passed: reset, 12 of 12 four-state runs, 16 of 16 chains, guard outcomes met, 18 of 18 targets
   * - ``make handoff-eco``
     - 8 of 8 read-backs, 405 register-port arcs within 2 ps of flat timing; the clock report equals that of the working tree's ECO database, whose DEF has the same checksum

Guard outcomes before and after
===============================

On the RTL, ``scripts/guard_outcomes.py`` runs the bench of the patched copy on the 200 seeded shots at each rate (400 windows), with the reset priors and ITER 3, and every mask is compared with the model. Release 1.0's figures are those of its model, which its RTL matched in the cycle trace of run r07.

.. list-table::
   :header-rows: 1

   * - Rate
     - Release
     - Cut
     - Cut at step 0
     - Reduced
     - Skipped
     - Target
   * - 0.1%
     - 1.0
     - 0
     - 0
     - 0
     - 0
     - none of any
   * - 0.1%
     - 1.1
     - 0
     - 0
     - 0
     - 0
     - met
   * - 0.3%
     - 1.0
     - 72
     - 55
     - 107
     - 0
     - missed
   * - 0.3%
     - 1.1
     - 4
     - 0
     - 5
     - 0
     - met (at most 4 cut or skipped, none all-zero, at most 20 reduced)
   * - 0.5%
     - 1.0
     - 381
     - 368
     - 397
     - 0
     - none
   * - 0.5%
     - 1.1
     - 122
     - 76
     - 187
     - 0
     - none

::

   case       windows   cut  at step 0  reduced  skipped  verdict
   rate_0p1       400     0          0        0        0  met
   rate_0p3       400     4          0        5        0  met
   rate_0p5       400   122         76      187        0  no target
   guard_outcomes: PASS

ECO size
========

.. list-table::
   :header-rows: 1

   * - Figure
     - Plan's budget
     - Run r09
   * - Cells added (1,269 cone cells and 39 registers planned)
     - 1,586
     - 1,390
   * - Cells removed
     - 611
     - 611
   * - Cells moved
     - 0
     - 0
   * - Cells resized
     - -
     - 0
   * - Nets rerouted
     - 3,867
     - 3,142

Timing at every corner
======================

.. list-table:: Worst slack in ps, sign-off, func mode (shift mode is not worse)
   :header-rows: 1

   * - Corner
     - Setup 1.0
     - Setup 1.1
     - Hold 1.0
     - Hold 1.1
   * - SS
     - +28.4
     - +27.9
     - +23.5
     - +23.5
   * - TT
     - +171.0
     - +170.7
     - +16.4
     - +16.7
   * - FF
     - +246.3
     - +246.2
     - +6.3
     - +6.3

Mutants
=======

Release 1.0's sign-off in this run caught 28 of 30 mutants and 17 of 20 in control logic. Mutants 104 and 105 are now caught by run long_list, and mutant 107 was listed as a survivor. The whole sign-off of release 1.0 at 0352035 earlier on this machine, and both function-only runs of the mutant check, proved 107 equivalent (28 of 30 and 16 of 20 at 0352035). Its proof therefore stays undecided under load, and ``make formal`` proves it (design review, row V3). The ECO's sign-off caught 27 of 30 and 18 of 20. Its survivors are 4 and 16 (as in release 1.0), 28 in the new estimate (design review, row V4), 99 and 101, and it set 92, 106 and 107 aside.

Power
=====

The measurement script now traces every pin of the netlist (``runs/power-reconciliation-notes.rst``). Its busy standard-cell power at TT is 6.88 mW for release 1.0, 0.8% below the sign-off power check's 6.93 mW, where run r06 gave 6.98 mW from two thirds of the pins on estimated activity. The idle ratio of release 1.0 is 7.06% at SS (r06: 6.98%). The ECO's idle ratio is 7.58% at SS (0.43 mW idle, 5.68 mW busy) and 3.93% at TT, and its sign-off power is 62.49 mW against 62.41 mW, with 59,610 synthesised cells against 59,219. Its SLVT share rose from 1.21% to 1.93%, because the ECO's repair picked SLVT cells for the new logic, and its SLVT leakage at SS from 65 to 97 uW.

What failed or went unchecked
=============================

* The 39 added registers are outside the scan chains.
* Mutant 28 of the ECO survives with no test, and mutant 107 of release 1.0 is left undecided by sign-off under load (design review, rows V3 and V4).
* The bench's rate run sends the first 45 shots at 0.3% only. The whole 200 shots ran through ``scripts/guard_outcomes.py``.
* The guard's constants are the least bounds of the cycles seen in run r07, rounded up, with no margin beyond that. No case builds a long find path or a growth step whose edge words lie in one bank.
* The clone was moved from 0e4be24 to 2ba60a9 during the run, as said above. Nothing that the release 1.0 part read changed.
* The hand-off timing models keep the two tool limits of ``signoff/pending``, with the release 1.1 figures given there.

After the run
=============

Two mends followed the run, in commit order after it. The ECO stage's check ``misses`` now takes its bars as arguments, so the routed patch is repaired again below the repair margins of 20 and 10 ps, as before the stop bars of 8 ps were added, and only the final stop uses the bars. Rerun on the working tree, the stage took the same path and wrote a final DEF with the same checksum as this run's. ``scripts/guard_outcomes.py`` now runs the patched bench through the project's runner (``tb/run_bench.sh``) with the checks on internal signals, instead of a build and a pass rule of its own, and gave the same table (about 100 s for the three rates). It was seen to fail once with a tighter target at 0.3%, and once when the runner built the release's bench instead, which printed no guard figures.
