=================================
Run r22: release 2.2 release runs
=================================

Run r22 is the release run of release 2.2 (specification, section Clock gating below the root gates). ``make signoff SIGNOFF_ARGS=--record`` ran three times, each on a clean clone with ``build/`` an empty folder: on commits 1fe0e59 and 2047ea9 with the partner-read patch, where sign-off failed its mutant bar both times, and on commit 9bb6aaa (tag ``v2.2``) without the patch. The last two had the locked limits copied beside them (``signoff lock``: LOCK PASS). Both runs with the patch gave the final DEF of run r21's second try (md5 c4bb8e4f...), because the assertions added between them leave the synthesised netlist the same byte for byte.

Runs with the patch
===================

The first run, on commit 1fe0e59, did not see the locked limits (``lock`` N/A) and failed one check::

    FAIL  mutants      1 of 2 items passed, 1675 s
        fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent)
        note: survivor 20 (all): ufd_bp.sv:299: bp.lookahead[12].lattice.det[9] inverted
        note: survivor 27 (all): ufd_bp.sv:318: bp.lookahead_neighbour[10] inverted
    SIGNOFF FAIL ufd_tile_1ghz_lp (not signed off): 26 passed; failed: mutants

Survivors 4, 8 and 16 are release 1.2's. Mutants 20 and 27 fall in the partner-read patch's early lookup: each makes one lane ask for the wrong word or none, and because the lanes of a slot mostly ask for the same words, no selected word was left unread and no output changed. An assertion that no lane selects an unread word did not fire on either mutant. A second assertion, that each lane's early lookup equals the lane's own two cycles later, failed run workload on both, while all 12 runs passed on the patched RTL. Every own check of ``make lp-checks`` passed in that run (busy 5.049 mW and idle 0.458 mW at SS, insertion 349.1 ps, final netlist proved, scan shift 16 of 16, abstract equal to release 2.0's).

The second run, on commit 2047ea9 with both assertions, built the same database and failed the same way::

    FAIL  mutants      1 of 2 items passed, 1775 s
        fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent)
        note: survivor 20 (all): ufd_bp.sv:307: bp.lookahead[12].lattice.det[9] inverted
        note: survivor 27 (all): ufd_bp.sv:326: bp.lookahead_neighbour[10] inverted
    SIGNOFF FAIL ufd_tile_1ghz_lp (not signed off): 27 passed; failed: mutants

Sign-off's mutant runs build the RTL as it reads it without assertions, so the RTL's checks do not take part, and only the locked testbench's outputs can catch a mutant. No run of that bench shows these two faults. The patch was therefore dropped (commit 9bb6aaa, design review row L13), and the same settings were laid out without it in the working checkout first: sign-off's slack, electrical and clock checks passed and the target measurement passed 20 of 20 (busy 4.806 mW, idle 0.430 mW, insertion 340.8 ps). That try's final DEF (md5 e923e6df...) is the database of the release run below.

Release run
===========

The release run, on commit 9bb6aaa, built release 2.2 from synthesis to GDS at 4 threads a stage (8 in detailed routing), ran the sign-off command at ``-j 8`` and then ``make lp-checks``. The synthesised netlist has 56,154 cells by sign-off's count, and the final DEF (md5 e923e6df...) is that of the try without the patch::

    PASS  mutants      2 of 2 items passed, 1538 s
        90 % (at least 85), 27 of 30 caught (2 others proved equivalent)
        90 % (at least 70), 18 of 20 caught (3 others proved equivalent, 2 set aside)
    PASS  goals        10 of 10 items passed, 0 s
    SIGNOFF PASS ufd_tile_1ghz_lp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The survivors are release 1.2's: 4, 8 and 16, and in control 102 and 104. The figures went into ``runs/signoff.csv``. The own checks:

