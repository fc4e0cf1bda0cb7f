Run r02: scan, clock tree and routing to a first GDS
=====================================================

These runs took the placed tile of r01 through scan stitching, the clock tree,
global and detailed routing, the ECO stage and finishing, and then through the
sign-off command's layout and timing checks. Each paragraph below is one run
that decided something. The figures come from the flow's own reports unless a
line says sign-off. The final run of the series is on the RTL of commit 305413d
with the flow of commit 12f26a3.

Scan stitching
--------------

The first stitch stopped, because the scan outputs of the RTL were driven by
buffers on a shared tie cell and not by tie cells of their own. The script now
removes such a driver and any tie cell left without a load. The second stitch
ended eleven odd-length chains on an inverter at the port, which repair counted
as an unbuffered port. Such a chain now ends on an inverter and then a buffer.
The third stitch gave 16 chains of 746 and 747 flops, none ending on a
synchroniser's first stage, and a scan_en tree of 714 buffers in 13 levels with
a fan-out of at most 32.

SRAM clock arrival
------------------

The first tree hung each SRAM clock pin on the nearest leaf of its gate's
branch. One edge bank's leaf driver was 61 um away, and its clock arrived at
380.5 ps at SS, over the 350 ps limit. A buffer beside each macro, fed from the
net above that leaf, brought the SRAM arrivals to 326 to 347 ps with a BUFx4
and to 303 to 326 ps with a BUFx12, which the flow keeps. Hold buffers fell
from 999 to 560 on the way, because the macros now see their own branch's
arrival.

Hold repair at global route
---------------------------

Repair at global route first resized 10,602 cells across the whole design. That
sped up short paths and cost 1,130 hold buffers. Limiting repair to the failing
paths (fewest cells, hold only where it is missed) left the same setup result
and took 70 hold buffers.

Pins on supply straps
---------------------

The first detailed route ended with 19 violations, seven of them M5 shorts, all
at north and south pins. The floorplan had placed the pins before the power
grid, and eight M5 pins sat on VSS straps that run to the die edge. The
floorplan now builds the taps and the grid first and places the pins after, and
the next route was clean.

First sign-off of the layout
----------------------------

.. code-block:: text

   output_setup func: s_axi_aresetn -> s_axi_arready  -279.7 ps
   hold shift FF: scan_in -> SI                          -64.0 ps
   port_buffers: rst_n and scan_in[*] have no buffer
   exceptions: scan port false paths match no path

Repair had removed the port buffers of ``rst_n`` and the 16 scan inputs. They
are now kept, and missing ones are added. The reset-to-ready path runs through
the register-port synchroniser's test bypass, which synthesis merged into
complex gates where case analysis on ``test_mode`` does not cut it. A false
path from ``s_axi_aresetn`` to the three ready outputs covers it, with its
reason in the constraints. Shift-mode hold failed because repair saw only the
functional mode. Repair now sees both modes at both corners. The scan-port
false paths were replaced by a budget of half the core period.

The third sign-off then missed hold by 2.7 ps on one scan input, where the
flow's own extraction read +3.0 ps. The ECO stage now holds hold to a margin of
10 ps. It found 55 endpoints, added 58 hold buffers and rerouted 116 nets, and
the routing stayed clean.

.. list-table:: Before and after
   :header-rows: 1

   * - Figure
     - First routed run
     - Final run of the series
   * - Setup at SS (sign-off)
     - -279.7 ps
     - +44.6 ps
   * - Hold at FF (sign-off)
     - -64.0 ps (shift)
     - +5.2 ps
   * - Router violations
     - 19
     - 0
   * - SRAM clock arrival at SS
     - up to 380.5 ps
     - 280.9 to 307.2 ps
   * - Hold buffers
     - 1,130 at global route alone
     - 795 in all (538 at the tree, 199 at global route, 58 in the ECO)

Not run in this series: DRC, LVS, power, IR drop, equivalence of the routed
netlist and the crossing check. They run in the whole sign-off of r03.
