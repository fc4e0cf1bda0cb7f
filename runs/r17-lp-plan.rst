========================================================
Run r17: power and SRAM measurements for the gating plan
========================================================

Run r17 measured release 2.1's routed database with the workload's busy window at 1.0 ns, to plan release 2.2 (specification, section Clock gating below the root gates). The reach and the SRAM counts were taken on the database that an earlier build of release 2.1's flow had left in the working build folder (md5 3d9edd81, busy 6.344 mW and idle 0.463 mW at SS). Run r16's release database (md5 a3583ccb) was then measured again with the changed script: busy 6.343 mW, idle 0.4634 mW, idle ratio 7.31%, skew 26.7 ps and insertion 301.3 ps, its recorded figures. The release targets compare with that. It made no layout. Everything ran in the working checkout after commit 680ebf6, with four threads a job.

What was run
============

* The target measurement (``scripts/measure_targets.py``) again on the earlier database, with its new split of power by root branch and unit into registers, clock tree and gates, combinational cells and leakage. Every figure that the old script gave on it came out the same (busy 6.344 mW and idle 0.463 mW at SS, 7.762 and 0.309 mW at TT, skew 24.72 ps and insertion 299.21 ps).
* A trial synthesis of release 1.2's patched RTL at 1,000 ps with clock gates inferred on shared enables (at least 4 bits a gate), 471 gates over 5,331 flops, and a second one with at most 16 bits a gate, 460 gates over the same flops. Both were proved equal to the RTL (the second is release 2.2's synthesis before the RTL patch).
* ``scripts/gating_reach.py``: per-instance busy power of release 2.1's registers and clock cells at SS, the trial netlist simulated with the workload at 1.0 ns, and the closed share of every new gate.
* ``scripts/sram_accesses.py``: the workload's busy window on the RTL with a monitor on every macro, which counts unused reads and unchanged writes and checks each read word against a shadow copy of the macro (59,482 reads checked, no mismatch).

Power of release 2.1
====================

::

    SS busy window by root branch (uW)
    group            cells   registers  clock tree and gates  combinational  leakage    total
    bp                5723     2069.60                699.72           0.00    35.88  2805.20
    backend           4309     1582.67                741.94           0.00    33.64  2358.25
    data logic       53534        0.00                  0.00         762.56   122.24   884.80
    free                80       64.61                 93.64           0.00     0.69   158.94
    ingest            2233       40.24                 16.54           0.00    13.02    69.80
    axi                 87       31.73                 33.92           0.00     0.59    66.24
    config             287        0.00                  0.18           0.00     1.76     1.94
    all cells        66253     3788.85               1585.94         762.56   207.82  6345.17

Reach of inferred gates
=======================

All 12,232 registers matched by name between the trial and release 2.1, and both busy windows hold 29,732 core edges with the same root-branch open shares (ingest 1.9%, BP 30.7%, back end 40.9%).

.. list-table:: Estimated saving by unit, trial with 471 gates (busy, SS)
   :header-rows: 1

   * - Unit
     - Flops
     - Gated
     - Closed
     - Register and leaf power (uW)
     - Saving (uW)
     - Every holding cycle (uW)
   * - grow
     - 2,018
     - 1,752
     - 40.4%
     - 1,073.7
     - 850.7
     - 1,054.5
   * - peel
     - 1,533
     - 796
     - 40.1%
     - 820.3
     - 392.2
     - 809.6
   * - bp
     - 5,552
     - 1,104
     - 23.9%
     - 2,697.4
     - 307.0
     - 1,859.7
   * - ctrl
     - 812
     - 239
     - 40.9%
     - 414.6
     - 119.1
     - 407.0
   * - ingest
     - 1,974
     - 1,440
     - 1.9%
     - 57.4
     - 31.3
     - 48.8
   * - All
     - 12,232
     - 5,331
     - 26.5%
     - 5,121.4
     - 1,700.3
     - 4,232.8

The saving is net of the gates' own clock-pin power (109 uW in all). Without the leaf buffers' internal power it is 1.53 mW, and the removed hold multiplexers add 6.7 uW. The target needs 0.95 mW. The largest groups are ``grow.uf.path`` (88 uW), ``grow.probe_queue`` (85 uW), ``bp.own_data`` (49 uW) and ``grow.uf.xbar.out_data`` (48 uW). The specification quotes an earlier pass of the same script (1.62 mW), which took each register's clock-pin power at a data duty of one half.

Of the 1,410 bits on the gated branches that read their own output without a gate, synthesis names 422 (47 in small groups, 375 with a late or untimed enable). The others are holds that are no shared enable. The biggest ungated groups are ``peel.corr_mask`` (128), ``peel.mask_current`` and ``peel.mask_next`` (121 each), ``ctrl.priors_work`` (128) and ``peel.sweep_word`` (64). The estimate of the gates that the release's synthesis makes (460, 16 bits at most) was not run again: the routed tries' own measurements replace it (runs r18 and r19).

SRAM accesses
=============

.. list-table:: Busy window, release 2.1's RTL
   :header-rows: 1

   * - Group
     - Reads
     - Unused
     - Writes
     - Unchanged
     - Wasted
   * - Message banks
     - 23,904
     - 8,154
     - 17,820
     - 1,158
     - 22.32%
   * - Edge banks
     - 921
     - 0
     - 3,277
     - 1,268
     - 30.20%
   * - Vertex banks
     - 10,267
     - 64
     - 2,073
     - 1,284
     - 10.92%
   * - Boundary lists
     - 71
     - 0
     - 74
     - 6
     - 4.14%
   * - Peel bitmap
     - 400
     - 0
     - 796
     - 514
     - 42.98%

A first patch gated the message-bank enables with the lanes' lookups in the cycle of the read. It passed all 12 bench runs with the outputs equal to the unpatched design's in every cycle, but synthesis at 1,000 ps put its new path to ``g_message_bank[5].bank`` ``ce_in`` first, 64 ps short. The registered version that release 2.2 takes (``eco/partner_reads``) looks the edges up two stages before the read and makes each enable the AND of two flops. It removes the same 8,154 reads (message banks 3.45% wasted), adds 3,920 cells (+7%) and 56 flops, and synthesis's estimate missed 1,000 ps by 9 ps with no enable path among the worst, against 44 ps without the patch. Its 12 bench runs gave the unpatched outputs in every core cycle. An equivalence check of its synthesised netlist against release 1.2's RTL found exactly the eight message-bank ``ce_in`` pins different, which the patch intends, so it is no proof that the skipped words never reach an output. That rests on the bench comparison.

The same trial patch also removed the growth unit's 13 unchanged write-backs, the peeling scan's 64 reads beside a found seed and the bitmap's clean clear writes (all 514, with 256 flags). Those parts are not taken (specification, section SRAM accesses). With them the edge and vertex banks stayed at 29.99% and 10.46%.

What failed or was not run
==========================

* The SRAM counts and the reach come from one workload at one seed, so groups that hold through this window may load under other traffic.
* The leaf buffers' power is counted as saved in full, which is optimistic, and the tree's change above the gates is not in the estimate.
* Scripts ``gating_reach.py`` and ``sram_accesses.py`` were each seen to fail once on a bad input (an activity file without a gate's enable net; logs without BENCH PASS, without the monitor's lines or with a count line missing).
