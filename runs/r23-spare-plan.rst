=========================================================
Run r23: spare stage trial and release 2.3's first layout
=========================================================

Run r23 sized the plan of release 2.3 (specification, section Spare cells and the metal revision) before its review. It has two layouts, each from synthesis or the floorplan to GDS at 4 threads a stage, in the working checkout: a trial of release 2.2's synthesised netlist with the first version of the spare stage (``build/spare_try``, commit 54a7673's stage), and the first layout of release 2.3's patched sources (``build/1ghz_spare``). Both used a 24 um grid, control groups of 6 NAND2, 6 NOR2, one of each AOI and OAI and 2 flops, and a keep-out of 1.5 um round every clock gate.

Trial on release 2.2's netlist
==============================

The stage failed three times before it placed a group. A register group's centroid over a macro found no spot within 12 um, a cell that global placement had left over a macro was counted in the cover, and the rows were stepped by their order in the database, so every fourth segment of each height was taken instead of every fourth row. The search now widens to 18 um for control groups, only cells over a row count, and rows are stepped by height. A fourth try had the flops' ties free to be touched, and repair then split them into 577 extra tie cells, one a pin, so their ties are held like the others'. The fifth placed::

    spares: 8983 free spots
    spares: 44 grid groups at a pitch of 24.0 um
    spares: 11 grid groups made control groups, 16 control groups added
    spares: 67 groups, every cell of the logic within 15.9 um of a centre
    spares: 1408 spare cells in 67 groups

The 1,676 spare and tie cells took 128.5 um2 (1.50% of r22's 8,564.5 um2), and the design area rose from 20,702 to 20,831 um2 at placement. The routed trial's spares leak 1.07 uW at SS (a query of ``sta::instance_power`` over the spare cells of ``6_recover.odb``), against 173.6 uW for all standard cells. The flow's worst slacks on the finished trial were +7.5 ps setup and -12.5 ps hold with every scene loaded, against +21.9 and -8.5 ps for r22's database in the same report, so the moved logic cost the flow's margins. The trial was not signed off.

First layout of release 2.3
===========================

Synthesis of the patched sources kept the eight tie cells of the metal revision with ``set_dont_touch`` (without it the four high cells went as unread). Release 2.2's sources gave the same netlist byte for byte with the changed script. The stage made 68 groups with 1,447 spares and four revision pairs, and the placed netlist was proved equal to the patched RTL (``EQUIVALENT``, scan_en and test_mode low). Sign-off's checks on the routed layout, ``--only slack,clocks,electrical,constrained,structure,placement``, all passed::

    PASS  structure    7 of 7 items passed, 37 s
    PASS  slack        36 of 36 items passed, 236 s
    figures: cell_area_um2=8696.8 period_ns=1 setup_slack_ns=0.029662 hold_slack_ns=0.001025

The worst hold was +1.0 ps in ``shift`` at FF, from ``core_clk`` to the forwarded ``axi_clk_out``. Sign-off's function checks of the patched sources (``--only lock,design,bench,coverage,mutants``) passed with 27 of 30 mutants (survivors 4, 8 and 16, release 1.2's) and 17 of 20 in control (98, 102 and 104). The sequencer and the register port were placed in the north-west corner by the register storage gate, not in the west channel as in r22, because the global placement of the new netlist differs.

A query of this layout's clock-tree stage read the flow's port reference register at FF within 0.06 ps of the FF mean in ``func`` and 0.02 ps in ``shift``. That did not carry to the routed stage (run r24).

The section and the ID register's RTL patch were then reviewed (design review rows N1 to N11). The review's changes to the mix, the keep-out round the gates and the checks of the revision's ties went into run r24.
