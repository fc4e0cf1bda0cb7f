==================================================================
r11: release run of release 1.2 (window deadline and full scan)
==================================================================

``make signoff ECO_SIGNOFF_ARGS=--record`` ran once on a clean clone of commit bb88f63, placed beside the locked limits so that sign-off's lock check applies, with an empty build folder, on 15 cores. It started at 05:58 and exited 0 after 3,297 s (55 min). The only other work on the machine was a unit testbench of two threads, in another work tree, for about half an hour. ``make handoff`` then ran in the same clone. Sign-off was run without ``--release``, as in runs r06 and r09. After the run, ``signoff run signoff/ufd_tile_eco_deadline.toml -j 8 --release`` on the same clone and database (1,460 s) gave ``SIGNOFF PASS ufd_tile_eco_deadline: 30 passed; not applicable: antenna, rebuilt, levels, faults``, with its record check passing 37 of 37 against the figures that this run wrote.

Releases 1.0 and 1.1 were rebuilt first and came out with the final DEF checksums of run r09, ``4c65efd65055627550ca3a282da13812`` and ``4b7e0aead64e9269fea4ac426c69818c``. Release 1.2's final DEF is ``a830eb53547d3d6ba44357996248b893``, the same as the working tree's try I below.

The stage's repair before the run
=================================

Try H of run r10 ended its ECO stage at -4.0 ps setup on the stage's own extraction, under the 8 ps bar. Timing the same paths on release 1.1's and try H's databases showed the whole loss in two register outputs that gained one new load each, far from the driver:

.. list-table::
   :header-rows: 1

   * - Driver (SDFHx1, output QN)
     - Load before and after
     - Delay before and after
     - Worst release path through it
   * - ``grow.grown_last[1]``
     - 1.4 fF, fanout 2 -> 10.1 fF, fanout 3
     - 92.6 -> 156.7 ps
     - 91.0 ps -> -4.0 ps (``g_list_bank[0]`` address)
   * - ``peel.bit_state[1]``
     - 2.7 fF, fanout 5 -> 9.5 fF, fanout 6
     - 104.9 -> 153.8 ps
     - -3.7 ps (``peel.bit_word[6]``)

Both drivers had more than 50 ps of slack, so the stage's isolation rule, which buffers the new loads of a release net whose driver has less, left them alone. The stage now also judges every other release net that new cells read once the new cells are placed (``ECO_ISOLATE = placed``, deadline only). Its release loads are timed on estimated wires before the edit and after placement, over their worst paths through release cells to an unchanged pin, and a net whose load would keep under 50 ps, its extracted slack less the estimated loss, gets the buffer at its driver. Threshold recovery now also undoes a swap that adds a slew or load miss.

.. list-table::
   :header-rows: 1

   * - Try
     - Nets buffered once placed
     - Stage's final setup and hold (SS, FF)
     - Result
   * - H (run r10)
     - 0
     - -4.0 ps, +8.3 ps
     - stopped on the setup bar
   * - I1, loads timed by their pin slack
     - 29
     - +11.4 ps, +8.3 ps
     - stopped: 2 slew misses (336 ps against 320 ps) on a new net after threshold recovery
   * - I2, paths to unchanged pins only, recovery watches the limits
     - 26
     - +11.3 ps, +8.3 ps
     - passed, 0 slew and load misses
   * - I3, paths through release cells only (commit e283f9c)
     - 26, the same nets
     - +11.3 ps, +8.3 ps
     - passed, DEF ``a830eb53``

Some buffered nets read far below zero once placed (``ctrl._0308_`` -440 ps), because a release net with a wide new fanout slows its release loads before repair buffers the new nets. In try I3, 85 release loads had no path of release cells to an unchanged pin among their 20 worst paths and were not judged. The recovery's slew check refused no swap in I2 and I3, so it was not seen to act. Guard's stage was run again after each change and gave the same database.

