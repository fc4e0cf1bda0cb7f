Run r06: release 1.0 from a clean checkout
==========================================

This run is the release run of tag ``v1.0`` (commit 0d52241). The commit was
cloned into an empty folder with an empty ``build/``, and ``make signoff``
and then ``make handoff`` ran once each, with ``SIGNOFF_CORES=8``:

.. code-block:: text

   make signoff   32 min 36 s, exit 0
   make handoff    7 min 5 s, exit 0

``make signoff`` ran the CI target (model checks, the sign-off function
checks, the flow to placement, the floorplan check, equivalence of the
placed netlist and the early sign-off), every stage to GDS, the four-state
reset simulation, the four-state bench, the scan shift simulation, the whole
sign-off command and the target measurement.

Verdict
-------

.. code-block:: text

   RESET XCHECK PASS
   bench-4state: 0 of 12 runs failed
   scan_shift: 1578 cycles, 16 of 16 chains pass, 0 chain file faults
   SCAN SHIFT PASS
   PASS  slack        36 of 36 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS ufd_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   MEASURE idle_power_ratio_pct 6.978 <=15 PASS
   measure_targets: 18 passed, 0 failed
   check_views: 8 of 8 read-backs passed

The record check compared all 19 figures with ``runs/signoff.csv`` from run
r05. Eighteen printed equal, and ``die_aspect`` read 1.4997 against 1.4996
recorded, the same outline rounded differently. The layout is therefore the
one of r05, and the
figures of ``runs/r05-guard-signoff.rst`` and of the README hold for this
run. The design is signed off on this run.

.. list-table:: Main figures
   :header-rows: 1

   * - Figure
     - Value
   * - Setup, func SS / TT / FF (sign-off)
     - +28.4 / +171.0 / +246.3 ps
   * - Hold, func SS / TT / FF (sign-off)
     - +23.5 / +16.4 / +6.3 ps
   * - Static IR drop, VDD / VSS
     - 2.06% / 1.28%
   * - Idle over busy standard-cell power, SS / TT
     - 6.98% / 3.83%
   * - Skew within core_clk, insertion on core_clk and axi_clk (own script)
     - 34.1, 314.7 and 295.0 ps
   * - Insertion, core_clk pin to the latest sink, SS / FF (hand-off report, no driver)
     - 305.5 / 185.3 ps
   * - Coverage, lines and branches
     - 99.3% and 98.1%
   * - Mutants caught, all and control
     - 28 of 30, 16 of 20
   * - Synthesised cells, cell area
     - 59,219, 8,645 um2

Hand-off views
--------------

``build/handoff`` holds ``ufd_tile.gds`` (122 MB), ``ufd_tile.v`` and
``ufd_tile_pg.v``, ``ufd_tile.lef``, ``ufd_tile_{ss,tt,ff}.lib``,
``ufd_tile_{ss,tt,ff}.spef`` (equal, one set of RC rules),
``ufd_tile_func.sdc``, ``ufd_tile_shift.sdc``, ``ufd_tile_func_model.sdc``,
the clock report and the register-port arc table. Each was read back once.

.. image:: img/r06-final.png

Surviving mutants
-----------------

Six mutants of the draw survived, the same as in r05. Four are answered by a
reason and by a check in the RTL bench's internal file, which only the
project's own bench runs compile in, so the sign-off mutant runs do not see
them:

* 3 (a crossbar bank pointer bit inverted) changes only which waiting lane
  wins a bank, and the specification leaves lane assignment and union order
  free. The bench checks that a waiting lane sees at most seven other lanes
  win first.
* 16 (a direction compare in the peeling unit stuck) feeds only a candidate
  entry that a push reaches when the queue is full, and a full queue holds
  the whole tree. The bench checks that condition.
* 99 (a list word bit in growth stuck) needs a list write at word 256, which
  the guard's limits forbid. The bench checks that no such write happens.
* 101 (the idle test of peeling start stuck) needs a start while peeling is
  busy, which the sequencer never gives. The bench checks it.

Mutants 104 (the fetch path of list entries 128 and up) and 105 (a growth
lane's lookup flag) have no test yet. Only run long_list holds a list over
128 entries, and its outcome does not depend on entry 128.

Not checked
-----------

The hand-off timing models give each output only its longest clock-to-output
and carry no OCV (``signoff/pending``). The chip-level SDC recipe in the
integration notes has not been run on a chip netlist. SRAM timing and power
rest on typical-only views and are estimates.
