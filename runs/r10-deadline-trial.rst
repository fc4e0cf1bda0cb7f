=====================================================
r10: trial ECO runs of release 1.2 (window deadline)
=====================================================

Release 1.2 is the functional ECO ``eco/deadline`` on release 1.1's routed database. These runs built it in a work tree, not from a clean checkout, to find out whether the patch can be laid on the database and signed off. They decided the plan's rules below. None of them is a release run, and release 1.2 is not signed off.

The work tree first rebuilt releases 1.0 and 1.1 from an empty build folder. Release 1.1's final DEF came out with md5 ``4b7e0aead64e9269fea4ac426c69818c``, the checksum of run r09, and release 1.0's with ``4c65efd65055627550ca3a282da13812``. After the ECO machinery's last change (commit e7d1cfc), guard's stage was run again and gave the same 1.1 checksum.

Patch and plan
==============

The RTL patch adds 89 registers and changes 365 register inputs (synthesis: 60,023 cells and 12,232 registers, against 59,629 and 12,143 for release 1.1). Most changed inputs are aborted registers of the growth, union-find and peeling units and of the sequencer's guard pipeline, whose new next state is "abort ? reset value : old". The plan gives each of those one gate at its data input. The register port's read data, the sequencer's phase and start registers, SKIPPED and a few growth registers get copied cones.

Stage attempts
==============

Each attempt ran the whole ECO stage (plan, cone copy, scan swap and stitch, placement with every release cell locked, repair, incremental routing, threshold recovery, fill). Slack is the stage's own extraction at SS (setup) and FF (hold), which read setup about 16 ps worse than sign-off on release 1.1 (run r08). The stage stops below 8 ps of setup or hold.

.. list-table::
   :header-rows: 1
   :widths: 6 14 40 40

   * - Try
     - Cells planned
     - Result
     - Cause and change for the next try
   * - A
     - 1,976
     - Stopped while removing dead cells: a port buffer is kept by the router
     - The copied read-data cones read the ports directly and left their port buffers dead. A cone now reads a port behind its buffer, and the sweep keeps every cell whose output a cone reads.
   * - B
     - 1,976
     - Routed with 209 DRC violations in one spot beside the register port ("more nets than tracks" at 23 to 27, 164 to 167 um), 68 slew and load misses, setup +9.7 ps
     - 760 cells of copied read-data cones packed near the register port. The plan now takes a cone's net from the layout where its simulated values equal a logic net there.
   * - C
     - 1,186
     - 0 DRC, setup -80.9 ps on SKIPPED's release path (``ctrl.st_stalls[31]``)
     - A reused inverter in another unit gained loads from across the die. Reuse is now limited to nets of the same unit.
   * - D
     - 1,540
     - Stopped: a planned removal still drove a load
     - SKIPPED's upper bits had reused their own old next-state net, because the random words never reach the carry into those bits. A net that reads an added register is no longer reused.
   * - E
     - 1,591
     - Setup -7.1 ps at ``g_list_bank[0]`` address, 28 slew and load misses
     - New nets missed their slew limits once routed. Repair now keeps a 20% margin on slew and load limits, in this ECO only, and an input that the random words cannot tell apart is simulated again with each added register that it reads held at 0 and 1.
   * - F
     - 1,562
     - Setup -31.8 ps on SKIPPED's copied counter, routed slack 100 ps below the placed estimate
     - New cells were pulled towards every load of the reused nets. Each net now pulls with the mean of its other pins (ECO deadline only).
   * - G
     - 1,562
     - Setup +0.5 ps, hold +9.0 ps, 0 slew misses, 0 DRC. Stopped on its own setup bar
     - Signed off on trial (below). Equivalence found three registers whose override gate the random words had misjudged, two of them with an X of the release. X is now an added register only, and a held input must differ between 0 and 1.
   * - H
     - 1,599
     - Setup -4.0 ps at ``g_list_bank[0]`` address, hold +8.3 ps, 0 slew misses, 0 DRC. Stopped on its own setup bar
     - Signed off on trial (below)

Try H added 1,691 cells and removed 469, resized 473 (threshold recovery), moved 24 swapped flops of the base, and routed 2,996 nets again, against a plan of 2,046, 469, 39 moved, 1,429 resized and 5,320 nets. Its final DEF has md5 ``800aaad256603bfed52f40dc3725b49f``. Because the stage stopped on its bar after writing its database, the DEF was written from that database for the trial sign-off. The stage's bar is meant to stand in for sign-off's slack, and here sign-off's own slack check was run instead.

Scan chains
===========

The 39 flops of release 1.1 and the 89 that the deadline adds were swapped to scan flops and stitched into the nearest chains (try H):

.. list-table::
   :header-rows: 1

   * - Chains
     - Before
     - After
   * - 0, 1, 7
     - 757
     - 772
   * - 2
     - 757
     - 767
   * - 3, 4, 5, 6
     - 757
     - 758, 759, 757, 763
   * - 8 to 11
     - 756
     - 772
   * - 12 to 15
     - 756
     - 756

Lengths run from 756 to 772 flops, under the cap of 772 (1% over an even split of 765), and chains 0, 1, 3 and 7 gained an inverter, so that every chain shifts without inversion. The scan shift simulation of try G's netlist passed all 16 chains in 1,608 cycles.

Trial sign-off
==============

``signoff run signoff/ufd_tile_eco_deadline.toml -j 8`` ran on try G's and try H's databases in the work tree.

