=================================
Run r28: release 2.4 release runs
=================================

Run r28 takes release 2.4 from the pending-window mend to its release runs (specification, section Pending window during a snapshot): a metal-only trial on release 2.3's routed database, a first layout from scratch that sign-off passed but the target measurement did not, and the release layout, placed from release 2.3's registers.

Metal-only trial
================

The trial took the mend with metal revision bit 0 on its high cell, so that the ID would read 0x55462301, and ``flow/eco_metal.tcl`` on release 2.3's rebuilt database (final DEF md5 942d2069..., the release's) with the edit list ``eco/pending_window/metal.txt`` (commit 0613d8e, ``make metal-gds``). Sixteen spares of control groups 21 and 60, 3 to 11 um from the snapshot's registers, formed the borrow chain of ``snap_round - snap_commit`` from the registers' existing nets and NAND-ed it with ``snap_active``, and the pending gate ``_09302_`` (an AOI31) took that term on its snapshot input. Before the edits, a random simulation of the layout netlist against the patched synthesis (6,144 patterns, the functional ECO plan's method) found 2 differing endpoints, ``ctrl.st_pending`` and the ID's bit 0, and 0 of 26,896 after them. The stage ran clean::

    eco_metal: 2994 cells and 315 nets held from repair
    eco_metal: 36 nets routed again
    [INFO DRT-0199]   Number of violations = 0.
    eco_metal: 268745 cells kept as they were

but the chain sits in front of the sequencer's window-take paths::

     99.3  384.7 v ingest.snap_round[0]$_SDFFE_PP0P_/QN (SDFHx1_ASAP7_75t_R)
    ...
     23.7  950.9 ^ spare_21_nand2_0/Y (NAND2xp5_ASAP7_75t_R)
     28.1  979.0 v _09302_/Y (AOI31xp33_ASAP7_75t_R)
    ...
      2.4 1553.7 ^ ctrl.win_h[0]$_SDFFE_PP0P_/D (SDFHx2_ASAP7_75t_L)
           -341.4   slack (VIOLATED)

with a worst setup slack of -341.4 ps and -28,547 ps in all at SS, where release 2.3 had +24.0 ps on these paths. The compare puts about 570 ps between the snapshot's registers and the gate. The sequencer never takes a window during a snapshot, so these paths are false in use, but exceptions would need a proof, and a registered holding term would need a spare flop on a clock leaf, a new register in the RTL and a scan chain change. Neither was built, and the trial stopped there. Its script and edit list stay in the repository without a make target.

First layout from scratch
=========================

Release 2.4 was then laid out with release 2.3's settings and spare mix (commit 11d8648). The flow's own timing after finishing read +23.9 ps of setup and -3.1 ps of hold, against +24.0 and -3.3 ps for release 2.3. The first sign-off stopped on the bench's run count::

    FAIL  design       13 of 14 items passed, 100 s
        fail bench/runs: 13 runs (at most 12)

so the pending-window check moved behind the ``singles`` run (commit 12e88ee). The second sign-off failed one clock pin::

    FAIL  clocks       11 of 13 items passed, 623 s
        fail slew/func/TT: 62.486 ps (at most 60), bp.lanes[6].lane.chosen_prior[2]$_DFF_P_/CLK; 1 of 12232 pins over

That flop was placed 40 um from the 15 other sinks of its leaf (``clknet_leaf_70__04085_``); every other register clock pin read 39 ps or less at the slow corner in the flow, against 63.7 ps for this one. A stage after threshold recovery now moves such a pin to the nearest leaf of its own root, here ``clknet_leaf_66__04085_`` 11 um away (commit d777085). ``make signoff`` with ``--record`` then gave SIGNOFF PASS (28 passed) on commit d777085, and with the release bars on commit d5545cc in a clean clone (29 passed, record 37 of 37, final DEF md5 6eff913b...). Both runs' own checks passed but for two targets of the measurement::

    spare_reach_ctrl_two_input              14.00       >=24 FAIL     at ctrl.win_h, fewest within 20 um over 76 register groups
    spare_reach_ctrl_inv_buf                 1.00        >=8 FAIL     at ctrl.win_h, fewest within 20 um over 76 register groups
    power_busy_ss_mw                         4.99     <=4.95 FAIL     standard cells, workload on final.def

The layout picture showed the cause. The mend's netlist, 56,368 cells against 56,164, placed from scratch in another arrangement: the ingest by the north edge, where release 2.3 had it in the west channel, and the register port and the sequencer in that channel instead of the north-west corner, with ``ctrl.win_h`` at the growth unit. The wire at placement grew from 390,597 to 410,080 um and at the end from 459,475 to 494,940 um, and busy power at SS rose in the tree and gates (+81 uW) and the logic (+87 uW).

Release layout
==============

Holding the registers at release 2.3's places through global placement (``FLOW_PLACE_SEED``, all 12,232 found by name) gave back release 2.3's arrangement::

    place: 12232 registers held at the places of build/1ghz_spare/flow/3_place.def
    original HPWL          390496.1 u

with +55.0 ps of setup at placement (release 2.3: +35.6, the first layout: -16.4), and the measurement passed on that layout. Sign-off's slack and electrical checks then failed twice::

    fail output_hold/shift/FF: -0.001014 ns (at least 0), core_clk to axi_clk_out; 1 of 189 endpoints miss, by 0.001014 ns in all
    fail slew/func/SS: 5 pins over; worst bp.lanes[8].lane.clockgate$_7/SE 0.3327 ns (at most 0.32), bp.lanes[8].lane.clockgate$_4/SE 0.332 ns (at most 0.32)

The test-enable net of those gates was driven by ``rebuffer293``, an ``HB1xp67`` delay cell that the tree strengthening passes over, and one of its four gates stood 53 um away. Release 2.4's settings now size the trees' delay cells up like their buffers. The forwarded clock kept 6.8 ps over the reference register's early arrival at FF in shift mode, less than the 8 ps hold uncertainty. The RVT twin of its port buffer adds 3.2 ps there without changing its footprint, and the clock-fix stage takes it where the margin is under 1 ps::

    clock_fixes: axi_clk_out keeps -0.5 ps over its hold in shift at FF against bp.lanes[15].lane.line_v2c[12]$_DFF_P_/CLK
    clock_fixes: axi_clk_out takes the RVT port buffer BUFx2_ASAP7_75t_R (output100)
    clock_fixes: axi_clk_out keeps 2.7 ps at the end

Sign-off's clocks, slack and electrical checks then passed (commit de77f5c), with setup +26.4 ps and hold +4.0 ps.

Release runs
============

``make signoff`` with ``--record`` on commit de77f5c, in the working checkout with the build folder of the tries, gave SIGNOFF PASS (28 passed), recorded in ``runs/signoff.csv``, and every own check of ``make mend-checks`` passed: equivalence of the final netlist with the patched RTL, the four-state reset check, ``bench-4state`` 12 of 12 runs at 1.0 ns, scan shift 16 of 16 chains (765 and 764 flops), the guard outcomes at three rates, ``metal-rev-check`` (0x55462400, 0x5546240F, 0x55462401), the hand-off with its read-backs and spare list, ``make lef-compare`` and the target measurement, 54 of 54. Its final DEF has the MD5 sum 15bcc454.... ::

    PASS  slack        36 of 36 items passed
    PASS  clocks       13 of 13 items passed
    PASS  mutants      2 of 2 items passed
        90 % (at least 85), 27 of 30 caught (2 others proved equivalent)
        85 % (at least 70), 17 of 20 caught (3 others proved equivalent, 1 set aside)
    SIGNOFF PASS ufd_tile_1ghz_mend: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

    MEASURE spare_reach_ctrl_two_input 32.000 >=24 PASS
    MEASURE spare_reach_ctrl_inv_buf 10.000 >=8 PASS
    MEASURE power_busy_ss_mw 4.918 <=4.95 PASS
    MEASURE power_idle_ss_mw 0.454 <=0.4634 PASS
    MEASURE skew_core_clk_ps 72.910 <=80 PASS
    MEASURE insertion_core_clk_ps 342.030 <=350 PASS

The mutant survivors are release 2.3's (4, 8 and 16; in control 98, 102 and 104), and no mutant falls on the mend's lines in this draw.

``make signoff`` with ``SIGNOFF_ARGS=--release`` on a clean clone of commit 44592cd, which adds the recorded figures, with ``build/`` empty and the locked limits beside it, gave SIGNOFF PASS with the release bars, and every own check passed again, on the same final DEF (md5 15bcc454...). The whole run took 53 minutes at 4 threads a stage and ``-j 8`` in sign-off, beside CI. This is the release run of release 2.4::

    PASS  gatesim      24 of 24 items passed, 1457 s
    PASS  mutants      2 of 2 items passed, 1568 s
    PASS  record       37 of 37 items passed, 0 s
    SIGNOFF PASS ufd_tile_1ghz_mend: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The own checks' equivalence of the final netlist ended ``Verdict: EQUIVALENT (exit 0)``, and the measurement passed 54 of 54 with the figures above.

``make releases`` in a clean clone of commit de77f5c rebuilt releases 1.0 to 2.3 with the changed placement, routing and case-tree scripts and matched every line of ``runs/release-checksums.txt`` (7 of 7, release 2.3's 942d2069... included) in 31 minutes, so the new settings act only where release 2.4 sets them.

Release 2.4 against release 2.3
===============================

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.4 (r28)
     - Release 2.3 (r27)
   * - Synthesised cells, cells after recovery by threshold
     - 56,368; LVT 3,193, RVT 60,001, SLVT 1,455 (2.25%)
     - 56,164; LVT 3,340, RVT 59,811, SLVT 1,190 (1.85%)
   * - Spares, groups, area share, worst distance
     - 1,701 in 39 base and 32 control groups, 1.73%, 16.0 um
     - 1,674 in 36 and 33, 1.71%, 16.5 um
   * - Busy standard-cell power at SS: registers, tree and gates, logic, leakage
     - 4.918 mW: 2.507, 1.491, 0.708, 0.214
     - 4.806 mW: 2.498, 1.418, 0.698, 0.195
   * - Idle standard-cell power at SS, TT
     - 0.454, 0.294 mW
     - 0.439, 0.300 mW
   * - Setup SS, TT, FF (``func``)
     - +26.4, +117.3, +167.7 ps
     - +22.2, +119.1, +172.0 ps
   * - Hold SS, TT, FF (``func``; ``shift``)
     - +15.4, +9.7, +4.2 ps; +15.4, +9.7, +3.1 ps
     - +19.1, +6.8, +0.9 ps; +17.0, +6.8, +0.9 ps
   * - Skew and insertion on ``core_clk``, insertion on ``axi_clk``
     - 72.9, 342.0, 287.3 ps
     - 67.3, 339.6, 293.7 ps
   * - Hold buffers, wire length, cell area, IR drop
     - 1.43%, 461,111 um, 8,761.5 um2, 1.42% and 1.17%
     - 1.14%, 459,475 um, 8,713.1 um2, 1.42% and 1.17%
   * - Leakage at SS after recovery, tile power at TT
     - 186.2 uW, 67.37 mW
     - 171.6 uW, 67.26 mW

Busy power rose by 112 uW: 73 uW in the tree and gates, whose skew grew by 5.6 ps, 19 uW of leakage from 265 more SLVT cells and the larger test-enable cells, and 10 uW in the logic. The layout picture (``runs/img/r28-release-2v4.png``) shows release 2.3's arrangement of the units.

CI and what was not run
=======================

``.ci/run`` passed on clean clones with an empty home, in 19.6 minutes at commit d777085 and in 16.5 minutes at commit 44592cd, each beside a sign-off run. CI now places releases 1.0, 2.2 and 2.4, and release 2.4's placement builds release 2.3's placement first.

Two DRC-only draws on the release database (``signoff run signoff/ufd_tile_1ghz_mend.toml --only drc --seed N -j 4``, N = 2 and 3, each on 59 windows) passed, in about 19 minutes each. How many of the 294 windows the three draws cover together was not counted.

Not run or left open: no check of an open window that becomes pending during an open window's snapshot beyond the bench's other runs; no registered or proven-false-path version of the metal-only trial. The first layout from scratch was signed off with the release bars on commit d5545cc (29 passed, record 37 of 37, final DEF md5 6eff913b...) before its measurement failed, and it is not the release.

