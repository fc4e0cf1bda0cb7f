=================================================
Run r16: release run of release 2.1 (1 GHz grade)
=================================================

Run r16 is the release run of release 2.1, the 1 GHz grade of the compact tile (specification, section 1 GHz grade). It ran ``make signoff SIGNOFF_ARGS=--record`` once on a clean clone of commit 0434b47 (tag ``v2.1``), with ``build/`` an empty folder and the locked limits copied beside it (``signoff lock``: LOCK PASS). The run took 56 minutes: synthesis to GDS, the sign-off command at ``-j 8``, then ``make 1ghz-checks``. It exited 0. The synthesised netlist (md5 37357bdd...) and the final DEF (md5 a3583ccb...) are the files of run r15's third try.

Sign-off
========

::

    SIGNOFF PASS ufd_tile_1ghz: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    setup/func/SS 0.029355 ns (at least 0), syn_valid to clkrst.ingest_gate.gate_cell/ENA
    hold/func/FF 0.00511 ns (at least 0), peel.flip_vec[6]$_DFFE_PP_/QN to peel.flip_vec[8]$_DFFE_PP_/SI
    drop/VDD 1.4291 % (at most 3), 10 mV at g_list_bank[1].bank.macro (103.702, 81.264)
    drop/VSS 1.174 % (at most 3), 8.22 mV at g_edge_bank[2].bank.macro (76.67, 80.88)
    slew/func/SS 0 pins over; worst grow.modify_byte[2]$_DFFE_PP_/SE 0.3098 ns (at most 0.32)
    power total 69.17 mW on the run test=workload, mode func, corner TT
    power period/core_clk the workload test=workload runs core_clk at 1 ns, and the mode func signs it off at 1 ns

The run recorded its figures in ``runs/signoff.csv`` (35 rows for ``ufd_tile_1ghz``). The record check is not applicable in the run that records.

The same database was then signed off with the release bars (``--release``, ``--out build/signoff-1ghz-release``), after the recorded figures were in place: ``SIGNOFF PASS ufd_tile_1ghz: 29 passed``, with ``record 37 of 37 items passed``. Its DRC deck ran on 59 of the die's 294 windows, as sign-off samples them.

Own checks
==========

.. list-table:: make 1ghz-checks in run r16
   :header-rows: 1

   * - Check
     - Result
   * - Four-state reset (``make reset-xcheck``) on the patched RTL
     - RESET XCHECK PASS, 988 cycles, no unknown output sample
   * - Four-state bench at 1.0 ns
     - 0 of 12 runs failed
   * - Scan shift through the final netlist
     - 16 of 16 chains pass, 8 of 765 and 8 of 764 flops, 1,594 shift cycles, none inverting
   * - Guard outcomes, 200 shots a rate
     - 0.1%: none cut, reduced or skipped; 0.3%: 4 cut, none at step 0, 5 reduced, none skipped; 0.5%: 122 cut (76 at step 0), 187 reduced, none skipped. PASS, equal to release 2.0's. The bench runner ran them at 1.111 ns (``tb/pending``)
   * - Target measurement at 1.0 ns
     - 18 passed, 0 failed
   * - Hand-off (``make handoff``)
     - 8 of 8 read-backs passed; 459 register-port arcs within 2 ps of flat timing
   * - Abstract against release 2.0's (``make lef-compare``)
     - PASS: 341 pins, 364 pin shapes (M5 199, M6 140, M9 25), outline equal

Release 2.1 against release 2.0
===============================

