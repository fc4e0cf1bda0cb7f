Run r04: idle power, gating and threshold recovery
==================================================

This run rebuilt the layout of commit 58f8a3a from synthesis to GDS and
measured it with the measurement script of commit 291d782. It ran the whole
sign-off command on the same tree. The RTL of this run adds two changes to
r03: clock gating of the registers that toggled while the stream was paused,
and reset gating of the vertex-bank enables. The flow adds a threshold
recovery stage between routing and the ECO.

What r03 got wrong
------------------

Run r03 put the idle figure down to leakage, because the sign-off power report
gave 2.48 mW of leakage in the busy window at TT. That leakage belongs to the
SRAM macros. The kit's Liberty gives each fakeram macro 128.9 uW, so the 19
macros account for 2.45 mW. The r03 figure of 18.24% also came from a gate
simulation that failed the bench's mask checks, and it is withdrawn.

The measurement script now builds its cell models from the kit's Liberty
functions (``scripts/cell_models.py``). With the kit's own Verilog register
primitives, the two-state simulator failed the workload's masks (17 errors,
first at cycle 25161), while every logic cell agreed with its Liberty
function over all inputs. A failing bench now stops the script with no
figure. That was shown once on a DEF with one output buffer swapped for an
inverter (20 mask errors, no ratio, exit 1).

Measured again on the r03 layout with the repaired script (commit 43d4974),
the ratio was worse than first reported:

.. code-block:: text

   SS: idle 1.321 mW, busy 4.550 mW, ratio 29.04 %
   TT: idle 1.345 mW, busy 5.458 mW, ratio 24.65 %
   leakage at SS, idle state: LVT 61.9 uW, RVT 83.2 uW, SLVT 134.8 uW

Standard-cell leakage was 0.28 mW at SS, about a fifth of the idle figure.
The rest was clock power in branches that never stop.

What toggled while the stream was paused
----------------------------------------

.. list-table:: Idle power at SS by clock branch, r03 layout
   :header-rows: 1

   * - Group
     - Registers
     - Power (uW)
     - Share
   * - Free branch, registers (the sequencer)
     - 594
     - 524
     - 39.7%
   * - Free branch, clock tree
     - -
     - 316
     - 23.9%
   * - Divided clock, register-port registers
     - 316
     - 137
     - 10.4%
   * - Divided clock, clock tree
     - -
     - 66
     - 5.0%
   * - Data logic, leakage
     - -
     - 186
     - 14.1%
   * - Gated ingest, BP and back-end branches, leakage
     - -
     - 91
     - 7%

The sequencer's guard, cost and window registers and its working priors
change only while a window decodes, and the register port's prior and
iteration storage changes only on a write. Neither needs the free clocks.

Fix
---

* RTL: the sequencer's decode-time registers now hang on the back-end branch,
  and the window parameters and working priors, which load at the edge that
  opens that branch, on the ingest branch. A new gate under the divider,
  ``config_gate``, clocks the prior and iteration storage on a register write
  or a reset (specification, section Clocks). Free registers fell from 594 to
  65 on core_clk and from 316 to 57 on axi_clk.
* Flow: ``flow/recover.tcl`` swaps LVT and SLVT cells outside the clock tree
  to RVT, or SLVT to LVT, wherever every path through the cell keeps 40 ps of
  setup slack at SS, with both corners and both modes loaded. The ECO stage
  after it repairs hold. Synthesis already maps 86% of cells to RVT, flops
  included (50,133 RVT, 5,178 LVT, 3,108 SLVT in this run). The timing repair
  of the clock-tree stage changes the threshold of 14,540 cells in both
  directions, so the recovery sits after routing, where the slack is known.

.. code-block:: text

   recover: cells by threshold before L 5641 R 55270 SL 2999
   recover: 7698 LVT and SLVT cells outside the clock tree
   recover: 5940 cells moved to a higher threshold, 1758 kept
   recover: cells by threshold after L 2348 R 60894 SL 668

The same stage on the r03 layout alone moved 5,099 of 6,575 cells and
changed sign-off setup slack from +48.9 to +45.9 ps and hold from +4.8 to
+5.3 ps (``--only slack,clocks,electrical,parasitics,corners``).

One further trial held the root gates beside the clock pin (placement status
FIRM) through the tree stage. Repair then left -234 ps of setup and failed
the placement check (DPL-0033), so the tree builder keeps moving the gates
toward their branches.

Result
------

.. code-block:: text

   MEASURE idle_power_ratio_pct 6.806 <=15 PASS
   power_busy_ss_mw 5.58, power_idle_ss_mw 0.38
   power_busy_tt_mw 6.87, power_idle_tt_mw 0.28, idle_power_ratio_tt_pct 4.02
   leakage_lvt_ss_uw 44.21, leakage_rvt_ss_uw 87.23, leakage_slvt_ss_uw 40.26

   PASS  slack        36 of 36 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
   FAIL  record       19 of 20 items passed
           fail listed: 1 figures are not in runs/signoff.csv (--record writes them): die_aspect
   SIGNOFF FAIL ufd_tile (not signed off): 28 passed; failed: record

.. list-table:: Before and after
   :header-rows: 1

   * - Figure
     - r03 layout
     - r04
   * - Idle over busy, SS
     - 29.04%
     - 6.81%
   * - Idle over busy, TT
     - 24.65%
     - 4.02%
   * - Idle standard-cell power, SS
     - 1.321 mW
     - 0.380 mW
   * - Leakage at SS, LVT / RVT / SLVT
     - 61.9 / 83.2 / 134.8 uW
     - 44.2 / 87.2 / 40.3 uW
   * - SLVT share of cells
     - 3.67%
     - 1.04%
   * - Setup, func SS (sign-off)
     - +48.9 ps
     - +43.3 ps
   * - Hold, worst at FF (sign-off)
     - +4.8 ps
     - +7.1 ps
   * - Setup, func TT and FF (sign-off)
     - +191.1 and +259.5 ps (after recovery)
     - +176.4 and +241.9 ps
   * - Hold, func SS and TT (sign-off)
     - +26.0 and +16.6 ps (after recovery)
     - +27.4 and +16.3 ps
   * - Skew within core_clk (own script)
     - 34.0 ps
     - 51.1 ps
   * - Insertion, core_clk and axi_clk (own script)
     - 299.0 and 283.3 ps
     - 326.0 and 291.5 ps
   * - Static IR drop, VDD (sign-off)
     - 2.05%
     - 2.05%

The only sign-off failure was the run record, because the locked limits now
hold the outline's aspect as a goal and ``runs/signoff.csv`` has no such
figure. The skew and insertion delay grew with the new gate and the moved
registers but stay within 80 and 350 ps. In the idle window the free clock
tree up to the root gates is now the largest share (95 uW of 380), since the
tree builder places the gates near their branches.

Not checked here: the busy standard-cell power of the script at TT (6.87 mW)
was not compared item by item with the sign-off power stage, which reads the
same window from its own simulation. The SRAM figures rest on typical-only
views and are estimates.
