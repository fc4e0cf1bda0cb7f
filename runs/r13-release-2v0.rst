==================================================
Run r13: release run of release 2.0 (compact tile)
==================================================

``make signoff COMPACT_SIGNOFF_ARGS=--record`` ran once on a clean clone of commit a254189, placed beside the locked limits so that sign-off's lock check applies (``signoff lock``: LOCK PASS before the run), with an empty build folder, on 15 cores. It started at 15:48 and exited 0 after 2,537 s (42 min). No other run used the machine meanwhile. In the same clone, ``make releases`` then rebuilt releases 1.0, 1.1 and 1.2 (617 s) and ``make handoff`` built release 2.0's views (459 s), side by side. After them, ``signoff run signoff/ufd_tile_compact.toml -j 8 --release`` ran on the same clone and database (section Release bars).

.. list-table:: Steps of run r13
   :header-rows: 1
   :widths: 40 60

   * - Step
     - Result
   * - Patched sources of release 1.2, synthesis
     - 15:48 to 15:52. The netlist is release 1.2's, 60,004 cells.
   * - Floorplan to GDS (``make compact-gds``)
     - 15:52 to 15:57. Final DEF md5 9155ab7fc2003756fcc694bd738a6a28, the same file as run r12's.
   * - Sign-off of ``signoff/ufd_tile_compact.toml``, ``--record``
     - ``SIGNOFF PASS ufd_tile_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record``. 35 figures written to ``runs/signoff.csv``.
   * - Own checks (``make compact-checks``)
     - All pass: ``RESET XCHECK PASS``; ``bench-4state: 0 of 12 runs failed``; ``SCAN SHIFT PASS`` (16 chains); ``guard_outcomes: PASS``; ``measure_targets: 18 passed, 0 failed``
   * - ``make releases``
     - ``build/flow/final.def: OK``, ``build/eco/guard/flow/final.def: OK``, ``build/eco/deadline/flow/final.def: OK`` against ``runs/release-checksums.txt`` (run r11's checksums)
   * - ``make handoff``
     - ``check_views: 8 of 8 read-backs passed``

Floorplan tries
===============

One floorplan was laid out: the one that the specification derives (section Compact floorplan), after its review (design review rows C1 to C9, whose fixes changed the written plan before any layout: islands off centre, the exact 1.5 outline, clock and IR estimates, placement density 0.64). Run r12 laid it out first and judged it at placement and global route: no overflow, worst setup +43.2 ps with ideal clocks at placement. That met the condition for detailed routing, so no second floorplan was tried, and this run repeats r12's layout file for file. There are no failed floorplans to record. The placer did not put every unit where the plan's region table put it (run r12's record): ingest went into the west channel beside message banks 0 and 4, and BP spread over the north band and the east channel.

.. list-table:: Stages (flow logs of this run)
   :header-rows: 1
   :widths: 25 75

   * - Stage
     - Result
   * - Placement
     - 8,584 um2 of cells, 75.3% utilisation of the core with the macros, worst setup +43.2 ps with ideal clocks
   * - Clock tree
     - Root gates started at the centres of their branches. Builder's latency 275.5 to 286.8 ps, skew 11.3 ps, 14,994 um of clock wire
   * - Global route
     - No overflow. ``62 gcell edges exceed the adjusted capacity by 64 tracks; all have free tracks.`` The congestion report lists 61 of them, the worst at x = 84.4 um, y = 143 to 148 um, in the channel between the BP macro columns at the level of the message banks' lower row
   * - Detailed route
     - 6,995 violations after the first pass, then 1,576, 335, 78, 35, 5, 1 and 0 after the eighth
   * - Threshold recovery
     - 8,723 cells to a higher threshold, 1,792 kept; cells by threshold after it: LVT 2,567, RVT 63,418, SLVT 754
   * - Timing ECO
     - 61 hold buffers inserted and routed, no violation

.. image:: img/r13-release-2v0.png
   :alt: Release 2.0, run r13: routed compact tile, standard cells by unit, SRAM banks by group, root clock gates and pins

Sign-off figures
================

::

   PASS  lvs          7 of 7 items passed, 285 s
   PASS  bench        15 of 15 items passed, 295 s
   PASS  routing      6 of 6 items passed, 517 s
   PASS  power        3 of 3 items passed, 751 s
   PASS  rtl          7 of 7 items passed, 850 s
           note: not a full proof: 10 of 38201 compare points rest on 20000 random cycles (ctrl.used_estimate[10], ctrl.used_estimate[11], ctrl.used_estimate[12] and 7 more)
   PASS  ir           2 of 2 items passed, 936 s
           note: static, with ideal supplies: VDD at the 60 points of power.sources; VSS at the 65 points of power.sources
   PASS  drc          3 of 3 items passed, 1062 s
           note: the deck ran on 59 of the die's 294 windows; --seed draws others
           note: 42274 markers lie in 14 rules that stock blocks break too, and are not judged
   PASS  gatesim      24 of 24 items passed, 1201 s
   PASS  mutants      2 of 2 items passed, 1366 s
   SIGNOFF PASS ufd_tile_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table:: Worst slack in ps (sign-off, extracted parasitics, 5% OCV)
   :header-rows: 1

   * - Corner
     - Setup func
     - Hold func
     - Output setup func
     - Output hold func
     - Setup shift
     - Hold shift
   * - SS
     - +45.3
     - +27.5
     - +75.1
     - +87.4
     - +5,934.9
     - +14.7
   * - TT
     - +171.5
     - +16.0
     - +240.3
     - +53.9
     - +6,259.1
     - +8.5
   * - FF
     - +238.9
     - +5.5
     - +334.1
     - +34.9
     - +6,440.6
     - +5.8

::

   setup/func/SS  0.045335 ns (at least 0), ctrl.cost_list[0]$_DFFE_PP_/QN to ctrl.used[16]$_DFFE_PP_/D
   hold/func/FF   0.005543 ns (at least 0), scan_in[4] to peel.edge_dir[3]$_DFF_P_/SI
   hold/shift/FF  0.005805 ns (at least 0), s_axi_wdata[6] to axi_regs.w_data_q[6]$_DFFE_PP_/D

The worst setup path at SS is now inside the sequencer's cost list, not release 1.2's path from ``corr_ready`` to the peeling phase. Sign-off's clock checks: port skew 16.9 ps of 55.6 ps on ``core_clk`` and 3.6 ps of 111.1 ps on ``axi_clk`` at SS, clock slew 30.1 ps of 60 ps at TT. Every net's slew and load stays under its limit (worst 311 ps of 320 ps at SS, ``rebuffer5188/Y``).

Clocks
======

.. list-table:: Target measurement, extracted parasitics, SS, with the bench's driver at the clock pin
   :header-rows: 1

   * - Group
     - Sinks
     - Insertion (ps)
     - Spread (ps)
     - Limit (ps)
   * - Skew within core_clk
     - 11,912
     - 33.95 (skew)
     -
     - 80
   * - core_clk, every sink
     - 11,912
     - 314.41
     -
     - 350
   * - axi_clk, every sink
     - 339
     - 297.35
     -
     - 420
   * - Message banks (BP branch)
     - 8
     - 296.63
     - 7.6
     - 350
   * - Edge banks (back-end branch)
     - 4
     - 314.41
     - 21.3
     - 350
   * - Vertex banks (back-end branch)
     - 4
     - 311.33
     - 24.1
     - 350
   * - Boundary lists (back-end branch)
     - 2
     - 314.27
     - 21.2
     - 350
   * - Peel bitmap (back-end branch)
     - 1
     - 301.22
     - 0.0
     - 350
   * - Ingest branch
     - 2,130
     - 295.08
     - 14.6
     - 350
   * - BP branch
     - 5,560
     - 299.08
     - 15.3
     - 350
   * - Back-end branch
     - 4,157
     - 314.41
     - 33.3
     - 350
   * - Free branch
     - 65
     - 288.28
     - 5.6
     - 350
   * - Divider branch
     - 66
     - 294.49
     - 3.7
     - 420
   * - Register storage branch
     - 273
     - 297.35
     - 4.4
     - 420

The hand-off's clock report (ideal edge at the pin, SS and FF, each corner in a session of its own) gives 305.1 ps latest and 271.2 ps earliest at SS for every ``core_clk`` sink, and 181.6 and 156.3 ps at FF. The integration notes (section Compact tile) carry its whole table.

Power, IR and thresholds
========================

.. list-table:: Target measurement of the standard cells, workload run, extracted parasitics
   :header-rows: 1

   * - Figure
     - SS
     - TT
   * - Full load (busy window 22,201 to 55,233 ns)
     - 5.63 mW
     - 6.91 mW
   * - Idle (71,465 to 73,687 ns, stream paused)
     - 0.39 mW
     - 0.27 mW
   * - Idle over full load
     - 6.90% (limit 15%)
     - 3.89%
   * - Leakage, LVT / RVT / SLVT, idle state
     - 48.5 / 90.1 / 49.6 uW
     - 4.5 / 6.8 / 8.2 uW

Every pin of the netlist was annotated from the activity (270,748 pins, 100.0%), with the bench's real-valued changes dropped from the dumps (53,092 in the busy dump, 3,802 in the idle one), as commit 6e729c7 made the measurement do. Sign-off's power of the workload at TT is 62.42 mW, with the macros at what their views and the specification's powers state.

Static IR drop (sign-off, 60 ``VDD`` and 65 ``VSS`` feed points on the M9 straps at y = 21.6, 64.8, 108.0, 151.2 and 194.4 um): 1.303% on ``VDD`` (9.12 mV, at ``g_list_bank[1].bank.macro``, 103.7, 81.3 um) and 1.062% on ``VSS`` (7.43 mV, at ``g_edge_bank[2].bank.macro``), each of at most 3%.

Thresholds: 754 of 66,800 cells are SLVT (1.13%, limit 35%, release 1.2 1.59%). Hold buffers: 1,161, 0.91% of the cell area (limit 10%).

Test
====

The 16 scan chains hold 765 flops (chains 0 to 7) and 764 flops (8 to 15), 12,232 in all, within one flop. The scan shift simulation traced and shifted every chain of the final netlist without inversion. Sign-off's shift mode passed at every corner (table above). Coverage: 99.3% of lines (2,233 of 2,248) and 98.2% of branches (1,035 of 1,054). Mutants: 27 of 30 caught (2 others proved equivalent) and 18 of 20 in control logic (3 equivalent, 2 set aside by sign-off's rule and redrawn). The survivors are those of release 1.2: 4, 8 and 16, and 102 and 104 in control. Guard outcomes, 200 shots a rate (400 windows): 0.1% none cut, reduced or skipped; 0.3% 4 cut, none at step 0, 5 reduced, none skipped; 0.5% 122 cut (76 at step 0), 187 reduced, none skipped; the deadline ended no window. These equal release 1.2's.

Release 2.0 against release 1.2
===============================

Release 1.2's figures are those of run r11, except the standard-cell power and idle ratio, which the same measurement script as this run's (commit a254189) gave on release 1.2's database rebuilt by ``make releases`` in this clone (section Release 1.2 measured again).

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - Release 2.0 (r13)
     - Release 1.2 (r11)
   * - Outline
     - 136.620 by 204.930 um, 27,997.5 um2, aspect 1.500
     - 156.276 by 234.360 um, 36,624.8 um2, aspect 1.4997
   * - Floorplan utilisation (cells and macros over the core)
     - 70.18%
     - 53.4%
   * - Standard-cell area (sign-off)
     - 8,792.6 um2
     - 8,841.4 um2
   * - Wire length (sign-off)
     - 468,565 um
     - 485,175 um
   * - Cells, synthesised / final
     - 60,004 / 66,800
     - 60,004 / 67,476
   * - Setup func, SS / TT / FF
     - +45.3 / +171.5 / +238.9 ps
     - +21.4 / +170.3 / +246.0 ps
   * - Hold func, SS / TT / FF
     - +27.5 / +16.0 / +5.5 ps
     - +23.6 / +16.7 / +6.6 ps
   * - Hold shift, SS / TT / FF
     - +14.7 / +8.5 / +5.8 ps
     - +23.6 / +16.7 / +6.6 ps
   * - Skew within core_clk
     - 33.9 ps
     - 44.9 ps
   * - Insertion, core_clk / axi_clk
     - 314.4 / 297.4 ps
     - 325.6 / 305.0 ps
   * - Standard cells, full load at SS
     - 5.63 mW
     - 5.71 mW
   * - Standard cells, idle at SS
     - 0.39 mW
     - 0.43 mW
   * - Idle over full load at SS
     - 6.90%
     - 7.48%
   * - Whole tile at TT, workload (sign-off)
     - 62.42 mW
     - 62.55 mW
   * - Static IR drop, VDD / VSS
     - 1.30% / 1.06%
     - 2.06% / 1.28%
   * - SLVT share
     - 1.13%
     - 1.59%
   * - Hold-buffer area
     - 0.91%
     - 0.82%

The compact tile is 23.6% smaller. Its wires are 3.4% shorter, setup at SS is 24 ps better and insertion 11 ps shorter, and with the M8 and M9 pitch halved the IR drop fell despite the denser core.

Release 1.2 measured again
--------------------------

``scripts/measure_targets.py`` with the dump fix of commit 6e729c7 ran on release 1.2's database as ``make releases`` rebuilt it in this clone (final DEF with run r11's checksum; floorplan ``build/flow/1_floorplan.def``), in 523 s: ``measure_targets: 18 passed, 0 failed``. It dropped the same 53,092 and 3,802 real-valued changes and gave 5.71 mW busy and 0.43 mW idle at SS, 7.48% (4.00% at TT), skew 44.86 ps, insertion 325.62 and 304.98 ps and SLVT 1.59% (1,074 of 67,476 cells): the figures of run r11. Release 1.2's back-end clock lost no edges in r11, so its recorded idle ratio stands.