What ran
========

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - ``make gds`` of release 1.0, ``make eco-deadline`` (guard, then deadline)
     - three final DEFs as above, the deadline stage at +11.3 ps setup and +8.3 ps hold on its own extraction
   * - Sign-off of release 1.2 (``signoff/ufd_tile_eco_deadline.toml``), recorded
     - ``SIGNOFF PASS ufd_tile_eco_deadline: 29 passed; not applicable: antenna, rebuilt, levels, faults, record``, 35 figures written to ``runs/signoff.csv``
   * - Configuration check against the plan
     - matches (469 removed cells, budget as below)
   * - Four-state reset of the patched RTL
     - ``RESET XCHECK PASS``
   * - Four-state bench of the patched RTL
     - 0 of 12 runs failed
   * - Scan shift through release 1.2's netlist
     - ``SCAN SHIFT PASS``, 16 of 16 chains in 1,608 cycles
   * - Guard outcomes, 200 shots a rate
     - ``guard_outcomes: PASS``
   * - Target measurements
     - 18 passed, 0 failed
   * - ``make handoff``
     - see Hand-off below

Deadline cases
==============

The bench's run deadline sets BUDGET to 4,245 through the register port and streams 18 windows, of which 8 end by the deadline. Run deadline_backpressure streams the same case with ``corr_ready`` toggling. The bench checks every mask of these windows against the model, each abort path at C + 5 cycles, and the DEADLINE counter.

