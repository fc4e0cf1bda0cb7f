Run r01: trial netlist placed at 900 MHz
=========================================

This run took the first full-size RTL through synthesis, floorplan, scan flop
swap and placement at the slow corner, with ideal clocks, OCV derates and the
clock uncertainty in. It decided the lane count and whether the RTL needed
timing fixes before the clock tree. It ran as ``make ci`` on a clean clone of
commit bdc3e26.

Size and lane count
-------------------

Synthesis gave 57,147 cells with 11,947 registers at ``BP_LANES`` = 16. The
plan estimated 50,000 cells. At 24 lanes the BP engine alone (25,084 cells at
16 lanes) would grow by half, to about 70,000 cells in all, so 16 lanes is the
value nearer the estimate and stays.

.. list-table:: Cells per unit after synthesis
   :header-rows: 1

   * - Unit
     - Cells
   * - BP engine with its lattice instances
     - 25,084
   * - Growth and union-find
     - 10,361
   * - Peeling
     - 6,507
   * - Ingest
     - 5,324
   * - Bank request merging in the top level
     - 3,429
   * - Other top-level logic
     - 2,808
   * - Sequencer
     - 2,246
   * - Register port
     - 1,349
   * - Clocks and resets
     - 20

Timing after placement
----------------------

Placement at 53% floorplan utilisation (outline 156.2 by 234.4 um, 7,115 um2
of cells and 12,289 um2 of macros) ended at 56.7% with taps, repair buffers and
scan flops. Setup at SS met on every path group, so no RTL path had to be
fixed in this run.

.. code-block:: text

   worst slack max 3.83
   wns max 0.00
   tns max 0.00

.. list-table:: Worst setup slack by path group
   :header-rows: 1

   * - Group
     - Slack (ps)
     - Worst path
   * - core_clk
     - 3.8
     - ``ctrl.st_cut[1]`` to ``ctrl.st_cut[30]``
   * - reset bounds
     - 45.1
     - ``s_axi_aresetn`` to ``s_axi_awready``
   * - axi_clk
     - 430.6
     - ``s_axi_araddr[4]`` to ``axi_regs.s_axi_rdata[7]``

The core_clk margin is thin. Its worst path is the 32-bit counter of cut
windows, which synthesis built as a ripple of 26 gates. The estimate before
repair showed a 176-load net in the BP lattice stage, which placement repair
buffered. Both are watched in the next run, with the clock tree in.

Checks in the same run
----------------------

The floorplan check passed on the placed design and failed, as intended, on a
copy with one macro flipped and the clock pin moved south. The placed netlist
was proved equivalent to the RTL with ``scan_en`` held at 0. The early sign-off
run passed its constraint, exception and tap checks. The mutation check caught
22 of 30 and 13 of 20 mutants, below its bars of 26 and 14, and stands in
``signoff/pending``.

Not run here: clock tree, routing, hold, the slow and fast corners with
parasitics, and scan stitching.