Release 2.0's figures are run r13's, at 1,111 ps and the 900 MHz macro powers.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.1
     - Release 2.0
   * - Core and register-port periods
     - 1,000 and 2,000 ps
     - 1,111 and 2,222 ps
   * - Setup at SS, TT, FF (func)
     - +29.4, +115.7, +163.7 ps
     - +45.3, +171.5, +238.9 ps
   * - Hold at SS, TT, FF (func)
     - +21.4, +11.7, +5.1 ps
     - +27.5, +16.0, +5.5 ps
   * - Hold at SS, TT, FF (shift)
     - +21.4, +11.7, +5.1 ps
     - +14.7, +8.5, +5.8 ps
   * - Cells by threshold (LVT, RVT, SLVT)
     - 3,722, 60,883, 1,654 (66,259)
     - 2,567, 63,479, 754 (66,800)
   * - SLVT share
     - 2.50%
     - 1.13%
   * - Standard-cell leakage at SS, idle window
     - 236.4 uW (SLVT 90.9 uW)
     - 188 uW (SLVT 49.6 uW)
   * - Standard-cell power at SS, busy and idle
     - 6.343 and 0.463 mW
     - 5.626 and 0.388 mW
   * - Idle over full load at SS (TT)
     - 7.31% (3.99%)
     - 6.90% (3.89%)
   * - Tile power at TT, workload (sign-off)
     - 69.17 mW
     - 62.42 mW
   * - Skew within ``core_clk``
     - 26.7 ps
     - 33.9 ps
   * - Insertion, ``core_clk`` and ``axi_clk``
     - 301.3 and 292.1 ps
     - 314.4 and 297.4 ps
   * - Insertion by branch: ingest, BP, back-end, free, divider, register storage
     - 292.8, 291.0, 301.3, 285.7, 292.1, 285.2 ps
     - 295.1, 299.1, 314.4, 288.3, 294.5, 297.4 ps
   * - Insertion by macro group: message, edge, vertex, lists, bitmap
     - 290.8, 301.3, 301.2, 301.3, 287.7 ps
     - 296.6, 314.4, 311.3, 314.3, 301.2 ps
   * - Hold buffers
     - 0.45% of cell area
     - 0.91%
   * - Cell area, die
     - 8,802.4 um2, 27,997.5 um2
     - 8,792.6 um2, 27,997.5 um2
   * - Wire length
     - 494,359 um
     - 468,565 um
   * - Static IR drop, VDD and VSS
     - 1.43% and 1.17%
     - 1.30% and 1.06%
   * - Bench's longest window (run worst, 7,819 cycles)
     - 7.82 us
     - 8.69 us

The grade's skew and insertion are lower than release 2.0's although its tree settings are the same, because its placement differs (the ingest sits in the lower west channel beside vertex bank 0). Its setup margin is smaller at every corner, as the shorter period leaves less.

The same session
================

``make releases`` ran on a second clean clone of the same commit, beside the release run, in 22 minutes. It rebuilt releases 1.0, 1.1, 1.2 and 2.0 from their sources::

    build/flow/final.def: OK
    build/eco/guard/flow/final.def: OK
    build/eco/deadline/flow/final.def: OK

The checksum file of that commit held run r11's three lines only. Release 2.0's rebuilt final DEF (md5 9155ab7f...) was then checked in the same clone against the file with run r13's line added (``build/compact/flow/final.def: OK``), and that line is now in ``runs/release-checksums.txt``.

``make handoff-2v0`` then wrote release 2.0's views from the rebuilt database in that clone, and ``make lef-reference-check`` found their abstract equal to ``flow/settings/compact_abstract.lef``, the reference of ``make lef-compare`` (``compare_lef: PASS``).

``.ci/run`` on a third clean clone of the same commit, with an empty home, passed in 19.5 minutes while the release run was going: the grade's pin map check (339 pins), equivalence of its placed netlist, its early sign-off and its lock, design and bench checks, and the abstract comparison's test.

Not checked
===========

* The DRC deck ran on 59 of the die's 294 windows in each sign-off. Three DRC-only runs on the release database with seeds 2, 3 and 4 (``--only drc``, ``-j 3``, 12 minutes each) passed, each ``PASS drc 3 of 3 items``, but the windows that they add were not counted, and release 2.0's 30 draws were not repeated. Part of the die was not checked by the deck.
* The guard outcomes of ``scripts/guard_outcomes.py`` ran through the bench runner at 1.111 ns (``tb/pending``).
* Both ``tool:`` rows of ``tb/pending`` stand on release 2.1's views: the model's single clock-to-output of ``s_axi_wready`` lies 192 ps over the flat minimum at SS and 94 ps at FF, and the derates move the flat arcs by up to 40 ps at SS (``s_axi_wdata[0]`` setup).
