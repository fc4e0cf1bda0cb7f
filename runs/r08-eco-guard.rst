=====================================
r08: functional ECO of the guard
=====================================

The ECO ``eco/guard`` brings the release 1.1 guard (specification, section Budget guard) into the routed database of release 1.0 (commit 0d52241). These runs were made on the patch of commit 305bfba with the ECO stage as it stood at each step, in the build folder of the working tree, and decided the stage's settings for the release run.

Plan
====

The plan compares the release's synthesised netlist with that of the patched RTL (``build/eco/guard/plan.txt``).

.. list-table:: Plan of the patch
   :header-rows: 1

   * - Item
     - Count
   * - Registers whose input cone changed
     - 132
   * - Registers added (``grow.probe_short_count``, ``grow.gs_g1``, ``ctrl.check_g1``)
     - 39
   * - Cells to add, registers included
     - 1,269
   * - Cells to remove
     - 611
   * - Nets added, removed and kept with changed pins
     - 1,459, 732 and 631
   * - Budget: cells added, removed, moved, nets rerouted
     - 1,586, 611, 0, 3,867

The first stage run stopped in the plan, which could not follow added registers. The plan and stage now create each added register from the synthesised flop, with the patched netlist's name, on the clock leaf of a sibling register of the same unit and bit (``grow.probe_count``, ``grow.gs_g``, ``ctrl.check_g``). The 39 registers are plain flops outside the scan chains.

Stage runs
==========

.. list-table:: ECO stage, final slack from the stage's own extraction
   :header-rows: 1

   * - Run
     - Change
     - Setup SS (ps)
     - Hold FF (ps)
     - Cells added
     - Outcome
   * - A
     - Cones copied, new cells repaired
     - +0.5
     - 9.6
     - 1,322
     - stopped by the stage's 20 ps setup bar
   * - B
     - New loads on release nets under 100 ps of slack buffered
     - +8.7
     - 9.6
     - 1,756
     - over the budget of 1,586
   * - C
     - The same under 50 ps of slack (68 buffers)
     - +12.0
     - 9.6
     - 1,390
     - stopped by the bars of 20 ps setup and 10 ps hold
   * - D
     - Bars of 8 ps, from the offset to sign-off seen on the release
     - +12.0
     - 9.6
     - 1,390
     - done, 611 removed, none moved or resized, 2,224 nets routed again

In run A six new loads on ``grow.modify_byte[6]`` slowed a release path into ``g_edge_bank[2]``. The worst path of run D, into ``g_vertex_bank[0]`` address pin 6, runs through release cells only. The router moved neighbouring wires of the 2,208 nets that the incremental global route took (an overflow of 58 rerouted with the nets around it). On the release's database the stage's extraction read 3.1 ps more setup and 3.8 ps more hold than sign-off (31.5 against 28.4 ps, and 10.1 against 6.3 ps), so the stage stops below 8 ps and repairs new cells to 20 and 10 ps. The added registers have 73.9 ps of setup at SS and 28.6 ps of hold at FF, and their clocks arrive within 1.9 ps of their siblings'.

::

   eco: final    slow       setup     12.0 ps at g_vertex_bank[0].bank.macro/addr_in[6]   hold     24.0 ps at bp.lanes[0].lane.chosen_boundary$_DFF_P_/SI
   eco: final    fast       setup    251.1 ps at ingest.in_data[5]$_DFFE_PP_/D            hold      9.6 ps at g_vertex_bank[3].bank.macro/wd_in[10]
   eco: final    39 added registers, clock arrival within 1.9 ps of their siblings
   eco: cells added 1390, removed 611, resized 0, moved 0; nets routed again 2224

The whole sign-off of run D's database, and the release run that repeats it from a clean checkout, are in the release record (``r09-release-1v1.rst``).

Weaknesses
==========

* The 39 added registers are outside the scan chains, so their stuck-at faults are not observable through scan.
* Setup at SS falls from 28.4 ps in release 1.0 to the figure of the release record, on paths that the patch does not change.
* The new checks of the plan (a tie between siblings, siblings on different clocks, an added scan flop, a removed register) have not been seen to fail on a bad input.