.. list-table:: Windows ended by the deadline, run deadline (cycles from the window's start, and at the ports)
   :header-rows: 1

   * - Window
     - 2
     - 4
     - 6
     - 7
     - 8
     - 10
     - 11
     - 16
   * - Cycles
     - 4,234
     - 4,245
     - 4,127
     - 5,366
     - 5,788
     - 4,416
     - 4,240
     - 3,891
   * - At the ports
     - 4,236
     - 4,247
     - 4,129
     - 5,368
     - 5,790
     - 4,418
     - 4,242
     - 3,893

Windows 2, 4, 6, 7, 8, 10 and 11 of run deadline_backpressure end by the deadline too, the longest at 5,794 cycles. Run worst streams 11 windows built for deep finds and one-bank growth. Its longest window took 7,819 cycles, and none exceeded the model's bound (least room 1,338 cycles). Its deepest find walks 5 hops. ``make uf-depth``, a unit testbench of the union-find engine added after this run (commit dab0827), reaches depth 8 without B and 9 under B through the engine's port, with finds of 26 and 29 cycles, exactly ``2 + 3d``.

Guard outcomes
==============

::

   case       windows   cut  at step 0  reduced  skipped  deadline  verdict
   rate_0p1       400     0          0        0        0         0  met
   rate_0p3       400     4          0        5        0         0  met
   rate_0p5       400   122         76      187        0         0  no target
   guard_outcomes: PASS

These equal release 1.1's (run r09), and the deadline ends none of the 1,200 windows. The bench's rate run (the first 45 shots at 0.3%, 90 windows) gave 0 cut, 0 skipped and 1 reduced, within the sign-off goals.

Scan chains
===========

The 39 flops of release 1.1 and the 89 that the deadline adds were swapped to scan flops and stitched into the nearest chains. Chains 0, 1, 3 and 7 gained an inverter, so every chain shifts without inversion.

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

ECO size
========

.. list-table::
   :header-rows: 1

   * - Figure
     - Plan's budget
     - Run r11
   * - Cells added
     - 2,046
     - 1,737
   * - Cells removed
     - 469
     - 469
   * - Cells moved (swapped flops of release 1.1)
     - 39
     - 24
   * - Cells resized (threshold recovery)
     - 1,429
     - 476
   * - Nets rerouted
     - 5,320
     - 3,899 (sign-off's count; the stage counted 3,045)

Timing at every corner
======================

.. list-table:: Worst slack in ps, sign-off
   :header-rows: 1

   * - Corner
     - Setup func, 1.1
     - Setup func, 1.2
     - Hold func, 1.1
     - Hold func, 1.2
     - Setup shift, 1.2
     - Hold shift, 1.2
   * - SS
     - +27.9
     - +21.4
     - +23.5
     - +23.6
     - +1,901
     - +23.6
   * - TT
     - +170.7
     - +170.3
     - +16.7
     - +16.7
     - +1,925
     - +16.7
   * - FF
     - +246.2
     - +246.0
     - +6.3
     - +6.6
     - +1,939
     - +6.6

::

   slack | 0.021361 ns (at least 0), corr_ready to peel.phase[1]$_SDFFE_PP0P_/D
   slack | 0.006555 ns (at least 0), bp.lanes[2].lane.chosen_prior[2]$_DFF_P_/QN to ctrl.priors_work[71]$_DFFE_PP_/SI

The worst setup path now starts at the input ``corr_ready`` and ends at the peeling phase, whose register gained an override gate.

Thresholds, power and clocks
============================

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (r09)
     - Release 1.2 (r11)
     - Target
   * - SLVT share
     - 1.93%
     - 1.59%
     - no higher than 1.1
   * - SLVT leakage at SS
     - 97 uW
     - 85.8 uW
     - no higher than 1.1
   * - Idle over full-load standard-cell power at SS
     - 7.58%
     - 7.48% (0.43 / 5.71 mW), 4.00% at TT
     - at most 15%
   * - Skew within core_clk
     - 36.4 ps
     - 44.9 ps
     - 80 ps
   * - Insertion delay, core_clk and axi_clk
     - 317.0 ps, 295.0 ps
     - 325.6 ps, 305.0 ps
     - 350 ps, 420 ps
   * - Power at TT, workload (sign-off)
     - 62.49 mW
     - 62.55 mW
     - none
   * - Static IR drop (sign-off)
     - 2.06% VDD, 1.28% VSS
     - 2.06% VDD, 1.28% VSS
     - 3%

Threshold recovery ran on 3,166 cells and moved 576 of them to a higher threshold, which took the design's SLVT share from 2.09% to 1.59% without loss of slack.

Mutants and coverage
====================

Sign-off caught 27 of 30 mutants (2 others proved equivalent) and 18 of 20 in control logic (3 equivalent, 2 set aside). The survivors are 4, 8 and 16 (union-find crossbar bank pointer, path index, peeling candidate direction) and 102 and 104 in control (growth writer, peeling start), none in the deadline's logic. Line coverage is 99.3% (2,233 of 2,248) and branch coverage 98.2% (1,035 of 1,054).

Hand-off
========

``make handoff`` built and read back release 1.2's views in the clone in 537 s: ``check_views: 8 of 8 read-backs passed``, with 459 register-port arcs within 2 ps of flat timing. Its clock report gives the insertion delay per macro group and gated branch, each corner written in a session of its own:

::

   insertion                       sinks    SS latest  SS earliest    FF latest  FF earliest
   insertion_core_clk              11912        316.5        271.6        186.4        156.9
   insertion_axi_clk                 339        295.8        284.7        170.9        165.5
   insertion_edge_banks                4        308.2        305.9        186.4        177.0
   insertion_branch_backend         4157        316.5        276.0        186.4        160.9

Both ``tool:`` rows of ``signoff/pending`` were checked again on these views and stand. The flat minimum clock-to-output of ``s_axi_arready`` lies 167 ps under the model's single value at SS and 87 ps at FF (111 and 58 ps in release 1.1), and the derates move the flat setup and hold arcs by up to 55 ps at SS (``s_axi_wdata[0]``).

.. image:: img/r11-release-1v2.png
   :alt: Release 1.2: standard cells by unit, both ECOs' cells in magenta, SRAM banks by group, root clock gates and pins

What failed or went unchecked
=============================

* Sign-off's rtl check, which compares the RTL with the synthesised netlist, notes that 12 of 38,201 compare points (``ctrl.used_estimate[10]`` and 11 more) rest on 20,000 random cycles, not a proof.
* The recovery's slew check was not seen to act, and 85 release loads were not judged by the placed isolation (above).
* Setup at SS fell from +27.9 ps to +21.4 ps against release 1.1.
* The release run was made without ``--release``. The later run with the release bars passed, and ``signoff/pending`` keeps the two ``tool:`` rows of the hand-off timing models, which sign-off does not judge.

After the run
=============

Two additions followed the run, in commit order after it. ``make uf-depth`` (commit dab0827, in ``make ci`` since 9995706) is the union-find unit testbench quoted above. The deadline's two fire-time assertions in ``ufd_ctrl`` and ``ufd_peel`` were each seen to fail on a faulty copy of the patched RTL in run deadline, and pass on the unmodified copy (design review rows F4 and F7). The bench runner ``tb/run_bench.sh`` passed a chained run such as ``open_end +then=deadline`` as one run name, which the bench refused as an unknown run. Sign-off and the four-state bench run these runs themselves and were not affected. A runner that passes the extra plusargs as words of their own ran the chained deadline run with the figures of this run (commit 91249c4), but release 1.1's locked patch ``eco/guard/tests.patch`` patches the runner and no longer applied to it, so the change was taken back, and the limitation stays open.