Release bars
============

After the recorded run, ``signoff run signoff/ufd_tile_compact.toml -j 8 --release`` ran on the same clone and database, with the recorded figures in ``runs/signoff.csv``, in 1,371 s:

::

   PASS  record       37 of 37 items passed, 0 s
   SIGNOFF PASS ufd_tile_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its DRC deck ran on the same 59 of 294 windows as the recorded run's (``the deck ran on 59 of the die's 294 windows; --seed draws others``). To widen the deck's sample, 30 more DRC-only runs on the same database drew other windows (``signoff run signoff/ufd_tile_compact.toml -j 3 --only drc --seed N``, N = 2 to 31, four at a time, 765 to 889 s each, none a sign-off): each gave ``PASS  drc          3 of 3 items passed`` on 59 windows, with 37,694 to 43,149 markers in the 14 rules that stock blocks break too. Counted by the centre of each window's M1 shapes (a one-off count, not kept in the repository), the default draw and the 30 seeds ran the deck on 245 different windows of the 294. The other 49 have not been checked by the deck.

Hand-off
========

``make handoff`` built and read back release 2.0's views in the clone in 459 s: ``check_views: 8 of 8 read-backs passed``. The LEF is 136.62 by 204.93 um with 339 signal pins on their edges and the supplies on M9; the GDS holds 269,146 instances of 292 cells and 19 SRAMs; the netlist 66,819 logic instances. 459 register-port arcs lie within 2 ps of flat timing. Each timing view was written in a session of its own. The clock report and the register-port table are the same files as those that ``make handoff`` wrote on run r12's database in the working checkout earlier in the session.

Both ``tool:`` rows of ``signoff/pending`` were checked again on these views and stand. The flat minimum clock-to-output of ``s_axi_wready`` lies 150 ps under the model's single value at SS, 101 ps at TT and 74 ps at FF, and the derates move the flat setup and hold arcs by up to 49 ps at SS (``s_axi_araddr[3]`` setup). The timing-model writer of this machine has no option for a minimum clock-to-output or for derates.

Open and weak points
====================

* The compact outline is at 70.18% utilisation, against the requirements' 53% (design review row C1): the tile slot of at most 28,000 um2 cannot hold release 1.2's netlist at 53%.
* The IR figures assume that the chip's grid crosses every M9 strap at the five heights above (integration notes, section Compact tile).
* Sign-off's DRC deck ran on 59 of the die's 294 windows in both sign-off runs, and on 245 different windows with 30 more seeds (section Release bars). The other 49 were not checked by the deck.
* Only one floorplan was laid out. Whether a smaller outline would also close was not tried.
* The placer left some units outside the regions of the plan's table (ingest, BP). Timing and routing met, but the region table of the specification is a plan, not what the layout shows.
