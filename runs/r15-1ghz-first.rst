=======================================================
Run r15: first layouts of the 1 GHz grade (release 2.1)
=======================================================

Run r15 is the first layout of release 2.1, release 2.0 at a core clock of 1,000 ps, with the plan of the specification (section 1 GHz grade) after its review (design review rows K1 to K11). It ran ``make 1ghz-gds`` three times in the working checkout, each followed by a sign-off of the result, between commits 5684e67 and 0434b47. Each flow took 8 to 10 minutes from the floorplan to GDS at 4 threads (8 in detailed routing). None was a release run: the build folder was kept and nothing was recorded in ``runs/signoff.csv``. The grade has no RTL change, so the sources are release 1.2's patched copy, synthesised at 1,000 ps (run r14).

First try
=========

The first floorplan copied release 2.0's 339 signal pins from ``flow/settings/compact_pins.txt``, and the floorplan check found them equal to run r13's final DEF, shape for shape. The standard cells held 7,422.6 um2 at the floorplan stage (70.41%).

At the tree stage the only endpoint short was ``syn_valid`` to the ingest gate's enable, -10.9 ps in the flow's estimate. The placer had put the ingest beside vertex bank 0, whose snapshot writes it makes, so the gate's branch centre lay at (35.6, 46.3) um, against (32.6, 153.1) um in r13, and the enable ran from the north edge to the lower west channel. Scan stitching had added its own buffers to 40 syndrome inputs whose placement buffers repair had removed, as ``BUFx2_ASAP7_75t_R`` (34.3 ps on that path), and those buffers are kept from repair. The grade's settings give stitching ``BUFx2_ASAP7_75t_SL`` instead (``port_buffer``), and the tree stage then met setup by +7.2 ps with hold at +4.3 ps. The ingest gate stayed at the centre of its branch, as row K1 asks.

Routing, recovery and sign-off of that layout:

.. list-table:: Stages, first try with the SLVT input buffers
   :header-rows: 1

   * - Stage
     - Result
   * - Placement
     - 75% utilisation, worst setup +61.0 ps with ideal clocks
   * - Clock tree
     - setup +7.2 ps, hold +4.3 ps (flow's estimate, both corners)
   * - Global route
     - No overflow; 126 gcell edges over the adjusted capacity by 127 tracks, each with free tracks. Setup -3.9 ps before repair, +18.0 ps after
   * - Detailed route
     - No violation. Setup +27.1 ps on the flow's extraction
   * - Threshold recovery
     - 9,377 cells to a higher threshold; leakage 287.9 uW before and 178.9 uW after, budget 410 uW; 1,666 SLVT cells left
   * - Sign-off
     - SIGNOFF FAIL, 27 passed; electrical failed (below), and record, since the run did not record

Sign-off's slack check passed at every corner in both modes (setup +37.4 ps at SS, hold +5.5 ps at FF), IR drop was 1.43% on VDD and 1.17% on VSS, and the own target measurement passed 18 of 18 (idle ratio 7.29% at SS, skew 24.7 ps, insertion 299.2 ps). The electrical check failed::

    fail slew/func/SS: 37 pins over; worst rebuffer935/A 0.6711 ns (at most 0.32)
    fail slew/func/TT: 9 pins over; worst rebuffer935/A 0.419 ns (at most 0.32)

Every failing pin lies on the buffer tree of ``scan_en``. Placement sized that tree (``repair_design -case_ports``), and setup repair after the tree then sized its inverters down to ``INVxp33``: case analysis holds ``scan_en`` in both modes, so repair sees no timing on the tree and no slew either, while sign-off checks the slew of every pin.

Second and third tries
======================

The second try added ``repair_design -case_ports`` after the repair of the tree and of global routing. It found nothing to repair in the flow's estimate, and the tree kept the same ``INVxp33`` cells. The third try holds every buffer and inverter behind ``scan_en`` and ``test_mode`` (804 cells) out of setup repair after the tree (``flow/case_trees.tcl``, setting ``hold_case_trees``), so they keep placement's sizes. Sign-off's electrical and slack checks then passed (``--only slack,electrical``)::

    PASS  electrical   13 of 13 items passed, 173 s
    PASS  slack        36 of 36 items passed, 174 s
    setup/func/SS 0.029355 ns (at least 0), syn_valid to clkrst.ingest_gate.gate_cell/ENA
    hold/func/FF 0.00511 ns (at least 0), peel.flip_vec[6]$_DFFE_PP_/QN to peel.flip_vec[8]$_DFFE_PP_/SI

Recovery left 1,654 SLVT cells and 178.5 uW of leakage on its basis. The third try's final DEF (md5 a3583ccb...) is the database of the release run, made from commit 0434b47 (run r16).

What the tries decided
======================

* No RTL change is needed for 1,000 ps. Every class of run r14 closed with synthesis at 1,000 ps, repair and LVT, and the worst setup path is the one that the plan named first, ``syn_valid`` to the ingest gate, with +29 ps at SS.
* The ingest gate stays at the centre of its branch, and the kept input buffers are SLVT.
* Setup repair must not size the case-analysis trees. Release 2.0's flow runs without the setting, and its database stays as built.
* Only one floorplan and one set of placement settings were laid out. Since they met every target, no other was tried.
