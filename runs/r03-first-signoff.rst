Run r03: first whole sign-off, RTL freeze
==========================================

This run rebuilt the frozen RTL from synthesis to GDS with the stages of r02,
then ran the whole sign-off command in both modes at the slow, typical and
fast corners, the four-state reset simulation, the scan shift simulation and
the measurement script. The layout and the sign-off run are those of commit
bfa018c. The command's verdict was SIGNOFF PASS, but the project's own idle
power measurement fails, so the design is not signed off.

Two sign-off runs before it
---------------------------

The first whole run on the layout of r02 failed three checks.

.. code-block:: text

   FAIL  structure    fail unread_input: 39 unread inputs not listed under [[allow]]
   FAIL  crossings    fail synchroniser/rst_n: rst_n reaches bitmap_bank.macro.ce_in, which is no flip-flop ... and 891 more
                      fail synchroniser/s_axi_aresetn: stage 1 of 2 (axi_regs.aw_addr_q[2]) must feed one flip-flop ...
   ERROR record       runs/signoff.csv has no row for ufd_tile

The unread inputs are the address bits below the word, the protection bits,
byte lanes 1 to 3 and the reserved syndrome bits, which the interface
specification leaves unused. They are now listed with that reason. The
crossing failure came from the test bypass of the reset synchronisers.
Synthesis had merged the bypass select into other gates, so case analysis on
``test_mode`` could not cut the raw resets off the logic behind the
synchronisers. The bypass is now an AO22 cell inside the synchroniser wrapper
(an RTL change after freeze, with the crossing report as its reason), and the
false path that covered the same merge in the timing constraints was removed.

The second run then failed the electrical check.

.. code-block:: text

   FAIL  electrical   fail slew/func/SS: 44 pins over; worst clkrst.axi_reset_sync.bypass_select/B1 0.7677 ns (at most 0.32)

A repair step had merged the two inverted ``test_mode`` nets into one and
rebuffered it with weak inverters. Case analysis holds that net constant in
both modes, so no repair pass looked at its slew. The floorplan stage now
marks the bypass cells and the inverted select net as not to be touched.

Sign-off result
---------------

.. code-block:: text

   PASS  crossings    4 of 4 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS ufd_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table:: Main figures
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, func, SS
     - +48.9 ps
   * - Hold slack, worst (shift, FF)
     - +4.8 ps
   * - Hold slack, func, FF
     - +7.4 ps
   * - Clock skew (sign-off)
     - 24.9 ps
   * - Clock latency (sign-off, SS)
     - 269.0 ps
   * - Static IR drop
     - 2.05% (14.4 mV)
   * - Router violations, DRC violations
     - 0, 0
   * - Cell area
     - 8,535 um2 (57,553 logic cells)
   * - Coverage, lines and branches
     - 99.2% and 98.0%
   * - Mutants caught, all and control
     - 93.3% and 85.0%
   * - Workload power, typical corner
     - 63.1 mW, of which 55.4 mW are the macros' stated 2.0 and 1.2 mW and 2.48 mW is leakage

The SRAM timing and power rest on the kit's typical-only abstract views, so
the figures that involve the macros are estimates.

Project scripts
---------------

The four-state reset simulation and the scan shift simulation through all 16
chains passed. The measurement script gave the figures below on the same
layout (``make measure`` with layout and clock parts).

.. code-block:: text

   MEASURE utilisation_floorplan_pct 53.123 52..54 PASS
   MEASURE slvt_pct 3.671 <=35 PASS
   MEASURE hold_buffer_area_pct 0.711 <10 PASS
   MEASURE skew_core_clk_ps 34.040 <=80 PASS
   MEASURE insertion_core_clk_ps 299.040 <=350 PASS
   MEASURE insertion_axi_clk_ps 283.290 <=420 PASS
   MEASURE insertion_message_banks_ps 299.040 <=350 PASS
   MEASURE insertion_edge_banks_ps 291.700 <=350 PASS
   MEASURE insertion_vertex_banks_ps 287.480 <=350 PASS
   MEASURE insertion_boundary_lists_ps 291.320 <=350 PASS
   MEASURE insertion_peel_bitmap_ps 281.160 <=350 PASS
   MEASURE insertion_branch_ingest_ps 281.200 <=350 PASS
   MEASURE insertion_branch_bp_ps 299.040 <=350 PASS
   MEASURE insertion_branch_backend_ps 291.700 <=350 PASS
   MEASURE insertion_branch_free_ps 282.000 <=350 PASS
   MEASURE insertion_branch_divider_ps 283.290 <=420 PASS

The idle power ratio failed. On this layout the script read 1.32 mW idle over
7.24 mW busy at SS, 18.24% against the 15% limit (17.96% on the r02 layout).

.. code-block:: text

   measure_targets: bench on the netlist: FAIL 17 errors, first: mask 0 (window 0 round 0) at cycle 25161
   MEASURE idle_power_ratio_pct 18.238 <=15 FAIL

That figure is not trusted in either direction, because the script's own gate-level
simulation of the workload failed the bench's mask checks, while the sign-off
command's gate-level simulation of the same bench passed.

This paragraph first said that leakage sets the idle figure, reading the
2.48 mW of leakage in the sign-off power report. That was wrong. The 2.48 mW
is almost all macro leakage: the kit's Liberty gives each fakeram macro
128.9 uW, so the 19 macros account for 2.45 mW. Measured again with the
repaired script (commit 43d4974, run r04 record), this layout's standard
cells leaked 0.28 mW at SS in the idle window (LVT 61.9, RVT 83.2 and SLVT
134.8 uW), and the ratio was 29.04% at SS and 24.65% at TT. The idle figure
was set by the clocks of the sequencer and register-port registers that
never stopped, which run r04 gates.
