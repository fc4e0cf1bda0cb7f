Runs
====

Each row is one run of the flow. Setup figures are at the slow corner (SS) and
hold at the fast corner (FF). A dash means the stage was not reached.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - r01
     - bdc3e26
     - placement, ideal clocks
     - 0 (worst slack +3.8)
     - 0
     - -
     - -
     - -
     - 8,458 placed (7,115 synthesised)
     - ``r01-trial-placement.rst``
   * - r02 cts-1
     - 12f26a3 (work tree)
     - clock tree
     - +12.8 (flow estimate)
     - 0
     - +6.9
     - -
     - -
     - 8,584
     - ``r02-scan-tree-route.rst``
   * - r02 cts-3
     - 12f26a3 (work tree)
     - clock tree
     - +31.7
     - 0
     - +6.9
     - -
     - -
     - 8,587
     - ``r02-scan-tree-route.rst``
   * - r02 grt-1
     - 12f26a3 (work tree)
     - global route
     - +34.2
     - 0
     - +9.7
     - 0
     - -
     - 8,652
     - ``r02-scan-tree-route.rst``
   * - r02 route-1
     - 12f26a3 (work tree)
     - detailed route
     - +33.7
     - 0
     - +5.2
     - 0
     - 19
     - 8,591
     - ``r02-scan-tree-route.rst``
   * - r02 signoff-1
     - 12f26a3 (work tree)
     - sign-off of layout and timing
     - -279.7 (sign-off)
     - -
     - -64.0 (shift, sign-off)
     - 0
     - 0
     - 8,477
     - ``r02-scan-tree-route.rst``
   * - r02 flow-5
     - 12f26a3
     - GDS after ECO
     - +33.2
     - 0
     - +4.25
     - 0
     - 0
     - 8,658
     - ``r02-scan-tree-route.rst``
   * - r03
     - bfa018c
     - whole sign-off, SIGNOFF PASS
     - +48.9 (sign-off)
     - 0
     - +4.8 (sign-off)
     - 0
     - 0
     - 8,535
     - ``r03-first-signoff.rst``
   * - r04
     - 58f8a3a
     - whole sign-off, only the run record failed
     - +43.3 (sign-off)
     - 0
     - +7.1 (sign-off)
     - 0
     - 0
     - 8,516
     - ``r04-idle-power.rst``
   * - r05
     - b8cbbd8
     - whole sign-off, SIGNOFF PASS
     - +28.4 (sign-off)
     - 0
     - +6.3 (sign-off)
     - 0
     - 0
     - 8,645
     - ``r05-guard-signoff.rst``
   * - r06
     - 0d52241 (v1.0)
     - release, clean checkout, SIGNOFF PASS
     - +28.4 (sign-off)
     - 0
     - +6.3 (sign-off)
     - 0
     - 0
     - 8,645
     - ``r06-release.rst``
   * - r07
     - 51dc9a5
     - cycle trace of the release 1.0 RTL, no layout
     - -
     - -
     - -
     - -
     - -
     - -
     - ``r07-guard-cycles.rst``
   * - r08 A to D
     - 305bfba to 0e4be24 (work tree)
     - functional ECO on release 1.0's final database
     - +12.0 (stage), +27.9 (sign-off of D)
     - 0
     - +9.6 (stage), +6.3 (sign-off of D)
     - 58 at incremental global route, rerouted
     - 0
     - 8,723
     - ``r08-eco-guard.rst``
   * - r09
     - 2ba60a9 (v1.1)
     - release, clean checkout, SIGNOFF PASS for release 1.0 and for the ECO
     - +27.9 (sign-off, ECO)
     - 0
     - +6.3 (sign-off, ECO)
     - 0
     - 0
     - 8,723
     - ``r09-release-1v1.rst``
   * - r10 A to H
     - 466a331 to 29fce36 (work tree)
     - functional ECO deadline on release 1.1's final database, trial sign-off of G and H
     - -4.0 (stage, H), sign-off slack passed (H)
     - 0
     - +8.3 (stage, H)
     - 0
     - 0 (H)
     - 8,838
     - ``r10-deadline-trial.rst``
   * - r11
     - bb88f63 (v1.2)
     - release, clean checkout, SIGNOFF PASS for release 1.2 (ECO deadline on release 1.1)
     - +21.4 (sign-off)
     - 0
     - +6.6 (sign-off)
     - 0
     - 0
     - 8,841
     - ``r11-release-1v2.rst``
   * - r12
     - d46da7b
     - compact tile, GDS and sign-off (record check failed, no row yet)
     - +45.3 (sign-off)
     - 0
     - +5.5 (sign-off)
     - 0
     - 0
     - 8,793
     - ``r12-compact-first.rst``
   * - r13
     - a254189 (v2.0)
     - release, clean checkout, SIGNOFF PASS for release 2.0 (compact tile), recorded; then ``make releases`` and ``make handoff``
     - +45.3 (sign-off)
     - 0
     - +5.5 (sign-off)
     - 0
     - 0
     - 8,793
     - ``r13-release-2v0.rst``
   * - r14
     - 278c159
     - release 2.0's database timed at 1,000 ps, no layout (1,887 endpoints short)
     - -65.7 (at 1,000 ps)
     - -
     - -
     - -
     - -
     - 8,793
     - ``r14-1ghz-plan.rst``
   * - r15 try 1
     - bba63d5 (work tree)
     - 1 GHz grade, GDS and sign-off (electrical failed on the ``scan_en`` tree)
     - +37.4 (sign-off)
     - 0
     - +5.5 (sign-off)
     - 0
     - 0
     - 8,799
     - ``r15-1ghz-first.rst``
   * - r15 try 3
     - 0434b47
     - 1 GHz grade with the case trees held, GDS, slack and electrical checks
     - +29.4 (sign-off)
     - 0
     - +5.1 (sign-off)
     - 0
     - 0
     - 8,802
     - ``r15-1ghz-first.rst``
   * - r16
     - 0434b47 (v2.1)
     - release, clean checkout, SIGNOFF PASS for release 2.1 (1 GHz grade), recorded; then ``make releases``
     - +29.4 (sign-off)
     - 0
     - +5.1 (sign-off)
     - 0
     - 0
     - 8,802
     - ``r16-release-2v1.rst``
   * - r17
     - 680ebf6 (work tree)
     - release 2.1's database measured for the gating plan, SRAM accesses counted, no layout
     - -
     - -
     - -
     - -
     - -
     - 8,802
     - ``r17-lp-plan.rst``
   * - r18
     - 251d567 (work tree)
     - release 2.2 try 1, inferred gates alone, GDS, slack and electrical checks (electrical failed, idle power over)
     - +22.5 (sign-off)
     - 0
     - +5.0 (sign-off)
     - 0
     - 0
     - 8,532
     - ``r18-lp-first.rst``
   * - r19
     - 251d567 (work tree)
     - release 2.2 try 2, trees on the root nets alone, stopped after routing (insertion 437 ps, hold -70 ps)
     - +10.8 (flow)
     - 0
     - -70.0 (flow)
     - 0
     - -
     - -
     - ``r19-lp-tree-nets.rst``
   * - r20
     - 7ba33cd (work tree)
     - release 2.2 try 3 with the partner-read patch, GDS, slack and electrical checks (both failed, idle power over)
     - +40.0 (sign-off)
     - 0
     - -7.0 (sign-off)
     - 0
     - 0
     - 8,851
     - ``r20-lp-leakage.rst``
   * - r21
     - 91678cf
     - release 2.2 tries 4 and 5, GDS, slack, electrical and clock checks, target measurement (try 5 passed all)
     - +25.7 (sign-off)
     - 0
     - +4.7 (sign-off)
     - 0
     - 0
     - 8,857
     - ``r21-lp-close.rst``
   * - r22 patch
     - 1fe0e59, 2047ea9
     - release runs with the partner-read patch, clean checkouts, SIGNOFF FAIL on the mutant bar (25 of 30), every own check passing
     - +25.7 (sign-off)
     - 0
     - +4.7 (sign-off)
     - 0
     - 0
     - 8,857
     - ``r22-release-2v2.rst``
   * - r22
     - 9bb6aaa (v2.2)
     - release, clean checkout, SIGNOFF PASS for release 2.2, recorded; ``make releases`` in the same session (commit 1fe0e59)
     - +24.8 (sign-off)
     - 0
     - +3.8 (sign-off)
     - 0
     - 0
     - 8,564
     - ``r22-release-2v2.rst``
   * - r23
     - 54a7673 (work tree)
     - GDS, trial of release 2.2's netlist with spares and release 2.3's first layout; sign-off slack, clocks and function checks
     - +29.7 (sign-off)
     - 0
     - +1.0 (sign-off)
     - 0
     - -
     - 8,697
     - ``r23-spare-plan.rst``
   * - r24
     - fe1a278 (work tree)
     - GDS with the review's fixes, with and without the scan inputs' fixed cells
     - +27.7 (sign-off)
     - 0
     - +4.4; -0.5 without the cells (sign-off)
     - 0
     - -
     - -
     - ``r24-spare-review-fixes.rst``
   * - r25
     - fe1a278
     - GDS, scan inputs' hold from sign-off's reference; sign-off slack
     - +26.3 (sign-off)
     - 0
     - +3.9 (sign-off)
     - 0
     - -
     - -
     - ``r25-spare-port-hold.rst``
   * - r26
     - ef74dd0 (work tree)
     - GDS, five clock tree tries; target measurement's clock part
     - +22.2 (sign-off, try E)
     - 0
     - +0.9 (sign-off, try E)
     - 0
     - -
     - 8,713
     - ``r26-spare-insertion.rst``
   * - r27
     - b64dbe4, 5cfd1eb
     - release, clean checkouts, SIGNOFF PASS for release 2.3, recorded, and with the release bars; ``make releases`` in the same session
     - +22.2 (sign-off)
     - 0
     - +0.9 (sign-off)
     - 0
     - 0
     - 8,713
     - ``r27-release-2v3.rst``
   * - r28 metal
     - 0613d8e
     - metal-only ECO of the mend on release 2.3's routed database, 16 spares, flow timing
     - -341.4
     - -28,547
     - -3.3 (flow)
     - 0
     - 0
     - 8,713
     - ``r28-release-2v4.rst``
   * - r28 first
     - d777085, d5545cc
     - release 2.4 from scratch, SIGNOFF PASS recorded and with the release bars; measurement missed busy power and spare reach
     - +20.0 (sign-off)
     - 0
     - +4.9 (sign-off)
     - 0
     - 0
     - 8,755
     - ``r28-release-2v4.rst``
   * - r28 release
     - de77f5c, 44592cd
     - release 2.4 placed from release 2.3's registers, SIGNOFF PASS recorded with every own check; release bars on 44592cd
     - +26.4 (sign-off)
     - 0
     - +3.1 (sign-off)
     - 0
     - 0
     - 8,761
     - ``r28-release-2v4.rst``
