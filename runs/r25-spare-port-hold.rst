Run r25: release 2.3 with the scan inputs' hold from sign-off's reference
=========================================================================

Run r25 is release 2.3's third try, run r24's settings with plain buffers at the scan inputs and ``flow/port_hold.tcl`` at the tree and routing stages. Before hold repair, once the stage's parasitics are in, the script finds the register nearest the mean clock arrival at the fast scene of each mode and gives the scan inputs a second minimum delay from its early arrival. It ran from the floorplan to GDS in ``build/spare_try3`` and again in ``build/1ghz_spare``, and both gave the same final DEF (md5 08b9c53d...), so the build folder's name does not enter the result. The routing stage logged::

    port_hold: func, 16 ports from bp.lanes[0].lane.line_v2c[67]$_DFF_P_/CLK, early arrival 180.1 ps, budget 0.0 ps
    port_hold: shift, 16 ports from bp.lanes[12].lane.partner[0]$_DFF_P_/CLK, early arrival 179.8 ps, budget 0.0 ps

Sign-off's slack check passed::

    PASS  slack        36 of 36 items passed, 151 s
    figures: period_ns=1 setup_slack_ns=0.026268 hold_slack_ns=0.003887

No scan input is among the worst hold paths of any mode and corner. In the flow's session on the extracted database with the added reference, the scan inputs' worst hold at FF is +8.2 ps (``scan_in[10]`` to ``bp.lanes[10].lane.line_v2c[61]``). Release 2.3 takes these settings, and its scan inputs have no fixed delay cell.

.. list-table:: The three tries of release 2.3, sign-off on the routed layout
   :header-rows: 1

   * - Try
     - Change
     - Setup SS
     - Hold (worst mode and corner)
     - Spares
   * - r23, first layout
     - Plan before review
     - +29.7 ps
     - +1.0 ps (shift, FF)
     - 1,447 in 68 groups
   * - r24, fixed cells
     - Review's mix and keep-out
     - +27.7 ps
     - +4.4 ps (shift, FF)
     - 1,674 in 69 groups
   * - r24, plain buffers
     - As above, no fixed cells
     - met
     - -0.5 ps (``scan_in[10]``, FF)
     - 1,674 in 69 groups
   * - r25
     - Plain buffers, sign-off's reference in the flow
     - +26.3 ps
     - +3.9 ps
     - 1,674 in 69 groups
