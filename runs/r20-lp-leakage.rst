=================================================================
Run r20: partner-read patch, RVT buffers behind the gates (try 3)
=================================================================

Run r20 is the third design attempt of release 2.2 and two route fixes on it. It took run r18's gating with the partner-read patch (``eco/partner_reads``), kept the whole-clock tree of run r18 and moved the root buffers behind the inferred gates to RVT after the tree was built (``gate_buffers_rvt``), let threshold recovery swap flops (``recover_registers``), and sized the case-analysis trees again on the global routes (``repair_case_trees``). It ran ``make lp-gds`` in the working checkout, followed by ``signoff run ... --only slack,electrical,clocks`` and the target measurement. Nothing was recorded.

Try 3
=====

The tree stage moved 360 buffers to RVT and added 1,023 hold buffers (1,208 in run r18). Its tree report (placement parasitics)::

    branch   kind     sinks   mean  earliest  latest
    backend  gated     2787  344.5     316.1   370.9
    backend  sram        11  353.2     331.6   368.2
    bp       gated     1104  337.2     317.3   355.0
    bp       ungated   4504  329.1     317.7   354.5
    mean core register arrival 334.3 ps; from syn_valid +16.6 ps; inferred gate enables +42.1 ps

Recovery swapped 9,908 cells, flops included, and left 185.7 uW of leakage on its basis (219.4 uW in run r18) and 1,406 SLVT cells.

.. list-table:: Try 3 against run r18 and release 2.1 (same scripts)
   :header-rows: 1

   * - Figure
     - Release 2.1
     - r18
     - r20 try 3
   * - Busy standard-cell power, SS
     - 6.343 mW
     - 4.850 mW
     - 5.051 mW
   * - Idle standard-cell power, SS
     - 0.4634 mW
     - 0.481 mW
     - 0.484 mW
   * - Idle leakage, SS
     - 235.9 uW
     - 267.6 uW
     - 238.7 uW
   * - Free branch's tree, idle SS
     - 93.6 uW
     - 85.1 uW
     - 112.0 uW
   * - Setup SS, hold FF (sign-off)
     - +29.4, +5.1 ps
     - +22.5, +5.0 ps
     - +40.0, -7.0 ps
   * - Skew, insertion ``core_clk``
     - 26.7, 301.3 ps
     - 54.0, 333.8 ps
     - 53.3, 336.7 ps

The RVT buffers and the flop swaps took idle leakage back to release 2.1's level (LVT clock buffers 53.1 to 23.1 uW, SLVT flops 31.4 to 11.7 uW), and the patch's lookups added about 14 uW of data-logic leakage. Idle power still missed by 21 uW, because the free branch's tree, which runs in every cycle, grew from 20 to 29 buffers, 23 of them ``BUFx4`` that delay the free registers and the root gates level with the later gated flops. The busy figure rose by 0.2 mW with the patch's 3,900 cells and 56 flops, and still meets 5.39 mW.

Sign-off failed on two items::

    fail slew/func/SS: 24 pins over; worst peel.clockgate$_22/SE 0.3595 ns (at most 0.32)
    fail hold/func/FF: -0.006953 ns (at least 0), scan_in[13] to bp.lanes[13].lane.line_v2c[83]$_DFF_P_/SI; 7 of 26095 endpoints miss

Route fixes
===========

A repeat of the routing stage with a slew margin of 25% on the repair of the case-analysis trees and a hold margin of 15 ps on the global routes did not mend either: the slew grew to 0.366 ns on 22 test-enable pins, and ``scan_in[11]`` missed hold at FF by 1.1 ps. The failing test-enable net is driven by an ``INVx1`` over 91 um to 11 gates. Repair does not size the constant nets under case analysis unless they are ports' nets, so the margin had no effect there. The scan input's path already had a hold buffer from the flow, and sign-off counts the port from another register near the mean clock arrival than the flow.

A third repeat with a hold margin of 25 ps on the global routes stopped in the routing stage: the margin counts at every endpoint under it, not only at those that miss, so repair found 8,649 endpoints and stopped at its buffer limit after 6,978 hold buffers (``RSZ-0060``). With 15 ps it had already added 1,842, against 268 at 5 ps.

The next try (run r21) keeps the hold margin of 5 ps and gives each scan input a hold buffer (``HB2xp67``) in place of its port buffer, since the scan inputs' paths to their first flops are short and only they missed. It sizes every inverter and buffer under x3 in the case-analysis trees to x3 on the global routes, and recovery keeps a setup margin of 25 ps instead of 40 ps.