.. list-table::
   :header-rows: 1

   * - Check
     - Try G
     - Try H
   * - equiv, rtl
     - FAIL: 3 registers differ (``ctrl.st_skipped[10]``, ``grow.grown_last[2]``, ``grow.gs_step_done``)
     - PASS, 6 of 6 and 7 of 7
   * - gatesim
     - FAIL: the final netlist missed masks in runs chains, burst, shots and long_list (the same three registers)
     - PASS, 24 of 24
   * - structure, electrical
     - FAIL: ``s_axi_wdata[15:14]`` now read, still on the unread list and without a port buffer
     - PASS
   * - slack, both modes, SS, TT and FF
     - PASS, setup +10.1 ps, hold +6.6 ps
     - PASS, setup +5.6 ps, hold +5.2 ps
   * - frozen (start: release 1.1's final DEF)
     - PASS
     - PASS, 7 of 7, with 493 placement and 89 clock-tree exceptions
   * - bench, coverage, mutants, goals
     - PASS
     - PASS: 15 of 15 goals, the deadline run ended 8 windows (largest 5,788 cycles), run worst 11 windows with least room 1,338 cycles under the model's bound
   * - drc, lvs, routing, ir, power, grid, clocks, crossings and the rest
     - PASS
     - PASS
   * - record
     - ERROR: ``runs/signoff.csv`` has no row for this configuration
     - ERROR, the same
   * - lock
     - not applicable in the work tree
     - not applicable in the work tree

Try H's verdict is ``SIGNOFF FAIL ufd_tile_eco_deadline (not signed off): 28 passed; failed: record; not applicable: lock, antenna, rebuilt, levels, faults``. Its setup slack of +5.6 ps is well under release 1.1's +27.9 ps. The worst stage paths are release paths into ``g_list_bank[0]``'s address and ``peel.bit_word``, whose registers gained an override gate or whose drivers gained the loads of copied cones.

The mutant run on the release 1.2 RTL caught 26 of 30 and 18 of 20 in control logic, with survivors 4, 8 and 16 (union-find crossbar bank pointer, path index, peeling candidate direction) and 102 and 104 in control (growth writer, peeling start). None of them lies in the deadline's logic. The own checks were run on try G (below) and, for the layout's figures, on try H: scan shift 16 of 16 chains, SLVT share 1.58%, SLVT leakage at SS 85.1 uW, idle ratio 7.47% at SS, skew 44.7 ps, insertion delay 325.5 ps.

.. image:: img/r10-deadline-trial.png
   :alt: Try H of release 1.2: standard cells by unit, both ECOs' cells in magenta


Own checks on try G
===================

Four-state reset passed, the four-state bench passed 12 of 12 runs, the scan shift passed 16 of 16 chains, and the target measurements passed 18 of 18. Guard outcomes on the 1.2 RTL (``scripts/guard_outcomes.py``, 200 shots a rate):

.. list-table::
   :header-rows: 1

   * - Rate
     - Windows
     - Cut
     - At step 0
     - Reduced
     - Skipped
     - Deadline
     - Target
   * - 0.1%
     - 400
     - 0
     - 0
     - 0
     - 0
     - 0
     - met
   * - 0.3%
     - 400
     - 4
     - 0
     - 5
     - 0
     - 0
     - met
   * - 0.5%
     - 400
     - 122
     - 76
     - 187
     - 0
     - 0
     - no target

.. list-table:: Thresholds and power, try G against release 1.1
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Try G
     - Target
   * - SLVT share
     - 1.93%
     - 1.60%
     - no higher than 1.1
   * - SLVT leakage at SS
     - 97 uW
     - 85.7 uW
     - no higher than 1.1
   * - Idle over full-load power at SS
     - 7.58%
     - 7.48%
     - within 15%
   * - Skew within core_clk
     - 36.4 ps
     - 44.6 ps
     - 80 ps
   * - Insertion delay on core_clk
     - 317.0 ps
     - 325.6 ps
     - 350 ps

Threshold recovery on the ECOs' cells swapped 558 cells of try G to a higher threshold (556 in try H) and took the design's SLVT share from 2.06% to 1.60% (2.05% to 1.58% in H) without loss of slack.

Open
====

* The ECO stage stops on its own setup bar of 8 ps (try H: -4.0 ps on the stage's extraction, +5.6 ps at sign-off), so ``make signoff`` does not get past the stage. Either the release paths that the patch loads are repaired to the bar, or the bar is set from the offset between the stage's extraction and sign-off's measured here (9.6 ps in H, 15.9 ps in release 1.1's run r08), with sign-off's slack check as the binding one.
* No run was made from a clean checkout, and the figures were not recorded in ``runs/signoff.csv``, which sign-off's record check needs. Sign-off's lock check did not apply in the work tree, which does not sit beside the locked limits.
* ``make handoff`` built and read back the views of try H's trial database in the work tree (8 of 8 read-backs, 459 register-port arcs within 2 ps of flat timing, 10 min 16 s), with insertion delay per macro group and gated branch in its clock report (core_clk latest 316.3 ps at SS, 186.6 ps at FF). Views of a release database of 1.2 do not exist yet.
* The plan's override test and net reuse rest on random simulation. Equivalence caught the three misjudged registers of try G, and the rules were tightened, but the reuse of a net whose difference lies in rare values stays possible, and only sign-off's equivalence check would show it.
* One CI run during these trials, with a sign-off run beside it, failed in sign-off's mutant step before any bench started ("Text file busy" when the step executed its own script). The run before it, on a quiet machine, passed.
