=================================
Lagginhorn-UFD integration notes
=================================

``ufd_tile`` is one decoder tile of the quantum control chip, which places 16 tiles in a 4 by 4 array, one for each logical qubit. The tile is a flat hard block in ASAP7 with 19 SRAM macros and about 57,500 logic cells. It runs on ``core_clk`` at 900 MHz, and its register port runs at 450 MHz on a clock that the tile divides from ``core_clk`` and forwards on ``axi_clk_out``. The ports and registers are specified in the interface specification (Lagginhorn-UFD interface), and the design in the specification (Lagginhorn-UFD specification).

Figures in this guide come from run r05 (commit b8cbbd8), from its sign-off run and its target measurement, unless a figure names run r03, whose hand-off views were the first to be read back (``make handoff`` at commit 8a91af0). The release run (r06, tag v1.0) repeated them from a clean checkout with the same figures, and its hand-off gives the insertion-delay table. Section Compact tile gives release 2.0's figures, from its release run r13, and section 1 GHz grade release 2.1's, from its release run r16. SRAM timing and power rest on the kit's typical-only abstract views, so every figure that involves the macros is an estimate and is marked so.

Views
=====

Release 1.1 is the functional ECO of the budget guard on release 1.0's routed database (README, section Releases). Its ports, pins, outline, clock tree and every unchanged cell's placement are those of release 1.0, which its sign-off checks, so the placement, clock, power and scan rules below hold for both releases. Take the views of release 1.1 from ``make handoff-eco``, which builds and reads back the same set from the ECO's database into ``build/handoff-eco``. The 39 registers that the ECO adds are outside the scan chains (section Scan).

Release 1.2 is the functional ECO of the window deadline on release 1.1's routed database. It keeps the same ports, pins, outline, clock tree and placement of every unchanged cell, so the placement, clock and power rules below hold for it as well. It adds two registers to the register port (section Windows and registers), and its added registers and those of release 1.1 are scan flops on the chains (section Scan).

``make handoff-1v2`` builds every view of release 1.2 from its routed database (``final.def`` and ``final.gds`` in ``build/eco/deadline/flow``) into ``build/handoff-1v2``, and reads each one back. It does not rebuild the layout, so build that database first with ``make gds`` and ``make eco-deadline``. ``make handoff`` builds the same views of release 2.3 into ``build/handoff`` (section Spare cells and the ID register), ``make handoff-2v2`` and ``make handoff-2v1`` those of releases 2.2 and 2.1 into folders of their own, ``make handoff-2v0`` those of release 2.0 into ``build/handoff-2v0`` (section Compact tile), and ``make handoff-views`` with ``HANDOFF_FLOW_DIR`` those of another routed database.

.. list-table:: Hand-off views
   :header-rows: 1
   :widths: 32 68

   * - File
     - Content
   * - ``ufd_tile.gds``
     - Merged layout with the kit's cells, top cell ``ufd_tile``. The kit has no layout of the SRAMs, so they are empty cells named after their macro, and your merge must fill them in.
   * - ``ufd_tile.v``
     - Final netlist without supply pins and without taps and fillers
   * - ``ufd_tile_pg.v``
     - Final netlist with supply pins and every cell
   * - ``ufd_tile.lef``
     - Outline, signal pins, ``VDD`` and ``VSS`` on the M9 straps, obstructions on M1 to M8
   * - ``ufd_tile_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - Timing models, one for each corner, each written in a session of its own
   * - ``ufd_tile_ss.spef``, ``_tt.spef``, ``_ff.spef``
     - Parasitics. The kit has one set of RC rules, so the three files are equal.
   * - ``ufd_tile_func.sdc``, ``ufd_tile_shift.sdc``
     - The block's constraints for each mode, written out by the timer with every reference pin resolved, so they need no helper script
   * - ``ufd_tile_func_model.sdc``
     - The functional variant from which the models are written (section Register port)
   * - ``ufd_tile_clock_report.txt``
     - Insertion delay per macro group and per gated branch at SS and FF
   * - ``ufd_tile_register_port.txt``
     - Register-port arcs of the models against the flat timing of the block, at every corner

The views' constraints and models leave out the driving cell that the block's own constraints put on every input, because the model would add that cell's delay to every arc. Your own drivers take its place.

Compact tile
============

Release 2.0 is release 1.2's tile implemented again from its RTL in the outline of the chip's tile slot (specification, section Compact floorplan). Its function, ports, registers, port budgets, modes and clocks are those of release 1.2, so sections Clock, Resets, Power, Scan, Windows and registers and Limits hold for it, apart from the figures that this section gives in their place. ``make handoff-2v0`` builds release 2.0's views, with the file names of the table above, into ``build/handoff-2v0`` from ``build/compact/flow``, which ``make signoff-2v0`` or ``make compact-gds`` builds. Figures in this section come from run r13, the release run of release 2.0 (commit a254189), and from its hand-off.

.. list-table:: Release 2.0 against release 1.2
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - Release 2.0
     - Release 1.2
   * - Outline
     - 136.620 by 204.930 um, 27,997.5 um2
     - 156.276 by 234.360 um, 36,625 um2
   * - ``core_clk`` pin, north edge
     - x = 68.316 um
     - x = 78.156 um
   * - ``rst_n`` pin, north edge
     - x = 31.404 um
     - x = 105.228 um
   * - Syndrome pins, north edge (66)
     - 64 at x = 27.85 to 40.24 um, ``syn_data[63]`` at 2.03 and ``syn_data[62]`` at 134.41 um
     - 64 at x = 105.32 to 128.65 um, ``syn_data[63]`` and ``syn_data[62]`` at x = 2.03 and 2.12 um
   * - Correction pins, south edge (131)
     - x = 36.59 to 77.58 um
     - x = 101.48 to 135.56 um
   * - Register-port pins and ``axi_clk_out``, west edge (106)
     - y = 103.76 to 186.38 um
     - y = 118.29 to 201.23 um
   * - Scan pins, east edge (34)
     - y = 1.36 to 203.60 um
     - y = 19.98 to 228.94 um
   * - M9 supply straps
     - ``VDD`` at x = 7.2 + 10.8 k um (12), ``VSS`` at x = 4.0 + 10.8 k um (13)
     - ``VDD`` at x = 7.2 + 21.6 k um (7), ``VSS`` at x = 4.0 + 21.6 k um (8)
   * - Feed points of the IR analysis
     - 60 ``VDD``, 65 ``VSS``
     - 35 ``VDD``, 40 ``VSS``
   * - Scan chains
     - 16: eight of 765 flops, eight of 764, 12,232 in all
     - 16 of 756 to 772 flops

