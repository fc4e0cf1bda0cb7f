===============================================================
Run r19: trees on the root nets alone (release 2.2, second try)
===============================================================

Run r19 took run r18's design with the partner-read patch (``eco/partner_reads``) and tried to remove the root buffers that the tree builder had put behind 363 of the inferred gates. It built the trees only on the clock port's net and the five root gates' outputs (``clock_tree_synthesis -clk_nets``), so that each inferred gate would drive its flops directly. It ran ``make lp-gds`` in the working checkout. It failed at the tree stage and was not signed off.

The patched synthesis had 59,992 cells and 12,288 registers, and its estimate missed 1,000 ps by 9 ps with the worst path inside peeling, not at a macro enable. Placement reached 75.3% utilisation with -11.1 ps of setup under ideal clocks.

What failed
===========

With a list of nets, the builder builds one tree for each and balances none against another::

    CTS-0901  Latency 141.4 - 143.8 ps, skew  2.4 ps  (core_clk port net)
    CTS-0901  Latency 137.5 - 155.7 ps, skew 18.2 ps, largest slew at a register 102.4 ps
    CTS-0901  Latency 185.2 - 207.5 ps, skew 22.3 ps, largest slew at a register 133.8 ps
    CTS-0901  Latency 163.1 - 194.0 ps, skew 30.8 ps, largest slew at a register 151.9 ps

The tree report of that stage put the free branch's registers at 166 ps and the BP's at 404 ps on average, with the latest SRAM pin at 437 ps, over the insertion limit of 350 ps. Gates with their flops and no buffer reached 152 ps of clock slew at a register. Hold repair added 1,471 buffers and left -69 ps at FF, and detailed routing ended at -70 ps of hold. The try was stopped there.

What it decided
===============

The trees stay those of the whole clock, as in run r18. The root buffers behind the inferred gates are kept, and the next try moves them to RVT after the tree is built (setting ``gate_buffers_rvt``), so that they leak a tenth as much and add a few picoseconds that the tree stage's repair sees.
