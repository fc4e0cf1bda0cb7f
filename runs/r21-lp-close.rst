==================================================================
Run r21: recovery margin, scan-input hold cells and the case trees
==================================================================

Run r21 is the last two tries of release 2.2 before its release run, on run r20's design (the partner-read patch, RVT buffers behind the inferred gates, recovery of flops). Each ran ``make lp-gds`` in the working checkout, with ``signoff run ... --only slack,electrical,clocks`` and the target measurement after it. The second try's settings are those of the release commit 91678cf.

Try 4
=====

Recovery kept a setup margin of 25 ps instead of 40 ps, each scan input drove its first flop through ``HB2xp67_ASAP7_75t_R`` in place of its port buffer, and the routing stage sized every case-analysis inverter and buffer under x3 to x3. Recovery then moved 116 swaps back and left 1,101 SLVT cells and 169.7 uW of leakage on its basis (185.7 uW in run r20). The measurement passed 20 of 20, the idle figure now under release 2.1's::

    MEASURE power_busy_ss_mw 5.024 <=5.39 PASS
    MEASURE power_idle_ss_mw 0.461 <=0.4634 PASS
    MEASURE insertion_core_clk_ps 337.210 <=350 PASS

Sign-off still failed on both items, each in a new place::

    fail slew/func/SS: 10 pins over; worst bp.lanes[0].lane.partner_prior[1]$_DFF_P_/SE 0.3656 ns (at most 0.32)
    fail hold/func/FF: -0.006349 ns (at least 0), scan_in[9] to bp.lanes[3].lane.line_v2c[62]$_DFF_P_/SI; 8 of 26095 endpoints miss

The scan-enable net was a ``BUFx3`` driving 22 pins over 105 um. The scan input's path held its ``HB2xp67`` (23.6 ps at FF), but the flow's repair, which had given that path a hold buffer of its own in run r20, saw no miss on it any more and added none.

Try 5
=====

The case-analysis trees take x5 where a net has 16 loads or more or spans 60 um or more, and x3 elsewhere (416 cells sized up), and each scan input has ``HB4xp67_ASAP7_75t_R``. Recovery left 1,314 SLVT cells and 188.3 uW.

::

    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  clocks       13 of 13 items passed
    measure_targets: 20 passed, 0 failed

.. list-table:: Tries 4 and 5 against release 2.1 (same scripts)
   :header-rows: 1

   * - Figure
     - Release 2.1
     - Try 4
     - Try 5
   * - Busy standard-cell power, SS
     - 6.343 mW
     - 5.024 mW
     - 5.049 mW
   * - Idle standard-cell power, SS
     - 0.4634 mW
     - 0.461 mW
     - 0.458 mW
   * - Setup SS, hold FF (sign-off)
     - +29.4, +5.1 ps
     - +26.2, -6.3 ps
     - +25.7, +4.7 ps
   * - Skew, insertion ``core_clk``
     - 26.7, 301.3 ps
     - 54.1, 337.2 ps
     - 60.8, 349.1 ps
   * - Free branch's tree in the idle window
     - 93.6 uW, 15 buffers
     - not read
     - 93.2 uW, 18 buffers

Weak points of try 5
====================

* Insertion on ``core_clk`` is 349.1 ps against the limit of 350 ps. The latest sink is on the BP branch, whose sinks spread over 58 ps, and the same tree gave 337.2 ps in try 4: the routing stage's changes moved the clock wires, not the tree.
* The idle figure is 5.4 uW under release 2.1's. The free branch's tree, which runs in every idle cycle, held 29 buffers in run r20 and 18 here, from the same kind of tree, so the margin rests on how the builder balances that branch.
* Hold at FF is +4.7 ps (release 2.1: +5.1 ps), and the scan inputs' hold rests on a fixed delay cell, because the flow and sign-off count the input budget from different registers near the mean clock arrival.