The LEF gives each pin's exact position. The pins keep their edges and layers (M5 on the north and south edges, M6 on the west and east edges), but their positions along the edges differ from release 1.2's, so the two releases are not interchangeable in the same slot without new routing to the pins. In a 4 by 4 array of unrotated tiles with a channel of width c between neighbours, the array takes 546.48 + 3c by 819.72 + 3c um.

Power. The M9 straps run the full height of the tile, 1.6 um wide, as in release 1.x, but at half the pitch. The static IR drop of release 2.0 was taken with your horizontal grid landing on every strap at y = 21.6, 64.8, 108.0, 151.2 and 194.4 um, which gives the feed points of the table. Your grid must cross every strap at those heights, or the tile's drop is larger than stated. Run r13's drop is 1.30% (9.1 mV) on ``VDD`` and 1.06% on ``VSS`` of the 3% per rail, so your grid may drop at most 1.70% on ``VDD`` and 1.94% on ``VSS`` from its supply to the feed points of each tile (estimate, with the macros at the specification's powers, as in section Power).

.. list-table:: Insertion delay in ps of release 2.0, ``core_clk`` pin to the sinks, with 5% OCV (hand-off of run r13)
   :header-rows: 1
   :widths: 28 10 16 16 16 16

   * - Group
     - Sinks
     - SS latest
     - SS earliest
     - FF latest
     - FF earliest
   * - All ``core_clk`` sinks
     - 11,912
     - 305.1
     - 271.2
     - 181.6
     - 156.3
   * - All ``axi_clk`` sinks
     - 339
     - 288.1
     - 281.5
     - 166.7
     - 161.5
   * - Message banks
     - 8
     - 287.3
     - 279.7
     - 169.3
     - 162.4
   * - Edge banks
     - 4
     - 305.1
     - 283.8
     - 181.6
     - 170.4
   * - Vertex banks
     - 4
     - 302.0
     - 278.0
     - 178.4
     - 163.5
   * - Boundary lists
     - 2
     - 305.0
     - 283.8
     - 181.4
     - 170.3
   * - Peel bitmap
     - 1
     - 291.9
     - 291.9
     - 168.0
     - 168.0
   * - Ingest branch
     - 2,130
     - 285.8
     - 271.2
     - 166.9
     - 156.3
   * - BP branch
     - 5,560
     - 289.8
     - 274.4
     - 176.0
     - 159.1
   * - Back-end branch
     - 4,157
     - 305.1
     - 271.8
     - 181.6
     - 159.6
   * - Free branch
     - 65
     - 279.0
     - 273.4
     - 160.2
     - 156.3
   * - Divider branch (``axi_clk``)
     - 66
     - 285.2
     - 281.5
     - 163.9
     - 161.5
   * - Register storage branch (``axi_clk``)
     - 273
     - 288.1
     - 283.6
     - 166.7
     - 163.1

The rows are measured as in section Clock. The gated branches and macro groups are those of release 1.2, and the root gates sit at the centres of their branches (specification, section Compact floorplan).

.. list-table:: Standard-cell power of release 2.0 in mW (target measurement of run r13)
   :header-rows: 1
   :widths: 30 17 17 36

   * - Part
     - Busy
     - Idle
     - Source
   * - Standard cells, SS
     - 5.63
     - 0.39
     - Target measurement on the workload run, extracted parasitics
   * - Standard cells, TT
     - 6.91
     - 0.27
     - Target measurement on the workload run, extracted parasitics
   * - Whole tile, TT (estimate)
     - 62.42
     - not measured
     - Sign-off power of the workload, with the macros at what their views and the specification's powers state

With the stream paused, the standard cells take 6.90% of their busy power at SS (3.89% at TT). Their leakage in the idle window is 0.19 mW at SS (LVT 48.5, RVT 90.1 and SLVT 49.6 uW). This ratio was measured with the fix of commit 6e729c7, which leaves the bench's real-valued changes out of the activity dump. Release 1.2's database, measured again in run r13 with the same fix, kept its 7.48%. Release 1.0's figure in section Power was not measured again.

The register-port arcs of release 2.0's models match its flat timing without derates within 2 ps on all 459 arcs (``ufd_tile_register_port.txt``). The two limits of the models in section Register port hold for release 2.0 as well: the shortest clock-to-output lies up to 150 ps at SS and 74 ps at FF under the model's single value (``s_axi_wready``), and the derates move the flat setup and hold arcs by up to 49 ps at SS (``s_axi_araddr[3]`` setup).

1 GHz grade
===========

Release 2.1 is release 2.0 with ``core_clk`` at 1,000 ps (specification, section 1 GHz grade). Its function, ports, registers, outline, pins, supply straps and feed points are release 2.0's: the pins were copied from release 2.0's layout shape for shape, and ``make lef-compare`` finds its abstract equal to release 2.0's in outline, pin names, layers, positions and supply straps. You can therefore swap release 2.0's views for release 2.1's without new routing. Section Compact tile holds for it apart from the figures below. ``make handoff-2v1`` builds release 2.1's views into ``build/handoff-2v1`` from ``build/1ghz/flow``, with the grade's constraints, and ``make handoff-2v0`` builds release 2.0's into ``build/handoff-2v0``. Figures in this section come from run r16, the release run of release 2.1, and from its hand-off.

.. list-table:: Clocks and port timing, release 2.1 against release 2.0
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Release 2.1
     - Release 2.0
   * - ``core_clk``
     - 1,000 ps (1 GHz)
     - 1,111 ps (900 MHz)
   * - Register-port clock on ``axi_clk_out``
     - 2,000 ps (500 MHz)
     - 2,222 ps (450 MHz)
   * - ``syn_*`` budgets, from the mean register clock arrival
     - 610 ps before and after ``core_clk``
     - the same
   * - ``corr_*`` budgets
     - 445 ps
     - the same
   * - ``s_axi_*`` budgets, from ``axi_clk_out``
     - 1,000 ps of 2,000 ps
     - 1,000 ps of 2,222 ps
   * - ``rst_n`` and ``s_axi_aresetn`` to their synchronisers
     - at most 1,000 and 2,000 ps
     - 1,111 and 2,222 ps
   * - Shortest reset pulse, 8 core or 4 register-port cycles
     - 8.0 ns
     - 8.9 ns
   * - Window time limit, 9,900 cycles
     - 9.9 us
     - 11.0 us
   * - Scan shift clock
     - 10 ns
     - 10 ns

The port budgets are those of the specification, since they stand for your wire and your registers' clock-to-output, which do not scale with the tile's clock. Your side must therefore meet the same delays at the higher rate. At 1 GHz with a qubit cycle of 1 us, a round arrives every 1,000 cycles, and a window of 11 rounds every 11,000 cycles, which the window time limit leaves room for.

.. list-table:: Insertion delay in ps of release 2.1, ``core_clk`` pin to the sinks, with 5% OCV (hand-off of run r16)
   :header-rows: 1
   :widths: 28 10 16 16 16 16

   * - Group
     - Sinks
     - SS latest
     - SS earliest
     - FF latest
     - FF earliest
   * - All ``core_clk`` sinks
     - 11,912
     - 292.0
     - 265.3
     - 171.5
     - 154.4
   * - All ``axi_clk`` sinks
     - 339
     - 282.8
     - 271.5
     - 167.6
     - 162.0
   * - Message banks
     - 8
     - 281.5
     - 273.5
     - 163.8
     - 158.8
   * - Edge banks
     - 4
     - 292.0
     - 284.7
     - 169.6
     - 163.4
   * - Vertex banks
     - 4
     - 291.9
     - 277.8
     - 169.3
     - 160.1
   * - Boundary lists
     - 2
     - 292.0
     - 284.2
     - 169.5
     - 162.7
   * - Peel bitmap
     - 1
     - 278.4
     - 278.4
     - 160.8
     - 160.8
   * - Ingest branch
     - 2,130
     - 283.5
     - 265.3
     - 169.4
     - 154.4
   * - BP branch
     - 5,560
     - 281.7
     - 268.4
     - 165.7
     - 154.4
   * - Back-end branch
     - 4,157
     - 292.0
     - 270.6
     - 171.5
     - 158.3
   * - Free branch
     - 65
     - 276.4
     - 267.5
     - 165.3
     - 160.1
   * - Divider branch (``axi_clk``)
     - 66
     - 282.8
     - 271.5
     - 167.6
     - 162.0
   * - Register storage branch (``axi_clk``)
     - 273
     - 275.9
     - 274.2
     - 163.8
     - 162.1

Balance your tree to these delays, not to release 2.0's, when you swap the views: the latest SS arrival is 13 ps earlier than release 2.0's 305.1 ps.

.. list-table:: Power of release 2.1 in mW (run r16)
   :header-rows: 1
   :widths: 30 17 17 36

   * - Part
     - Busy
     - Idle
     - Source
   * - Standard cells, SS
     - 6.34
     - 0.46
     - Target measurement on the workload run at 1.0 ns, extracted parasitics
   * - Standard cells, TT
     - 7.76
     - 0.31
     - Target measurement on the workload run at 1.0 ns, extracted parasitics
   * - Whole tile, TT (estimate)
     - 69.17
     - not measured
     - Sign-off power of the workload, with the macros at their views and the grade's powers (2.222 mW per 256x64 and 1.334 mW per 256x32)

The testbench presents a round every 900 cycles, so at 1.0 ns its busy window is about 11% busier than a stream of one round a microsecond. With the stream paused, the standard cells take 7.31% of their busy power at SS (3.99% at TT). Their leakage in the idle window is 0.24 mW at SS (LVT 57.4, RVT 88.0 and SLVT 90.9 uW), more than release 2.0's 0.19 mW, because the grade keeps more LVT and SLVT cells.

Power. The static IR drop of release 2.1, with the macros at their full activity at 1 GHz and the feed points of section Compact tile, is 1.43% (10.0 mV) on ``VDD`` and 1.17% on ``VSS`` of the 3% per rail. Your grid may therefore drop at most 1.57% on ``VDD`` and 1.83% on ``VSS`` from its supply to the feed points of each tile, less than the 1.70% and 1.94% that release 2.0 leaves (estimate, as in section Power).

The register-port arcs of release 2.1's models match its flat timing without derates within 2 ps on all 459 arcs. The two limits of the models hold here as well: the shortest clock-to-output lies up to 192 ps at SS and 94 ps at FF under the model's single value (``s_axi_wready``), and the derates move the flat setup and hold arcs by up to 40 ps at SS (``s_axi_wdata[0]`` setup).


Clock gating
============

Release 2.2 is release 2.1 with clock gates that synthesis infers below the root gates (specification, section Clock gating below the root gates). Its RTL, ports, registers, function cycle for cycle, outline, pins, supply straps and feed points are release 2.1's, and ``make lef-compare`` finds its abstract equal to release 2.0's, so you can swap release 2.1's views for release 2.2's without new routing. Sections Compact tile and 1 GHz grade hold for it apart from the figures below. ``make handoff-2v2`` builds release 2.2's views into ``build/handoff-2v2`` from ``build/1ghz_lp/flow``, and ``make handoff-2v1`` builds release 2.1's into ``build/handoff-2v1``. Figures in this section come from run r22, the release run of release 2.2, and from its hand-off.

.. list-table:: Power of release 2.2 against release 2.1, workload at 1.0 ns
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Release 2.2
     - Release 2.1
     - Measured by
   * - Standard cells, busy window, SS
     - 4.806 mW
     - 6.343 mW
     - Target measurement, extracted parasitics
   * - Standard cells, idle window, SS
     - 0.430 mW
     - 0.463 mW
     - Target measurement
   * - Standard cells, busy and idle, TT
     - 5.83 and 0.29 mW
     - 7.762 and 0.309 mW
     - Target measurement
   * - Whole tile, TT (estimate)
     - 67.26 mW
     - 69.17 mW
     - Sign-off power of the workload, macros at their views and the grade's powers

Each of the 460 gates drives 4 to 16 flops of one enable, 5,331 of the 12,232 flops in all, through a buffer behind most gates. The gates open while ``scan_en`` or ``test_mode`` is high, so scan shift and any test mode clock every flop as in release 2.1. The root gates and the register port are as in release 2.1, and the idle power is therefore the same in kind: the free branch, the divider and leakage. In the busy window the gates are closed in 26.5% of the core cycles on the flops' mean, mostly in growth, union-find and peeling, whose registers hold through the back end's open cycles.

.. list-table:: Insertion delay in ps of release 2.2, ``core_clk`` pin to the sinks, with 5% OCV (hand-off of run r22)
   :header-rows: 1
   :widths: 28 10 16 16 16 16

   * - Group
     - Sinks
     - SS latest
     - SS earliest
     - FF latest
     - FF earliest
   * - All ``core_clk`` sinks
     - 11,912
     - 331.6
     - 271.4
     - 191.8
     - 158.9
   * - All ``axi_clk`` sinks
     - 339
     - 294.0
     - 277.4
     - 170.3
     - 160.4
   * - Message banks
     - 8
     - 308.8
     - 291.7
     - 184.5
     - 168.6
   * - Edge banks
     - 4
     - 325.7
     - 294.7
     - 191.1
     - 173.8
   * - Vertex banks
     - 4
     - 321.9
     - 292.6
     - 187.3
     - 171.9
   * - Boundary lists
     - 2
     - 325.6
     - 304.8
     - 190.9
     - 178.7
   * - Peel bitmap
     - 1
     - 321.2
     - 321.2
     - 186.6
     - 186.6
   * - Ingest branch
     - 2,130
     - 299.7
     - 281.1
     - 178.2
     - 163.4
   * - BP branch
     - 5,560
     - 321.3
     - 279.8
     - 191.8
     - 162.1
   * - Back-end branch
     - 4,157
     - 331.6
     - 271.4
     - 191.8
     - 158.9
   * - Free branch
     - 65
     - 297.4
     - 282.0
     - 175.4
     - 164.9
   * - Divider branch (``axi_clk``)
     - 66
     - 294.0
     - 277.4
     - 170.3
     - 160.4
   * - Register storage
     - 273
     - 285.6
     - 284.2
     - 165.9
     - 164.6

Insertion rose by about 40 ps over release 2.1's at SS (331.6 against 292.0 ps on the latest ``core_clk`` sink), because the gated flops are clocked through their gates and the tree delays the others to match, and the spread within the BP and back-end branches rose with it. A chip tree that balances to the tile's clock pin should allow for the later latest arrival. The register-port clock and the register-port arcs change little, so the integration of section 1 GHz grade holds for them. The register-port arcs of release 2.2's models match its flat timing without derates within 2 ps on all 459 arcs, and the models' two limits stand here too: the shortest clock-to-output lies up to 188 ps at SS and 92 ps at FF under the model's single value (``s_axi_wready``), and the derates move the flat arcs by up to 44 ps at SS (``s_axi_araddr[7]`` setup).

The SRAM macros are clocked and enabled as in release 2.1, so the SRAM figures of section 1 GHz grade hold.

Spare cells and the ID register
===============================

Release 2.3 is release 2.2 with spare cells and a read-only ID register (specification, section Spare cells and the metal revision), so that a later fix to the tile can be a metal-only ECO on its routed database. Its outline, pins, supply straps and feed points are release 2.2's, and ``make lef-compare`` finds its abstract equal to release 2.0's, so you can swap release 2.2's views for release 2.3's without new routing. Its function is release 2.2's cycle for cycle apart from the new register. Sections Compact tile, 1 GHz grade and Clock gating hold for it apart from the figures below. ``make handoff`` builds release 2.3's views into ``build/handoff`` from ``build/1ghz_spare/flow``, with the spare list ``ufd_tile_spares.txt``, and ``make handoff-2v2`` builds release 2.2's into ``build/handoff-2v2``. Figures in this section come from run r27, the release run of release 2.3, and from its hand-off.

.. list-table:: Power and insertion delay of release 2.3 against release 2.2, workload at 1.0 ns
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Release 2.3
     - Release 2.2
     - Measured by
   * - Standard cells, busy and idle, SS
     - 4.806 and 0.439 mW
     - 4.806 and 0.430 mW
     - Target measurement, extracted parasitics
   * - Standard cells, busy and idle, TT
     - 5.83 and 0.30 mW
     - 5.83 and 0.29 mW
     - Target measurement
   * - Whole tile, TT (estimate)
     - 67.26 mW
     - 67.26 mW
     - Sign-off power of the workload, macros at their views
   * - Insertion, all ``core_clk`` sinks, SS latest and earliest
     - 330.5, 263.2 ps
     - 331.6, 271.4 ps
     - Hand-off clock report, 5% OCV
   * - Insertion, all ``core_clk`` sinks, FF latest and earliest
     - 199.6, 158.6 ps
     - 191.8, 158.9 ps
     - Hand-off clock report
   * - Insertion, all ``axi_clk`` sinks, SS latest
     - 284.6 ps
     - 294.0 ps
     - Hand-off clock report

The spares do not toggle and leak 1.1 uW at SS, and the ID register adds one word to the read decode. The back-end branch's SRAMs, fed over the longest wires, set the latest insertion. ``ufd_tile_clock_report.txt`` gives each macro group and branch.

ID register
-----------

Read 0x80 to tell which revision of the tile your firmware talks to. It reads 0x55462400 in release 2.4 and 0x55462300 in release 2.3.

.. list-table:: ID register (0x80, read-only)
   :header-rows: 1
   :widths: 14 16 70

   * - Bits
     - Field
     - Value
   * - 31 to 16
     - DESIGN
     - 0x5546, fixed in the RTL
   * - 15 to 8
     - REVISION
     - 0x24 for release 2.4 and 0x23 for release 2.3, major number in bits 15 to 12, fixed in the RTL
   * - 7 to 4
     -
     - 0
   * - 3 to 0
     - METAL
     - Metal revision, 0 in releases 2.3 and 2.4, driven by tie cells

A write to 0x80 gets SLVERR and changes nothing. Every other address above 0x7C is unlisted, so a read there gets SLVERR and returns 0, as before. Each METAL bit reads a ``TIELOx1`` (``axi_regs.metal_rev.low0`` to ``low3``), and a ``TIEHIx1`` (``high0`` to ``high3``) with an open output abuts it in the same row. A metal-only ECO that sets a bit moves the bit's net from the low cell's output to the high cell's, in M1, V1 and M2 over the pair.

Spare cells
-----------

The spares stand in groups through the standard-cell rows. A base group holds four NAND2, four NOR2, one each of AOI21, OAI21, AOI22 and OAI22, two inverters, a ``BUFx2``, a ``BUFx4``, one ``SDFHx1`` scan flop, a ``TIEHIx1`` and a ``TIELOx1``, all RVT. A control group, near the register groups of the register port and the sequencer, has eight NAND2, eight NOR2, two AOI22, three inverters and two flops instead. Every spare input is tied low by the group's own tie cells, every spare output is open, and no spare flop is clocked or in a scan chain. ``ufd_tile_spares.txt`` lists each spare with its cell and the lower left corner of its place, and the metal revision's tie cells after them. Spare instances are named ``spare_GG_TYPE_K`` (group, type, index), and the group's tie cells ``spare_GG_tie_K``.

A metal-only ECO uses a spare by cutting its inputs from the group's tie net and joining them and its output to the changed logic, so the cells and their places stay as they are. To use a spare flop, join its CLK to a leaf net of the same root branch that drives ungated flops, or to the net behind the clock gate of the register group that the new bit joins, never behind another group's gate. Hold the bit's value with a spare AOI22 or NAND pair where it loads only on a condition. The flop's pin and stub add about 1 ps to the leaf's arrival, so time that leaf again at SS and FF. To keep the flop testable, stitch it into one of the eight chains of 764 flops: its SI to the previous flop's QN, the next flop's SI to its QN, and its SE to the nearest ``scan_en`` buffer. A used flop left out of the chains has no scan access.

Release 2.4
===========

Release 2.4 is release 2.3 with one mend in the ingest (specification, section Pending window during a snapshot). STATUS bit 1 now shows an open window that becomes pending while the previous window's snapshot still runs, from the cycle after it becomes pending, as at any other time. Release 2.3 showed it only once the snapshot had ended. The windows, masks, counters and every other register read are release 2.3's, and the ID register reads 0x55462400. Firmware that polls STATUS bit 1 to see whether the tile has a window waiting sees it up to 168 cycles earlier in such a case, and needs no other change.

Release 2.4 is laid out anew with release 2.3's outline, pins, supply straps, feed points and spare mix, placed from release 2.3's registers, so its units stand where release 2.3's do. ``make lef-compare`` finds its abstract equal to release 2.0's, so you can swap release 2.3's views for release 2.4's without new routing. Its spares stand at new places, 1,701 of them in 71 groups, so take its own spare list (``ufd_tile_spares.txt``) for a metal-only ECO. The forwarded clock ``axi_clk_out`` leaves through an RVT port buffer, about 3 ps later at FF than release 2.3's LVT one. ``make handoff`` builds release 2.4's views into ``build/handoff`` from ``build/1ghz_mend/flow``, and ``make handoff-2v3`` builds release 2.3's into ``build/handoff-2v3``. Figures in this section come from run r28, the release runs of release 2.4, and from its hand-off.

.. list-table:: Power and insertion delay of release 2.4 against release 2.3, workload at 1.0 ns
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Release 2.4
     - Release 2.3
     - Measured by
   * - Standard cells, busy and idle, SS
     - 4.918 and 0.454 mW
     - 4.806 and 0.439 mW
     - Target measurement, extracted parasitics
   * - Standard cells, busy and idle, TT
     - 5.95 and 0.29 mW
     - 5.83 and 0.30 mW
     - Target measurement
   * - Whole tile, TT (estimate)
     - 67.37 mW
     - 67.26 mW
     - Sign-off power of the workload, macros at their views
   * - Insertion, all ``core_clk`` sinks, SS latest and earliest
     - 332.9, 260.0 ps
     - 330.5, 263.2 ps
     - Hand-off clock report, 5% OCV
   * - Insertion, all ``core_clk`` sinks, FF latest and earliest
     - 207.8, 150.1 ps
     - 199.6, 158.6 ps
     - Hand-off clock report
   * - Insertion, all ``axi_clk`` sinks, SS latest
     - 278.2 ps
     - 284.6 ps
     - Hand-off clock report

Busy power is 2.3% over release 2.3's, 73 uW of it in the tree and gates, whose arrivals spread by 72.9 ps against 67.3 ps. The hand-off models' single clock-to-output lies up to 314 ps over the shortest path at SS (``s_axi_arready``), so keep to the flat minimum of the register-port arc table for hold at the chip level (``tb/pending``, handoff_output_hold).

Placement in the array
======================

The outline is 156.276 by 234.360 um with its origin at the lower left corner. Place every tile unrotated and unmirrored (R0). The abstract gives no symmetry, because a mirrored tile would swap its north and south or west and east interfaces. The 16 tiles then form four columns of four, and every tile has its clock pin at the middle of its north edge.

Every edge carries pins, and the tile blocks M1 to M8 over its whole outline apart from a small cut-out at each pin. The tiles therefore do not abut. Leave a routing channel along each edge, so that your wires can reach the pins from outside. M9 inside the tile carries only the supply straps, which are the supply pins.

.. list-table:: Pins
   :header-rows: 1
   :widths: 26 8 9 8 49

   * - Port
     - Dir
     - Edge
     - Layer
     - Budget in ``func``
   * - ``core_clk``
     - in
     - north
     - M5
     - Clock, x = 78.16 um
   * - ``rst_n``
     - in
     - north
     - M5
     - Asynchronous. The tile bounds its path to the synchroniser to 1,111 ps.
   * - ``syn_valid``, ``syn_data[63:0]``
     - in
     - north
     - M5
     - 610 ps before ``core_clk``
   * - ``syn_ready``
     - out
     - north
     - M5
     - 610 ps after ``core_clk``
   * - ``corr_ready``
     - in
     - south
     - M5
     - 445 ps before ``core_clk``
   * - ``corr_valid``, ``corr_mask[127:0]``, ``corr_last``
     - out
     - south
     - M5
     - 445 ps after ``core_clk``
   * - ``axi_clk_out``
     - out
     - west
     - M6
     - Forwarded register-port clock
   * - ``s_axi_aresetn``
     - in
     - west
     - M6
     - Asynchronous. The tile bounds its path to the synchroniser to 2,222 ps.
   * - ``s_axi_aw*``, ``s_axi_w*``, ``s_axi_ar*``, ``s_axi_bready``, ``s_axi_rready``
     - in
     - west
     - M6
     - 1,000 ps of the 2,222 ps period, from ``axi_clk_out``
   * - ``s_axi_awready``, ``s_axi_wready``, ``s_axi_b*``, ``s_axi_arready``, ``s_axi_r*``
     - out
     - west
     - M6
     - 1,000 ps of the 2,222 ps period, from ``axi_clk_out``
   * - ``scan_en``, ``test_mode``
     - in
     - east
     - M6
     - ``test_mode`` static. In ``shift``, ``scan_en`` 3 ns of 10 ns.
   * - ``scan_in[15:0]``
     - in
     - east
     - M6
     - 555 ps in ``func``, 3 ns of 10 ns in ``shift``
   * - ``scan_out[15:0]``
     - out
     - east
     - M6
     - 555 ps in ``func``, 3 ns of 10 ns in ``shift``

Each budget is the delay outside the tile, counted from the clock at the tile's registers (from ``axi_clk_out`` for the register port), so it holds as long as your tree delivers ``core_clk`` to each tile as section Clock asks. The derivation of the budgets is in the specification, section Port timing. The tile's signals use M1 to M7, and M8 and M9 carry its supply mesh. The inputs and outputs have a buffer at each port, so their load and drive do not depend on the logic behind them.

Clock
=====

Clock tree
----------

``core_clk`` enters at the middle of the north edge and drives a tree that the tile balances to its own registers and SRAM clock pins, with three clock gates near its root and the divider's gate. Your tree must deliver the clock edge to the ``core_clk`` pins of all 16 tiles at the same time, and it must balance each tile against the insertion delay below. The timing models give the same delays without the derates as the clock-tree path of ``core_clk`` (276.1 ps for the latest rising arrival at SS in the hand-off run on r03).

.. list-table:: Insertion delay in ps, ``core_clk`` pin to the sinks, with 5% OCV (release run)
   :header-rows: 1
   :widths: 28 10 16 16 16 16

   * - Group
     - Sinks
     - SS latest
     - SS earliest
     - FF latest
     - FF earliest
   * - All ``core_clk`` sinks
     - 11,807
     - 305.5
     - 271.4
     - 185.3
     - 155.7
   * - All ``axi_clk`` sinks
     - 316
     - 285.8
     - 282.8
     - 166.0
     - 164.5
   * - Message banks
     - 8
     - 294.4
     - 284.8
     - 174.3
     - 164.7
   * - Edge banks
     - 4
     - 305.5
     - 302.6
     - 185.3
     - 175.6
   * - Vertex banks
     - 4
     - 300.8
     - 285.4
     - 175.2
     - 167.0
   * - Boundary lists
     - 2
     - 304.5
     - 303.4
     - 183.4
     - 177.5
   * - Peel bitmap
     - 1
     - 290.2
     - 290.2
     - 172.2
     - 172.2
   * - Ingest branch
     - 2,116
     - 284.8
     - 273.4
     - 166.3
     - 158.1
   * - BP branch
     - 5,560
     - 294.4
     - 271.4
     - 174.3
     - 156.8
   * - Back-end branch
     - 4,066
     - 305.5
     - 274.2
     - 185.3
     - 159.8
   * - Free branch
     - 65
     - 284.0
     - 276.5
     - 165.7
     - 155.7
   * - Divider branch (``axi_clk``)
     - 57
     - 285.8
     - 283.8
     - 165.6
     - 164.6
   * - Register storage branch (``axi_clk``)
     - 259
     - 284.1
     - 282.8
     - 166.0
     - 164.5

The rows are the latest and earliest rising arrival at the sinks of each group with the derates of sign-off, from the ``core_clk`` pin with an ideal edge. The project's target measurement adds a ``BUFx2`` driver in front of the pin and gave 314.7 ps at SS for the tree on run r05. ``axi_clk`` includes the divider's gate. The SRAM clock pins are the macros' pins, so these delays do not rest on the SRAM views.

Register port
-------------

The register port runs on ``axi_clk``, which the divider's clock gate makes from every second ``core_clk`` pulse. It rises with ``core_clk`` every 2,222 ps and is high for 555 ps, and the tile forwards it on ``axi_clk_out``. The configuration spine must time the port from the ``axi_clk_out`` of the same tile, because each tile divides in its own divider and nothing aligns the dividers of different tiles.

The timing-model writer makes arcs only to clocks that are defined on ports, so it leaves out a clock generated inside the block. The models are therefore written from the variant ``ufd_tile_func_model.sdc``, in which the register port's flops are clocked by ``core_clk`` through the divider's gate. Each register-port arc counts from the ``core_clk`` edge at which ``axi_clk_out`` rises, and ``axi_clk_out`` itself has an arc from ``core_clk``. To time a tile at the chip, give its ``axi_clk_out`` pin the divided clock and give its register-port arcs two core cycles, for example for the instance ``tile_0_0``:

.. code-block:: tcl

   create_generated_clock -name axi_clk_0_0 -source [get_pins tile_0_0/core_clk] \
     -edges {1 2 5} [get_pins tile_0_0/axi_clk_out]
   set axi_in [get_pins -of_objects [get_cells tile_0_0] -filter "direction == input && name =~ s_axi_*"]
   set axi_out [get_pins -of_objects [get_cells tile_0_0] -filter "direction == output && name =~ s_axi_*"]
   set_multicycle_path -setup 2 -to $axi_in
   set_multicycle_path -hold 1 -to $axi_in
   set_multicycle_path -setup 2 -start -through $axi_out
   set_multicycle_path -hold 1 -start -through $axi_out

The table below compares the models with the flat timing of the same paths in the block, at the corner where each arc binds. Each row gives the worst bit of the bus and the worse of rise and fall, or the least for the shortest clock-to-output. The model writer takes no derates and no clock reconvergence credit, so the model matches the flat timing without derates, within 0.1 ps on every arc, and the column with 5% OCV shows what the derates add. Add that difference to your margins, because your derates do not reach the check arcs of the model. Outputs are compared at the load of their own wire, and the models' tables carry the delay on to your load. The full table, bit by bit and at every corner, is ``ufd_tile_register_port.txt``.

.. list-table:: Register-port arcs in ps from the ``core_clk`` edge at which ``axi_clk_out`` rises (hand-off run on r03)
   :header-rows: 1
   :widths: 22 26 10 14 14 14

   * - Port
     - Arc
     - Corner
     - Model
     - Flat
     - Flat, 5% OCV
   * - ``s_axi_awvalid``
     - setup
     - SS
     - 196.3
     - 196.3
     - 229.0
   * - ``s_axi_awvalid``
     - hold
     - FF
     - 85.0
     - 85.0
     - 96.0
   * - ``s_axi_awaddr``
     - setup
     - SS
     - 212.4
     - 212.4
     - 245.9
   * - ``s_axi_awaddr``
     - hold
     - FF
     - 117.6
     - 117.6
     - 126.9
   * - ``s_axi_wvalid``
     - setup
     - SS
     - 202.3
     - 202.3
     - 235.3
   * - ``s_axi_wvalid``
     - hold
     - FF
     - 107.1
     - 107.1
     - 117.0
   * - ``s_axi_wdata``
     - setup
     - SS
     - 224.1
     - 224.1
     - 258.9
   * - ``s_axi_wdata``
     - hold
     - FF
     - 121.5
     - 121.5
     - 130.7
   * - ``s_axi_wstrb``
     - setup
     - SS
     - 158.8
     - 158.8
     - 189.6
   * - ``s_axi_wstrb``
     - hold
     - FF
     - 111.6
     - 111.6
     - 121.3
   * - ``s_axi_bready``
     - setup
     - SS
     - -128.0
     - -128.0
     - -111.4
   * - ``s_axi_bready``
     - hold
     - FF
     - 118.9
     - 118.9
     - 128.3
   * - ``s_axi_arvalid``
     - setup
     - SS
     - 203.1
     - 203.1
     - 235.8
   * - ``s_axi_arvalid``
     - hold
     - FF
     - 91.4
     - 91.4
     - 102.1
   * - ``s_axi_araddr``
     - setup
     - SS
     - 368.3
     - 368.3
     - 410.3
   * - ``s_axi_araddr``
     - hold
     - FF
     - 82.2
     - 82.2
     - 93.4
   * - ``s_axi_rready``
     - setup
     - SS
     - -87.4
     - -87.4
     - -68.6
   * - ``s_axi_rready``
     - hold
     - FF
     - 101.6
     - 101.6
     - 111.8
   * - ``s_axi_aresetn``
     - setup
     - SS
     - -132.9
     - -132.9
     - -116.5
   * - ``s_axi_awready``
     - clock to output
     - SS
     - 617.4
     - 617.4
     - 648.2
   * - ``s_axi_awready``
     - clock to output, shortest
     - FF
     - 308.6
     - 273.2
     - 259.5
   * - ``s_axi_wready``
     - clock to output
     - SS
     - 616.1
     - 616.1
     - 646.9
   * - ``s_axi_wready``
     - clock to output, shortest
     - FF
     - 320.0
     - 257.0
     - 244.2
   * - ``s_axi_bvalid``
     - clock to output
     - SS
     - 506.3
     - 506.3
     - 531.6
   * - ``s_axi_bvalid``
     - clock to output, shortest
     - FF
     - 256.2
     - 246.8
     - 234.5
   * - ``s_axi_bresp``
     - clock to output
     - SS
     - 507.2
     - 507.2
     - 532.6
   * - ``s_axi_bresp``
     - clock to output, shortest
     - FF
     - 238.7
     - 229.6
     - 218.1
   * - ``s_axi_arready``
     - clock to output
     - SS
     - 652.9
     - 652.9
     - 685.5
   * - ``s_axi_arready``
     - clock to output, shortest
     - FF
     - 332.6
     - 262.3
     - 249.2
   * - ``s_axi_rvalid``
     - clock to output
     - SS
     - 505.7
     - 505.7
     - 530.9
   * - ``s_axi_rvalid``
     - clock to output, shortest
     - FF
     - 258.9
     - 249.5
     - 237.0
   * - ``s_axi_rdata``
     - clock to output
     - SS
     - 501.1
     - 501.1
     - 526.2
   * - ``s_axi_rdata``
     - clock to output, shortest
     - FF
     - 235.1
     - 225.2
     - 214.0
   * - ``s_axi_rresp``
     - clock to output
     - SS
     - 464.0
     - 464.0
     - 487.3
   * - ``s_axi_rresp``
     - clock to output, shortest
     - FF
     - 240.0
     - 230.9
     - 219.3

The model has one clock-to-output table for each output, built from the longest path, so a hold check on the outputs at the chip sees that delay instead of the shortest one. The rows of the shortest clock-to-output show the gap, up to 128 ps at SS (``s_axi_wready``) and 70 ps at FF (``s_axi_arready``). Use the flat figure for hold checks on these outputs. ``s_axi_aresetn`` is asynchronous, and its setup arc only bounds the path to its synchroniser, which the block's constraints hold to 2,222 ps.

Resets
======

``rst_n`` resets the core and ``s_axi_aresetn`` the register port. Both are asynchronous, active low, and synchronised inside the tile to their own clock. Each can be asserted alone.

.. list-table:: Resets
   :header-rows: 1
   :widths: 16 30 12 42

   * - Reset
     - Clears alone
     - Minimum low
     - Ports while it is applied
   * - ``rst_n``
     - The held rounds, the window in progress, the decode state and the status counters. The registers keep their values.
     - 8 ``core_clk`` cycles (8.9 ns)
     - ``syn_ready`` and ``corr_valid`` are low from the third ``core_clk`` rising edge after ``rst_n`` falls at the latest. The register port keeps working.
   * - ``s_axi_aresetn``
     - The priors, the active priors, the iteration count and BUDGET, and any open AXI transfer. The core keeps decoding with its copies.
     - 8 ``core_clk`` cycles (8.9 ns)
     - From the third ``axi_clk_out`` rising edge after ``s_axi_aresetn`` falls at the latest, the port takes no transfer, and ``awready``, ``wready``, ``bvalid``, ``arready`` and ``rvalid`` are low. A transfer taken before then is dropped without a response.

No port takes a transfer while the logic behind it is in reset. The ``axi_clk_out`` period that ends at the fifth ``core_clk`` rising edge after ``rst_n`` falls can stretch to three ``core_clk`` cycles, and the clock never stops. What each port does after its reset ends is given in the interface specification, section Resets.

Power
=====

The tile has one supply, ``VDD`` at 0.63 V at the slow corner, and ground ``VSS``. Its grid ends in M9 straps 1.6 um wide that run the full height of the tile, which are the supply pins of the abstract. ``VDD`` straps are centred at x = 7.2 + 21.6 k um (7 straps) and ``VSS`` straps at x = 4.0 + 21.6 k um (8 straps). Your horizontal grid above M9 must land on every strap at y = 21.6, 64.8, 108.0, 151.2 and 194.4 um, which gives 35 ``VDD`` and 40 ``VSS`` feed points. The static IR drop of the tile was taken with exactly these feed points. They are written from the final DEF by ``scripts/feed_points.py`` into the sign-off configuration, so regenerate them there if the grid moves.

.. list-table:: Power in mW (run r05)
   :header-rows: 1
   :widths: 30 17 17 36

   * - Part
     - Busy
     - Idle
     - Source
   * - Standard cells, SS
     - 5.70
     - 0.40
     - Target measurement on the workload run, extracted parasitics
   * - Standard cells, TT
     - 6.98
     - 0.27
     - Target measurement on the workload run, extracted parasitics
   * - Macros, TT (estimate)
     - about 55
     - 2.45
     - Sign-off power of the workload (62.41 mW in all), and the macros' Liberty leakage of 128.9 uW each
   * - Macros, SS
     - not measured
     - not measured
     - The kit has typical views of the macros only

The busy window runs from the round that triggers the workload's first open window to the one that triggers its last, and the idle window is 2,000 cycles with the stream paused after the last register reads (specification, section Targets). With the stream paused, standard cells take 7.0% of their busy power at SS. Their leakage in the idle window is 0.20 mW at SS (LVT 44.9, RVT 89.0 and SLVT 66.2 uW). Note that the macros' leakage, 2.45 mW at TT, does not stop when the stream pauses and is larger than the standard cells' whole idle power.

The static IR drop of the tile is 2.06% (14.4 mV) on ``VDD`` and 1.28% on ``VSS`` of the 3% per rail (18.9 mV at 0.63 V) that the specification allows in total (run r05 sign-off, with 2.0 mW per 256x64 macro and 1.2 mW per 256x32 macro, so an estimate). The drop of the chip grid adds to it, so your grid may drop at most 0.94% (4.5 mV) from its supply to the feed points of each tile.

Scan
====

The tile has full scan with 16 chains, stitched by location after placement. Each chain fills one horizontal band of the die, south to north, and starts and ends at the east edge. Eight chains hold 757 flops and eight hold 756, 12,104 in all (run r05). Chain ``n`` runs from ``scan_in[n]`` to ``scan_out[n]``, and every chain passes its data without inversion.

For shifting, hold ``test_mode`` and ``scan_en`` at 1 and clock ``core_clk`` at up to 100 MHz. ``scan_en`` also forces every clock gate on, the divider's included, so every scan flop shifts on ``core_clk``. ``test_mode`` bypasses the reset synchronisers, so ``rst_n`` and ``s_axi_aresetn`` act directly. In functional mode both must be 0. The shift constraints are ``ufd_tile_shift.sdc``. ``make scan-shift`` shifts through every chain of the stitched netlist in the simulator, and passed on run r05.

In release 1.1 the 39 registers that the ECO adds (``grow.probe_short_count``, ``grow.gs_g1`` and ``ctrl.check_g1``) are plain flops outside the chains, so scan does not observe their faults. The chains and their lengths are those of release 1.0.

In release 1.2 those 39 registers and the 89 that its own ECO adds are scan flops on the chains. Each is stitched between two flops of a chain, never next to a port, and a chain that gains an odd number of flops also gains an inverter, so every chain still passes its data without inversion (specification, section Clocks). Release 1.2's chains hold 756 to 772 flops (run r11), within 1% of an even split but not within one flop. Release 2.0's are given in section Compact tile.

Windows and registers
=====================

Release 1.2 adds the window deadline, which ends a window whose growth or peeling runs so long that it would pass its budget (specification, section Window deadline). Two registers of the register port belong to it.

.. list-table:: Registers added in release 1.2
   :header-rows: 1
   :widths: 12 14 10 14 50

   * - Address
     - Name
     - Access
     - Reset
     - Meaning
   * - 0x78
     - BUDGET
     - RW
     - 9,900
     - Window budget in ``core_clk`` cycles, 4,245 to 9,900
   * - 0x7C
     - DEADLINE
     - RO
     - 0
     - Windows ended by the deadline

BUDGET spans bytes 0 and 1, so a write changes it only with ``wstrb[0]`` and ``wstrb[1]`` both set. A value outside 4,245 to 9,900 gets SLVERR and leaves BUDGET unchanged. Each window copies BUDGET at the end of its start cycle, so a write takes effect from the next window to start. STATUS bit 5 is set when the last window was ended by the deadline. DEADLINE and STATUS belong to the core and are cleared by a core reset, while BUDGET is restored only by a register-port reset. The exact rules are in the interface specification, section Register port.

A window ended by the deadline sends what a skipped window sends, one all-zero mask for each committed round in round order, the last with ``corr_last``, and it carries no correction into the next window. Its errors stay uncorrected in your Pauli frame, so you should treat its shot as failed. It counts in DEADLINE and not in SKIPPED. At BUDGET 9,900 the deadline is a backstop that is not expected to act at the target error rates. The guard-outcome runs of ``scripts/guard_outcomes.py`` on the release 1.2 RTL (200 shots a rate, 400 windows) ended no window by the deadline at 0.1%, 0.3% or 0.5%, and their cut, reduced and skipped counts equal those of release 1.1. A lower BUDGET ends more windows by the deadline.

Limits
======

A window's decode finishes within 9,900 ``core_clk`` cycles (11 rounds) from its start, as long as the receiver keeps ``corr_ready`` high. Every cycle with ``corr_ready`` low adds to the window's time, and rounds that arrive meanwhile wait with ``syn_ready`` low. In releases 1.0 and 1.1 the budget guard alone keeps the bound (specification, section Budget guard). In release 1.2 the bound holds by construction, because the deadline ends every window within its copy of BUDGET, 9,900 after a register-port reset, for every syndrome, set of priors and iteration count while ``corr_ready`` stays high.

Within a shot the tile takes one round every 1 us without a stall. A round offered after a last-round marker waits until the closing window starts to decode, and that window waits for the one that was decoding when the marker was taken. The stall ends within BUDGET + 2 cycles of the marker round, plus the cycles in which you hold ``corr_ready`` low, so a shot that starts in the round slot after the previous shot's last round can wait more than 1,400 cycles at three iterations (interface specification, section Syndrome stream). Every such cycle is counted in STALLS.

These figures rest on the typical-only SRAM views and are estimates:

* the macros' power in section Power, and the static IR drop, which takes the macros at their stated power,
* every SRAM read and setup figure, and so the internal slack of paths that start or end at a macro,
* the delays inside the models for any path through a macro. No port path of the tile passes through one.
