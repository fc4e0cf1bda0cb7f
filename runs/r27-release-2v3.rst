=================================
Run r27: release 2.3 release runs
=================================

Run r27 is the release run of release 2.3 (specification, section Spare cells and the metal revision). ``make signoff`` ran three times, each on a clean clone with ``build/`` an empty folder and the locked limits copied beside it (``signoff lock``: LOCK PASS), and all three built the same final DEF (md5 942d2069...), that of run r26's try E.

* On commit b64dbe4 with ``SIGNOFF_ARGS=--record``: SIGNOFF PASS, recorded in ``runs/signoff.csv``. Every own check passed but the four-state reset check, which read the repository's file list and kit cell models instead of the patched copy's and stopped on the missing ``ufd_metal_rev`` (``error: no module ... named ufd_metal_rev``). Commit fed6a21 gave the check the copy's list and models.
* On commit fed6a21 with ``--record --release``, which sign-off refuses (``SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own``). The run was stopped.
* On commit 5cfd1eb, which adds the first run's figures to ``runs/signoff.csv``, with ``SIGNOFF_ARGS=--release``: SIGNOFF PASS with the release bars (29 passed, record 37 of 37), and every own check of ``make spare-checks`` passed. The whole run took 62 minutes at 4 threads a stage and ``-j 8`` in sign-off, beside two DRC-only runs and CI. This is the release run of release 2.3.

Sign-off
========

