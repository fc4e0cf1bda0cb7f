=====================================================
Run r12: first layout of the compact tile (release 2.0)
=====================================================

Run r12 is the first layout of release 2.0 in the compact outline of the specification (section Compact floorplan): 136.620 by 204.930 um, 27,997.5 um2, at 70.18% utilisation. It ran ``make compact-gds`` in the working checkout at commit d46da7b, from release 1.2's patched sources, and then the sign-off command on ``signoff/ufd_tile_compact.toml`` and ``make compact-checks``. The flow took 4 minutes from synthesis to GDS at 4 threads (8 in detailed routing), the sign-off 23 minutes at ``-j 8``. It was not a release run: the build folder was not empty, and the run was not recorded in ``runs/signoff.csv``.

The synthesised netlist is the same file as release 1.2's (7,358.7 um2 of cells at the floorplan stage).

Floorplan and placement
=======================

The floorplan is the one planned and reviewed (design review rows C1 to C9): four columns of 256x64 macros, islands 10 um from their back side, an M8 and M9 mesh at 10.8 um, placement at a density of 0.64, routability-driven.

.. list-table:: Stages of run r12
   :header-rows: 1

   * - Stage
     - Result
   * - Placement
     - 8,584 um2 of cells, 75.3% utilisation, worst setup +43.2 ps with ideal clocks
   * - Clock tree
     - Root gates started at the centres of their branches: ingest (32.6, 153.1), BP (81.0, 148.2), back-end (62.2, 36.8) um. Builder's latency 275.5 to 286.8 ps
   * - Global route
     - No overflow. 62 gcell edges exceed the adjusted capacity by 64 tracks in all, each with free tracks left
   * - Detailed route
     - 6,995 violations after the first pass, none after the eighth
   * - Threshold recovery
     - 8,723 cells to a higher threshold, setup +33.2 ps on the flow's extraction
   * - Timing ECO
     - 61 hold buffers, 122 nets routed again, no violation

The units did not all go where the region table of the plan put them. The placer took the ingest into the west channel beside message banks 0 and 4 and the syndrome pins to the north-west, and spread BP over the north band and the east channel. Growth and union-find sit in the west lower channel, and peeling in the east lower channel and the south band, as planned.

.. image:: img/r12-compact-first.png

Sign-off
========

The sign-off command passed 28 checks. Its record check failed, because ``runs/signoff.csv`` has no row of ``ufd_tile_compact`` yet, so the verdict was SIGNOFF FAIL, and nothing is signed off by this run.

.. list-table:: Sign-off figures, run r12 against release 1.2 (run r11)
   :header-rows: 1

   * - Figure
     - Release 2.0, r12
     - Release 1.2, r11
   * - Die area
     - 27,998 um2, 136.620 by 204.930 um
     - 36,625 um2, 156.276 by 234.360 um
   * - Standard-cell area
     - 8,792.6 um2
     - 8,841.4 um2
   * - Wire length
     - 468,570 um
     - 485,175 um
   * - Synthesised cells
     - 60,004
     - 60,004
   * - Setup, func (SS / TT / FF)
     - +45.3 / +171.5 / +238.9 ps
     - +21.4 / +170.3 / +246.0 ps
   * - Hold, func (SS / TT / FF)
     - +27.5 / +16.0 / +5.5 ps
     - +23.6 / +16.7 / +6.6 ps
   * - Hold, shift (SS / TT / FF)
     - +14.7 / +8.5 / +5.8 ps
     - met
   * - Static IR drop (VDD / VSS)
     - 1.30% / 1.06%
     - 2.06% / 1.28%
   * - Power at TT, workload (sign-off)
     - 62.4 mW
     - 62.5 mW
   * - Coverage (lines / branches)
     - 99.3% / 98.2%
     - 99.3% / 98.2%
   * - Mutants (all / control)
     - 27 of 30, 18 of 20
     - 27 of 30, 18 of 20

The worst setup path at SS runs from ``ctrl.cost_list[0]`` to ``ctrl.used[16]``, and the worst hold at FF from ``scan_in[4]`` to ``peel.edge_dir[3]``'s scan input.

Own checks
==========

Every own check passed: the four-state reset simulation, the four-state bench (12 of 12 runs), the scan shift through all 16 chains (764 or 765 flops each, within one flop), the guard outcomes of 200 shots at each rate (0.3%: 4 cut, 0 at step 0, 5 reduced, as in release 1.2), and 18 of 18 target measurements.

.. list-table:: Measured targets, run r12
   :header-rows: 1

   * - Target
     - Release 2.0, r12
     - Release 1.2, r11
   * - Skew within ``core_clk``
     - 34.0 ps
     - 44.9 ps
   * - Insertion, ``core_clk`` / ``axi_clk``
     - 314.4 / 297.4 ps
     - 325.6 / 305.0 ps
   * - SLVT share
     - 1.13%
     - 1.59%
   * - Hold buffers
     - 0.91% of cell area
     - under 10%
   * - Idle over full-load power at SS
     - 6.90% (3.89% at TT), measured at commit 6e729c7. The first measurement gave 10.94%, which is not valid (see below)
     - 7.48%

The idle ratio of this run is wrong. Its busy power at SS (3.55 mW, against 5.71 mW in r11) gave the back-end branch's 4,146 registers 38.6 uW, against 1,484.6 uW in r11, though the dump holds the same 24,351 edges of the back-end clock in both. The timer's activity reader lost nearly every rising edge of that clock, each of which follows a change of the bench's real-valued variable ``core_edge_time`` in the dump, and read them all once those changes were left out (activity 7.37e8 a second, duty 0.205, instead of 2.72e6 and 0.001). Commit 6e729c7 drops the real-valued changes from both dumps. Measured again at that commit on the same layout, the busy power at SS is 5.63 mW, the back-end registers take 1,452.2 uW of it, the idle power is 0.388 mW and the ratio 6.90% (18 of 18 targets pass). Release 1.x's idle figures were measured before the fix. Leaving the bench's files out of the simulator's trace, so that the dump holds only the design as the wrapper's ``$dumpvars`` asks, was tried after the fix and is not used: with ``tracing_off`` on the wrapper and the bench file the dump held no signal at all. Release 1.2's back-end clock was read correctly, as a run of the power session on r11's dump showed (duty 0.205), but no other signal of release 1.x was compared.

Not done
========

- No release run: ``make signoff`` on a clean checkout with an empty build folder and ``--record`` has not been made, and release 2.0 is not signed off.
- ``make handoff`` has not been run on the compact tile.
- The three released databases were rebuilt from a clean clone at commit d46da7b with ``make releases``, and all three final DEFs matched run r11's checksums (``runs/release-checksums.txt``). That was not at the commit of a release run.
