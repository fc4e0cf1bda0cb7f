Run r24: release 2.3 with the review's fixes
============================================

Run r24 is release 2.3's second try, with the design review's changes (rows N1 to N11): control groups of 8 NAND2, 8 NOR2, 2 AOI22 and 3 inverters, and groups kept out of the inferred gates' clusters. It was laid out twice from the same synthesised netlist, with the fixed ``HB4xp67`` cells at the scan inputs as in release 2.2 (``build/1ghz_spare``) and with plain buffers there (``build/spare_try2b``), to see whether the flow's hold repair sizes those paths itself.

Keep-out
========

The first keep-out took the box of every inferred gate's flops grown by 0.5 um. Gates whose flops the placer had spread far gave boxes that covered 59% of the free spots, so the groups landed far from the register groups and 46 control groups were added (107 groups, 2,693 spares, about 2.6% of the area). Boxes wider than 10 um now fall back to 1.5 um round the gate, and a group takes a spot inside a cluster only where no clear one lies within its radius::

    spares: 10495 free spots, 6538 clear of the gates' clusters
    spares: 44 grid groups at a pitch of 24.0 um
    spares: 16 grid groups made control groups, 17 control groups added
    spares: 69 groups, every cell of the logic within 15.8 um of a centre
    spares: 1674 spare cells in 69 groups
    spares: 4 metal revision pairs

Results
=======

With the fixed cells, sign-off's ``--only slack,clocks,electrical,structure,equiv`` passed, and its equivalence check took the open spares::

    PASS  equiv        6 of 6 items passed, 141 s
    PASS  slack        36 of 36 items passed, 169 s
    PASS  clocks       13 of 13 items passed, 417 s
    figures: period_ns=1 setup_slack_ns=0.027707 hold_slack_ns=0.004381

With plain buffers, hold failed at FF in both modes on one scan input::

    fail hold/func/FF: -0.000542 ns (at least 0), scan_in[10] to bp.lanes[10].lane.line_exists[6]$_DFF_P_/SI; 1 of 25983 endpoints miss
    fail hold/shift/FF: -0.000448 ns (at least 0), scan_in[10] to bp.lanes[10].lane.line_exists[6]$_DFF_P_/SI; 1 of 25985 endpoints miss

The flow had put one ``HB2xp67`` on that path and saw it met. A query of the routed database in the flow's own session (every scene loaded, extracted parasitics) showed why:

.. list-table:: ``scan_in[10]`` hold at FF, ``func``
   :header-rows: 1

   * - View
     - Input arrival (reference register's early clock)
     - Slack
   * - Flow, its own reference
     - 181.7 ps
     - +16.3 ps
   * - Sign-off
     - 168.3 ps (``bp.lanes[15].lane.reply_v2c[1]``)
     - -0.5 ps
   * - Flow, register nearest the FF mean, chosen after extraction
     - 165.4 ps (``peel.job_vertex[4]``)
     - -0.1 ps

The flow reads the constraints before a stage's parasitics, so its reference register is chosen on other arrivals than those that repair then sees. Sign-off chooses it on the final parasitics, at one corner. Once the register is chosen after extraction, the flow sees what sign-off sees. Run r25 takes that into the flow.
