Run r05: sign-off with the reworked guard
=========================================

This run rebuilt commit b8cbbd8 from synthesis to GDS in one build folder and
ran the whole sign-off command with ``--record``, the measurement script, the
four-state reset simulation, the four-state bench and the scan shift
simulation on it. The RTL adds two changes to r04: the reworked budget
guard (overload check before BP, the next step's probe in the estimate,
SKIPPED and REDUCED), and the padded lattice tables and ingest ring that let
equivalence run without treating X as don't-care. The
sign-off verdict was SIGNOFF PASS, and every own check passed. The run was
not made from a clean checkout; the release run that follows is.

Flow
----

Synthesis gave 59,238 cells, 12,104 of them registers, and estimated the
clock 2 ps short before placement. The recovery stage moved 8,525 of 9,697
LVT and SLVT cells outside the clock tree to a higher threshold.

.. code-block:: text

   recover: cells by threshold before L 6824 R 54445 SL 4100
   recover: cells by threshold after L 2065 R 62510 SL 794
   eco: worst setup slack 39.1 ps, worst hold slack 1.9 ps

Sign-off
--------

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  crossings    4 of 4 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        4 of 4 items passed
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ufd_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   RESET XCHECK PASS
   bench-4state: 0 of 12 runs failed
   scan_shift: 1578 cycles, 16 of 16 chains pass, 0 chain file faults
   measure_targets: 18 passed, 0 failed

.. list-table:: Main figures
   :header-rows: 1

   * - Figure
     - r04
     - r05
   * - Setup, func SS / TT / FF (sign-off)
     - +43.3 / +176.4 / +241.9 ps
     - +28.4 / +171.0 / +246.3 ps
   * - Hold, func SS / TT / FF (sign-off)
     - +27.4 / +16.3 / +7.1 ps
     - +23.5 / +16.4 / +6.3 ps
   * - Static IR drop, VDD / VSS
     - 2.05% / 1.31%
     - 2.06% / 1.28%
   * - Idle over busy, SS / TT
     - 6.81% / 4.02%
     - 6.98% / 3.83%
   * - Idle and busy standard-cell power, SS
     - 0.38 and 5.58 mW
     - 0.40 and 5.70 mW
   * - Leakage at SS, LVT / RVT / SLVT
     - 44.2 / 87.2 / 40.3 uW
     - 44.9 / 89.0 / 66.2 uW
   * - SLVT share of cells
     - 1.04%
     - 1.21%
   * - Skew within core_clk (own script)
     - 51.1 ps
     - 34.1 ps
   * - Insertion, core_clk and axi_clk (own script)
     - 326.0 and 291.5 ps
     - 314.7 and 295.0 ps
   * - Hold-buffer area
     - 0.73%
     - 0.81%
   * - Line and branch coverage
     - 99.2% and 97.9%
     - 99.3% and 98.1%
   * - Mutants caught, all and control
     - 28 of 30, 18 of 20
     - 28 of 30, 16 of 20
   * - Cell area (sign-off)
     - 8,516 um2
     - 8,645 um2

The worst setup path moved to the syndrome input (``syn_valid`` to
``ingest.in_data[5]``), whose 610 ps input budget leaves 28 ps at SS. The
worst hold is at FF, from the peeling unit into a list macro's write data.

Six mutants survived the draw: 3 (a bank pointer bit of the union-find
crossbar inverted), 16 (a direction compare in the peeling unit), 99 (a
writer word bit in growth), 101 (the idle test of peeling start), 104 (a
growth fetch word bit, the path of list entries 128 and up) and 105 (a lane's
lookup flag). They are answered in the release run's record.

Not checked here: the run started from a build folder that held r04, so the
signatures, not a clean checkout, decided what was rebuilt. SRAM timing and
power rest on typical-only views and are estimates.