* ``equiv-final``: the final netlist proved equal to the RTL with ``scan_en`` and ``test_mode`` low and the scan outputs left out (EQUIVALENT, exit 0).
* ``reset-xcheck`` passed (no unknown control output after reset, 5 clock gates watched), and ``bench-4state`` passed 12 of 12 runs at 1.0 ns.
* ``scan-shift``: 16 of 16 chains of 765 (8 chains) and 764 flops (8 chains), 12,232 in all, shifted without inversion in 1,594 cycles.
* Guard outcomes, 200 shots a rate: 0.1% none cut, reduced or skipped; 0.3% 4 cut, none at step 0, 5 reduced; 0.5% 122 cut (76 at step 0), 187 reduced; none skipped, and the deadline ended no window. These equal release 2.1's.
* The target measurement passed 20 of 20::

      MEASURE power_busy_ss_mw 4.806 <=5.39 PASS
      MEASURE power_idle_ss_mw 0.430 <=0.4634 PASS
      MEASURE idle_power_ratio_pct 8.939 <=15 PASS
      MEASURE insertion_core_clk_ps 340.770 <=350 PASS
      MEASURE skew_core_clk_ps 60.300 <=80 PASS

* ``make handoff`` read back every view, and ``make lef-compare`` found the abstract equal to release 2.0's (``compare_lef: PASS``).

.. list-table:: Release 2.2 against release 2.1
   :header-rows: 1

   * - Figure
     - Release 2.2 (r22)
     - Release 2.1 (r16)
   * - Busy standard-cell power at SS, registers, tree and gates, logic, leakage
     - 4.806 mW: 2.499, 1.366, 0.747, 0.196
     - 6.343 mW: 3.788, 1.587, 0.760, 0.209
   * - Idle standard-cell power at SS, registers, tree and gates, logic, leakage
     - 0.430 mW: 0.096, 0.115, 0.001, 0.217
     - 0.4634 mW: 0.097, 0.129, 0.001, 0.236
   * - Busy and idle standard-cell power at TT
     - 5.83, 0.29 mW
     - 7.76, 0.31 mW
   * - Tile power at TT (sign-off)
     - 67.26 mW
     - 69.17 mW
   * - SRAM Liberty power, busy at SS: message, edge, vertex, lists, bitmap
     - 7.66, 4.93, 4.92, 2.46, 1.23 mW
     - the same
   * - SRAM accesses, busy window (wasted share)
     - the same as release 2.1 (22.3%, 30.2%, 10.9%, 4.1%, 43.0%)
     - run r17
   * - Clock gates below the root gates
     - 460 over 5,331 of 12,232 flops (43.6%), closed in 26.5% of the busy cycles on the flops' mean
     - none
   * - Cells by threshold, SLVT share
     - SLVT 1,139 of 62,294 (1.83%)
     - 1,654 of 66,259 (2.50%)
   * - Cell area, utilisation at the floorplan and at the end
     - 8,564.5 um2, 69.2%, 74.5%
     - 8,802.4 um2, 70.4%, 75.3%
   * - Setup SS, TT, FF (``func``)
     - +24.8, +114.6, +165.5 ps
     - +29.4, +115.7, +163.7 ps
   * - Hold SS, TT, FF (``func``, ``shift`` the same)
     - +18.3, +9.1, +3.8 ps
     - +21.4, +11.7, +5.1 ps
   * - Skew, insertion on ``core_clk`` and ``axi_clk`` (target measurement)
     - 60.3, 340.8, 303.2 ps
     - 26.7, 301.3, 292.1 ps
   * - Hold buffers, wire length, IR drop
     - 1.00%, 463,569 um, 1.42% and 1.17%
     - 0.45%, 494,359 um, 1.43% and 1.17%

The layout picture (``runs/img/r22-release-2v2.png``) marks the 460 inferred gates as black squares beside the root gates. They stand among their flops, densest in growth, union-find and peeling at the south of the die and in the BP's lanes.


Releases and CI
===============

``make releases`` ran on another clean clone of commit 1fe0e59, beside the first release run, in 25 minutes. It rebuilt releases 1.0 to 2.1 with the flow scripts that release 2.2 changed, and every final DEF matched ``runs/release-checksums.txt``::

    build/flow/final.def: OK
    build/eco/guard/flow/final.def: OK
    build/eco/deadline/flow/final.def: OK
    build/compact/flow/final.def: OK
    build/1ghz/flow/final.def: OK

Later commits change no script that those builds run. ``.ci/run`` passed on clean clones with an empty home, in 17.5 minutes at commit 2047ea9 and in 14.5 minutes at commit 9bb6aaa, each beside a release run.

What was not run or stays open
==============================

* The sign-off's DRC deck ran on 59 of the die's 294 windows, as its sampling does. No extra seeds were drawn for release 2.2.
* The partner-read patch is not proved equal to release 1.2's RTL (``tb/pending``, partner_patch_proof).
* A ``--release`` sign-off of the database was not run.
