==========================================================
Run r18: first layout of release 2.2, inferred gates alone
==========================================================

Run r18 is the first layout of release 2.2 after the review of its plan (design review rows L1 to L8). It synthesised release 1.2's patched RTL at 1,000 ps with clock gates inferred (4 to 16 bits a gate, 460 gates over 5,331 flops, no RTL patch yet) and ran ``make lp-gds`` in the working checkout, 4 threads a stage and 8 in detailed routing. The flow took about 10 minutes from the floorplan to GDS. It was followed by ``signoff run signoff/ufd_tile_1ghz_lp.toml --only slack,electrical,clocks`` and the target measurement. Nothing was recorded.

Stages
======

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - Synthesis
     - 56,173 cells, 12,232 registers; estimate short of 1,000 ps by 44 ps (release 2.1's synthesis: 15 ps). Proved equal to the RTL with ``scan_en`` and ``test_mode`` low
   * - Scan
     - 460 inferred gates opened by ``gate_test_enable_or``; placement's repair built a tree on its net (the OR drives 3 loads)
   * - Placement
     - 74.3% utilisation, worst setup +17.0 ps with ideal clocks (release 2.1: +61.0 ps). Placed netlist proved equal to the RTL
   * - Clock tree
     - Latency 277.6 to 308.8 ps by the builder (release 2.1: 274.0 to 289.9), 1,208 hold buffers (580), setup +0.8 ps and hold -4.6 ps in the flow's estimate
   * - Global route
     - No overflow (90 gcell edges over the adjusted capacity, each with free tracks); setup -8.5 ps before repair
   * - Detailed route
     - No violation; setup +13.9 ps, hold -9.4 ps in the flow's view
   * - Recovery
     - 7,496 cells to a higher threshold, leakage 322.9 to 219.4 uW on recovery's basis (budget 400 uW), 1,341 SLVT cells left

The tree report of the clock-tree stage (placement parasitics, ``scripts/tree_report.tcl``), beside release 2.1's at the same stage::

    branch   kind     sinks   mean  earliest  latest      release 2.1: mean  latest
    backend  gated     2787  342.6     318.0   371.9                   324.1   342.8 (all backend)
    backend  ungated   1359  335.4     316.9   357.4
    backend  sram        11  361.1     339.6   379.1                   332.9   344.3
    bp       gated     1104  335.8     316.6   350.1                   315.9   329.5 (all bp)
    bp       ungated   4448  333.4     319.0   346.5
    mean core register arrival 335.9 ps (319.5); from syn_valid -0.8 ps (-3.9)

The builder balanced gated and ungated flops at their pins (L1), but the back end's sinks spread over 54 ps, and the mean register arrival rose by 16 ps.

Sign-off and measurement
========================

::

    PASS  slack        36 of 36 items passed
    FAIL  electrical   11 of 13 items passed
        fail slew/func/SS: 32 pins over; worst bp.message_data_q[27]$_DFF_P_/SE 0.3752 ns (at most 0.32)

.. list-table:: Run r18 against release 2.1 (run r16's database, same scripts)
   :header-rows: 1

   * - Figure
     - Release 2.1
     - r18
   * - Busy standard-cell power, SS
     - 6.343 mW
     - 4.850 mW (-23.5%)
   * - Idle standard-cell power, SS
     - 0.463 mW
     - 0.481 mW
   * - Setup SS, hold FF
     - +29.4, +5.1 ps
     - +22.5, +5.0 ps
   * - Skew, insertion ``core_clk``
     - 26.7, 301.3 ps
     - 54.0, 333.8 ps
   * - Hold buffers, SLVT cells
     - 0.45%, 1,654
     - 0.99%, 1,341

Causes and fixes
================

* The busy target is met by a wide margin. Registers fell from 3.79 to 2.50 mW and the clock tree from 1.59 to 1.37 mW.
* Idle power is 18 uW over release 2.1's. Leakage rose by 32 uW: 924 LVT clock buffers (482 in release 2.1, +23 uW), of which 363 are ``BUFx12`` root buffers that the builder put behind the inferred gates, 465 ICGs (+14 uW), and 139 SLVT flops (60, +20 uW), which recovery skips because their clock pin lies on a clock net. Fewer SLVT logic cells saved 15 uW.
* 32 flops' scan-enable pins broke the slew limit at 0.375 ns: placement sized the ``scan_en`` tree on its estimate, and the tree stage holds it from repair (release 2.1 reached 0.310 ns). The next try sizes the case-analysis trees again on the global routes.
* The RTL patch that removes the unused partner reads was reviewed after this run (specification, section SRAM accesses), and the next try takes it.
