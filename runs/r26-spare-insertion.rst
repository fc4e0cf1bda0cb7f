Run r26: release 2.3's insertion delay
======================================

The target measurement of run r25's database (commit fe1a278's settings) passed every spare figure and both power targets, but not insertion::

    MEASURE skew_core_clk_ps 52.290 <=80 PASS
    MEASURE insertion_core_clk_ps 355.510 <=350 FAIL
    MEASURE insertion_edge_banks_ps 354.070 <=350 FAIL
    MEASURE insertion_boundary_lists_ps 355.510 <=350 FAIL
    MEASURE insertion_branch_backend_ps 355.510 <=350 FAIL
    MEASURE metal_rev_faults 4.000 <=0 FAIL

Every branch was 15 to 27 ps later than in r22, and the tree stage's report said why: the tree had ten levels where r22's had nine (``Max level of the clock tree: 10``, latency 300.3 to 322.5 ps at the tree stage against 277.1 to 308.4 ps). The trial of run r23, release 2.2's netlist with spares, already had its latency at 295.0 to 317.0 ps with nine levels, so the spares' places moved the tree, not the ID register alone. The revision check failed because synthesis had given each high tie cell a net of its own with no load. The spare stage now takes those nets off, so the high cells' outputs are open.

Tries
=====

Each try ran from the floorplan to the finished database in a folder of its own (``build/x_*``) from the same synthesised netlist, and the measurement's clock part read the routed database with extracted parasitics.

.. list-table:: Clock tree tries, SS
   :header-rows: 1

   * - Try
     - Change
     - Levels
     - Insertion
     - Back-end branch
     - Skew
   * - r25
     - Release 2.2's tree
     - 10
     - 355.5 ps
     - 355.5 ps
     - 52.3 ps
   * - A
     - BUFx16f and BUFx24 allowed
     - 8
     - 356.1 ps
     - 356.1 ps (SRAMs 353 to 356)
     - 84.6 ps
   * - B
     - Sink clusters of 32
     - 9
     - 349.5 ps
     - 349.5 ps
     - 47.6 ps
   * - C
     - A and B
     - 9
     - 359.4 ps
     - 359.4 ps
     - 87.0 ps
   * - D
     - SRAM buffer by a leaf over 20 um away
     - 10
     - 359.3 ps (BP branch)
     - 349.3 ps
     - 57.1 ps
   * - E
     - A and D
     - 8
     - 339.6 ps
     - 339.6 ps
     - 67.3 ps

The larger buffers took two levels off and every branch but the back end's fell by 20 to 40 ps, but the back-end SRAMs stayed the latest sinks. Each SRAM's buffer stood at its clock pin and took the net that feeds its nearest leaf, and for the east edge bank, the east list and the east vertex bank that leaf is 35 to 74 um away (the back end's flops lie in the west and south channels), so the whole wire hung on the leaf's own feed. With the buffer by the leaf instead, it drives that wire itself, and the leaf's siblings are no longer slowed by it. Try E is release 2.3's tree. Its insertion is 1.2 ps under r22's, and its skew 7 ps over r22's 60.3 ps, because the ingest and BP branches now come 40 and 28 ps before the back end.
