==================================================================
Run r14: release 2.0 timed at 1,000 ps, for the 1 GHz grade's plan
==================================================================

Run r14 timed release 2.0's routed database at the 1 GHz grade's clock, to find the paths that fall short and to plan the grade (specification, section 1 GHz grade). It made no layout. The database is run r13's final DEF (md5 9155ab7f...) with the SS parasitics that r13's sign-off extracted, read by ``scripts/path_groups.tcl`` in OpenROAD at 4 threads, and the endpoints were summed by ``scripts/path_groups.py``. It ran in the working checkout at commit 278c159.

Timing
======

With release 2.0's constraints (1,111 ps) the script gives the worst setup slack that sign-off gave, +45.3 ps on ``ctrl.cost_list[0]`` to ``ctrl.used[16]``. An earlier try read -220.5 ps on ``corr_valid``, because the session read the constraints before ``::clock_tree_built`` was set, so the port budgets referred to no register clock pin. The script sets it first.

.. list-table:: Endpoints below a bound
   :header-rows: 1

   * - Constraints
     - Bound
     - Endpoints
     - Worst
   * - Release 2.0, 1,111 ps
     - 111 ps
     - 1,887
     - +45.3 ps
   * - Grade, 1,000 ps
     - 0 ps
     - 1,887
     - -65.7 ps
   * - Grade, 1,000 ps, every RVT cell swapped for its LVT twin (63,479 cells)
     - 0 ps
     - 34
     - -38.4 ps (total -343.8 ps)

The classes, with their counts, depth and wire, are in the specification's table. The 34 ends that remain with LVT are the ingest gate's enable (-38.4 ps), 21 BP lane ends (-24.9 ps), five sequencer estimates (-23.8 ps), six find-hop ends (-15.4 ps) and one peeling end (-9.1 ps).

The ingest gate's enable path at 1,000 ps::

    clock network delay (propagated)      295.6
    input external delay                  610.0    905.6
    input99/Y (BUFx2_ASAP7_75t_SL)         22.8    930.6
    rebuffer1140/Y (INVx2_ASAP7_75t_R)     39.4    970.0
    ctrl._3568_/Y (INVx2_ASAP7_75t_R)      48.9   1018.9
    clkrst.ingest_gate._06_/Y (OR5x1_SL)   53.7   1072.6
    clock network delay at the gate        85.4   1085.4
    clock uncertainty                     -33.0   1052.4
    library setup time                    -41.1   1011.2
    slack                                          -61.9

Its hold slack at the same corner is +294.5 ps.

Synthesis and bench at 1,000 ps
===============================

Synthesis of the same sources with the grade's constraints took 25 s and gives 60,565 cells (release 2.0: 60,023), 19,462.1 against 19,398.1 of the synthesis tool's area with the macros in, and an estimate 15 ps short of 1,000 ps, where release 2.0's netlist was estimated 40 ps short of 1,111 ps and then met it by 45.3 ps after layout. A higher synthesis effort gave an estimate 59 ps short, so the grade keeps the default effort. Release 2.0's synthesis with the changed script (constraints and effort as arguments) gave a netlist with release 2.0's checksum.

The four-state bench on the grade's design description (``make bench-4state`` with ``build/1ghz/design.json``, 1.0 ns) passed 12 of 12 runs. With the times in ns taken out, each of the 12 logs equals release 2.0's at 1.111 ns line for line (compared once with diff, by hand).

Leakage
=======

Threshold recovery's leakage sum (``sta::instance_power`` at the slow corner, without activity) reads 143.4 uW of standard-cell leakage on r13's final database, against 188 uW in the idle window of r13's power measurement with the workload's activity. The grade's budget for the stage is scaled by that ratio (specification, section 1 GHz grade).