The release-bar run::

    PASS  gatesim      24 of 24 items passed, 1696 s
    PASS  mutants      2 of 2 items passed, 1843 s
        90 % (at least 85), 27 of 30 caught (2 others proved equivalent)
        85 % (at least 70), 17 of 20 caught (2 others proved equivalent, 2 set aside)
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        10 of 10 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       37 of 37 items passed, 0 s
    SIGNOFF PASS ufd_tile_1ghz_spare: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with setup +22.2 ps (``syn_valid`` to the ingest gate's enable) and hold +0.9 ps at FF in both modes (``grow.bank_pointer[5]`` to ``ctrl.win_h[0]``, a scan path), and the record check found its 37 figures within 2% of those that the first run recorded.

The recorded run gave the same checks and figures::

    PASS  mutants      2 of 2 items passed, 1852 s
        90 % (at least 85), 27 of 30 caught (2 others proved equivalent)
        85 % (at least 70), 17 of 20 caught (2 others proved equivalent, 2 set aside)
    PASS  goals        10 of 10 items passed, 0 s
    SIGNOFF PASS ufd_tile_1ghz_spare: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The mutant survivors are release 1.2's (4, 8 and 16; in control 102 and 104) and control mutant 98 (``rst || deadline_abort`` stuck at 0 in ``peel.scan_pending``), which the ID register's draw brought in. Sign-off's equivalence and rtl checks took the open spares and proved the final netlist, and its netlist simulations ran the bench on the synthesised and final netlists with the spares in.

Own checks
==========

The own checks of the release-bar run, the same as those of the first run apart from the reset check:

* ``equiv-final``: the final netlist, spares in, proved equal to the patched RTL with ``scan_en`` and ``test_mode`` low (EQUIVALENT, exit 0).
* ``reset-xcheck`` passed on the copy's list, and ``bench-4state`` passed 12 of 12 runs at 1.0 ns.
* ``scan-shift``: 16 of 16 chains of 765 (8 chains) and 764 flops (8 chains), 12,232 in all; the spare flops are in none.
* Guard outcomes, 200 shots a rate, equal release 2.2's.
* ``metal-rev-check``: the ID reads 0x55462300, and 0x5546230F and 0x55462301 with every bit and with bit 0 moved to its high cell.
* ``make handoff`` read back every view and wrote the spare list (1,674 spares and 8 revision tie cells); ``make lef-compare`` found the abstract equal to release 2.0's (``compare_lef: PASS``).
* The target measurement passed 54 of 54::

      MEASURE spare_area_pct 1.709 1..3 PASS
      MEASURE spare_distance_worst_um 16.538 <=20 PASS
      MEASURE spare_reach_ctrl_two_input 32.000 >=24 PASS
      MEASURE spare_reach_ctrl_inv_buf 10.000 >=8 PASS
      MEASURE spare_reach_ctrl_flop 4.000 >=4 PASS
      MEASURE metal_rev_faults 0.000 <=0 PASS
      MEASURE power_busy_ss_mw 4.806 <=4.95 PASS
      MEASURE power_idle_ss_mw 0.439 <=0.4634 PASS
      MEASURE insertion_core_clk_ps 339.600 <=350 PASS
      MEASURE skew_core_clk_ps 67.290 <=80 PASS

Release 2.3 against release 2.2
===============================

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.3 (r27)
     - Release 2.2 (r22)
   * - Spares by type
     - 408 NAND2xp5, 408 NOR2xp33, 69 AOI21xp5, 69 OAI21xp5, 102 AOI22xp5, 69 OAI22xp5, 171 INVx1, 69 BUFx2, 69 BUFx4, 102 SDFHx1, 69 TIEHIx1, 69 TIELOx1, in 36 base and 33 control groups, with 309 tie cells of their own
     - none
   * - Spare area share
     - 135.4 um2 of spares and 13.5 um2 of their ties, 1.71% of 8,713.1 um2
     - none
   * - Distance from 62,358 cells of the logic to the nearest group centre, worst and 95th percentile
     - 16.5 um (``rebuffer5903``), 12.6 um
     - no spares
   * - Least reach within 20 um of a register group, two-input gates, inverters or buffers, flops
     - register port 57, 20, 6; sequencer 32, 10, 4
     - none
   * - Busy standard-cell power at SS: registers, tree and gates, logic, leakage
     - 4.806 mW: 2.498, 1.418, 0.698, 0.195
     - 4.806 mW: 2.499, 1.366, 0.747, 0.196
   * - Idle standard-cell power at SS: registers, tree and gates, logic, leakage
     - 0.439 mW: 0.095, 0.123, 0.002, 0.219
     - 0.430 mW: 0.096, 0.115, 0.001, 0.217
   * - Busy standard-cell power at TT: registers, tree and gates, logic, leakage
     - 5.833 mW: 3.155, 1.779, 0.879, 0.021
     - 5.832 mW: 3.156, 1.715, 0.940, 0.021
   * - Idle standard-cell power at TT: registers, tree and gates, logic, leakage
     - 0.300 mW: 0.121, 0.153, 0.002, 0.024
     - 0.289 mW: 0.121, 0.143, 0.001, 0.024
   * - Tile power at TT (sign-off)
     - 67.26 mW
     - 67.26 mW
   * - Cells by threshold (after recovery), SLVT share
     - LVT 3,340, RVT 59,811, SLVT 1,190 (1.85%)
     - LVT 3,354, RVT 57,801, SLVT 1,139 (1.83%)
   * - Cell area, utilisation at the floorplan and at the end
     - 8,713.1 um2, 69.2%, 75.0%
     - 8,564.5 um2, 69.2%, 74.5%
   * - Setup SS, TT, FF (``func``)
     - +22.2, +119.1, +172.0 ps
     - +24.8, +114.6, +165.5 ps
   * - Hold SS, TT, FF (``func``; ``shift``)
     - +19.1, +6.8, +0.9 ps; +17.0, +6.8, +0.9 ps
     - +18.3, +9.1, +3.8 ps; the same
   * - Skew on ``core_clk``
     - 67.3 ps
     - 60.3 ps
   * - Insertion by branch: ingest, BP, back end, free, divider, register storage
     - 300.6, 312.5, 339.6, 290.8, 293.7, 288.2 ps
     - 308.8, 330.5, 340.8, 306.5, 303.2, 294.7 ps
   * - Hold buffers, wire length, IR drop
     - 1.14% (1,425 cells), 459,475 um, 1.42% and 1.17%
     - 1.00%, 463,569 um, 1.42% and 1.17%
   * - Leakage at SS after recovery
     - 171.6 uW (budget 400 uW)
     - 171.5 uW

Busy power equals release 2.2's by kind of cell within 1 uW: the larger tree buffers add 52 uW in the tree and gates, and the logic takes 49 uW less on the moved placement, which was not traced further. The spares leak 1.1 uW at SS and do not toggle. Idle power rose by 9 uW, 8 uW of it in the tree's buffers.

The layout picture (``runs/img/r27-release-2v3.png``) marks the base groups as rings, the control groups as filled squares and the metal revision's tie cells as triangles by the register storage gate in the north-west corner, where the register port and the sequencer now sit.

DRC windows
===========

Beside the release runs, DRC-only runs with other seeds (``signoff run signoff/ufd_tile_1ghz_spare.toml --only drc --seed N -j 2``, N = 2 to 9, two at a time on the first run's database, 1,162 to 1,325 s each) each passed on 59 windows. Counted by the centre of each window's via shapes (a one-off count, not kept in the repository), the default draw and the eight seeds ran the deck on 188 different windows of the die's 294, 124 after the first two seeds, 152 after four and 173 after six. The other 106 were not checked by the deck.

Releases and CI
===============

``make releases`` ran in the working checkout, whose flow scripts were those of commit 5cfd1eb, beside the release runs, and every final DEF matched ``runs/release-checksums.txt``, release 2.2's line included::

    build/flow/final.def: OK
    build/eco/guard/flow/final.def: OK
    build/eco/deadline/flow/final.def: OK
    build/compact/flow/final.def: OK
    build/1ghz/flow/final.def: OK
    build/1ghz_lp/flow/final.def: OK

It took 25 minutes, with the stages that release 2.3's scripts changed (placement, scan stitching, tree and routing) run again for every release.

``.ci/run`` passed on clean clones with an empty home, in 20.5 minutes at commit 5cfd1eb and in 17.3 minutes at commit 5077c74, each beside the release-bar run. CI now places releases 1.0, 2.2 and 2.3.

Trial ECO of the metal revision
===============================

On a copy of the first run's routed database (``final.odb``, in a scratch folder), a one-off script in the router moved bit 0 of the metal revision from ``axi_regs.metal_rev.low0`` to ``high0``: it took the hold off the two cells and the net, moved the net's driver pin, destroyed the net's wire between ``global_route -start_incremental`` and ``-end_incremental``, and ran ``detailed_route`` (``Number of violations = 0``, 6 s). The net ran on M1 and M2 before (two V1 cuts and 0.43 um of M2) and on M1, M2 and a 0.23 um jog of M3 after. Sign-off's frozen check of the new DEF against the release's, with ``base_layers``, placement, pins and outline kept, passed::

    PASS  frozen       4 of 4 items passed, 135 s
        base_layers 0 changes, placement 0 changes, pins 0 changes, outline 0 changes
        figures: cells_added 1, cells_removed 1, cells_resized 0, cells_moved 0, nets_rerouted 1

The figures count one cell added and one removed, while ``base_layers`` and placement find every cell in its place. The report does not name them, and they were not traced.

What was not run or stays open
==============================

* The trial ECO above is a one-off script and is not kept in the repository. No spare gate or flop was hooked up in a trial, so the frozen check has not been seen on a spare's use.
* Hold at FF is +0.9 ps on a scan path, and skew rose by 7 ps over release 2.2's.
