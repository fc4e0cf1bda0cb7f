Busy power: measurement script and sign-off power check
=======================================================

The measurement script and the power check of the sign-off command both give
the standard-cell power of ``ufd_tile`` over the busy window of the workload
run at TT. Release run r06 recorded 6.98 mW from the script. This note
compares the two on the release layout (commit 0d52241, rebuilt unchanged
from a content-signed build folder) and gives the fix of the script's fault.

Figures
-------

Every figure below is TT, busy window, SRAM macros left out. The sign-off
column is one power-only run of the sign-off command on commit 0352035, whose
design, constraints and configuration are those of 0d52241. The script ran on
the same layout before the fix (commit 0352035) and after it (commit ebb5c53).

.. list-table:: Busy standard-cell power at TT
   :header-rows: 1

   * - Item
     - Sign-off power check
     - Script before the fix
     - Script after the fix
   * - Window
     - 22,203 to 55,236 ns
     - 22,201 to 55,233 ns
     - 22,201 to 55,233 ns
   * - Pins with simulated activity
     - 265,786 of 265,786
     - 85,333 of 266,129 (32.1%)
     - 266,129 of 266,129
   * - Sequential cells (mW)
     - 4.281
     - 4.272
     - 4.272
   * - Combinational cells (mW)
     - 0.880
     - 0.947
     - 0.840
   * - Clock tree and gates (mW)
     - 1.770
     - 1.767
     - 1.767
   * - Internal / switching / leakage (mW)
     - 4.877 / 2.035 / 0.020
     - 4.905 / 2.061 / 0.020
     - 4.844 / 2.015 / 0.019
   * - Standard cells (mW)
     - 6.932
     - 6.986
     - 6.879
   * - Difference to the sign-off figure
     - -
     - +0.054 mW (+0.78%)
     - -0.053 mW (-0.76%)

The sign-off figures are the check's ``clock_``, ``sequential_`` and
``combinational_power_mw``, and the sums of its per-instance table over every
cell that is not an SRAM, a tap or a filler. Taps and fillers give 0 mW in
both. The check's ``power_mw`` of 62.41 mW also holds the SRAM macros, 19.88 mW
from their Liberty and 35.60 mW from the macro figures of the limits file
(16 times 2.0 mW and 3 times 1.2 mW), which is why it cannot be set beside
the script's figure directly.

What was the same
-----------------

Both sides read the same fifteen TT Liberty files (LVT, RVT and SLVT of the
AO, INVBUF, OA, SIMPLE and SEQ groups) and the same SRAM views. Both load the
outputs with 5 fF and drive the inputs with ``BUFx2_ASAP7_75t_R``. Both
extract the routed wires with the kit's RC rules, and the two SPEFs give the
same total net capacitance, 74.761 pF. Both simulate the final netlist of
the layout in the two-state simulator, with cell models from the Liberty
functions and zero cell delay, so neither counts glitches. Both run the
workload at 1.111 ns and take the busy window from the bench's own
``busy_start_ns`` and ``busy_end_ns`` figures. The sign-off run releases reset
one core cycle later (17 cycles against 16), so its whole run, window
included, is shifted by two cycles, and the windows differ in length by
1 ns in 33,032. Leakage agrees within 0.1 uW.

The fault
---------

The script dumps the activity of its gate-level run to a VCD and lets the
timer read it. The simulator leaves names that begin with an underscore out
of the dump unless ``--trace-underscore`` is given, and synthesis names the
ordinary cells and nets ``_NNNNN_``. The dump therefore held only the
registers, the clock tree and the buffers with other names. The power
session of the release run reported:

.. code-block:: text

   Annotated 85333 pin activities.
   vcd         85333
   unannotated 180796

The timer fills every unannotated pin with activity propagated through the
cell functions from the annotated ones, as if the inputs were independent.
For this design that overstated the combinational cells by 0.107 mW (12.7%).
The registers and the clock tree were annotated, so their figures did not
move. The script's old total lay within 0.8% of the sign-off figure only
because that excess made up for the small deficit that remains after the fix.

The fix builds the bench with ``--trace-underscore``, which takes the busy
dump from 138 MB to 269 MB. The power session now annotates every pin:

.. code-block:: text

   Annotated 266129 pin activities.
   vcd         266129
   unannotated     0

The script also stops with no power figure when under 95% of a window's pins
have simulated activity, so a dump that misses names cannot go unnoticed
again. Given the power log of the release run, the new check refuses it:

.. code-block:: text

   TT busy: only 32.1% of pins have simulated activity, the rest would be estimated

What remains
------------

After the fix the script is 0.053 mW (0.76%) below the sign-off figure. Two
differences remain, and both are in the check's inputs rather than faults of
the script:

* The two runs start from different states. Per-pin transition densities
  agree within 0.22% in sum over 263,398 pins found in both, but single nets
  in the peeling unit and the vertex banks differ by up to a factor of two,
  in both directions. The bench's results are the same in both runs, so the
  difference lies in data that no output depends on (unreset registers and
  SRAM words read before they are written). With equal capacitance, this
  alone accounts for the switching difference of -0.020 mW.
* The sign-off extraction sets the via resistances itself, so its SPEF
  carries about twice the summed resistance of the script's. Capacitance is
  equal, but slews, and with them the internal power, differ slightly.

The internal-power difference of -0.033 mW lies between these two causes and
was not split between them.

Effect on the targets
---------------------

A whole ``make measure`` on commit ebb5c53 passed all 18 targets, with every
pin of both windows annotated. The idle figures hardly moved, so the ratio
rose a little as the busy figure fell.

.. list-table:: Idle over busy, release layout
   :header-rows: 1

   * - Figure
     - Before (commit 0352035)
     - After (commit ebb5c53)
   * - Busy, SS / TT
     - 5.70 / 6.99 mW
     - 5.61 / 6.88 mW
   * - Idle, SS / TT
     - 0.40 / 0.27 mW
     - 0.40 / 0.27 mW
   * - Ratio, SS (limit 15%)
     - 6.98%
     - 7.06%
   * - Ratio, TT
     - 3.83%
     - 3.89%

The README and the integration notes still give the r06 figures, which came
from the script before the fix.

Not checked
-----------

The script ran at TT and SS only, and the comparison covers the busy window
only, because the sign-off check reads no other. No run with the sign-off
extraction's via resistances in the script's session was made, so the split
of the internal-power difference is open. SRAM power rests on typical-only
views and is an estimate on both sides.
