# Lagginhorn-UFD

Lagginhorn-UFD is a streaming union-find decoder tile for one distance-11 surface-code patch. It takes one round of 60 detector bits a microsecond, decodes a 22-round window with belief propagation followed by weighted union-find, and commits a 128-bit correction mask for each of the 11 oldest rounds. The tile is one flat level, `ufd_tile`, in ASAP7 at 900 MHz, with about 60,000 synthesised cells and 19 SRAM macros.

![Routed release 2.4, run r28: standard cells by unit, SRAM banks by group, root clock gates (diamonds), inferred clock gates (small squares), spare groups (rings for base groups, filled squares for control groups), the metal revision's tie cells (triangles) and pins](runs/img/r28-release-2v4.png)

**Status: release 2.4 signed off (commit 44592cd).** Release 2.4 is release 2.3 with one mend in the ingest: an open window that becomes pending while the previous window's snapshot still runs now shows in STATUS bit 1 at once, where release 2.3 hid it until the snapshot ended (specification, section Pending window during a snapshot). The mend is an RTL patch of its own (`eco/pending_window`), with a bench check that fails on release 2.3's RTL, and the ID register reads 0x55462400. A metal-only ECO of the mend from release 2.3's spare cells was tried first and missed setup by 341 ps at SS, so release 2.4 is laid out anew with release 2.3's settings, spare mix, outline and pins. Its placement starts from release 2.3's registers, because the mend's netlist placed from scratch took another arrangement with 7.7% more wire and missed two targets, and a stage after routing fixes a far register clock pin and the forwarded clock's hold. `make signoff` (run r28, record `runs/r28-release-2v4.rst`) gave SIGNOFF PASS for `ufd_tile_1ghz_mend` with every own check passing on commit de77f5c, recorded in `runs/signoff.csv`, and again on a clean checkout of commit 44592cd with the release bars (`--release`, 29 passed, record 37 of 37), where every own check passed too. Both built the same final DEF (md5 15bcc454...). `make releases` rebuilt releases 1.0 to 2.3 at that commit with the checksums of runs r11, r13, r16, r22 and r27. `make signoff` leaves out the sign-offs of releases 1.0 to 2.3 (`make signoff-2v3` and the others). The rest of this README gives release 2.4's figures and names the earlier releases where it describes them.

Release 2.3 (commit 5cfd1eb) is release 2.2 with spare cells for metal-only ECOs and a read-only ID register whose metal revision field tie cells drive: 69 spare groups with 1,674 spares (1.71% of the standard-cell area), every cell of the logic within 16.5 um of a group centre, and the ID 0x55462300. Its picture is `runs/img/r27-release-2v3.png`.

Release 2.2 (commit 9bb6aaa) is the 1 GHz grade of release 2.1 with clock gates that synthesis infers below the four root gates, 460 gates over 5,331 of the 12,232 flops, which took busy standard-cell power at SS from 6.343 to 4.806 mW. It takes no RTL patch, and four SRAM groups still waste more than 5% of their accesses (`tb/pending`). Its picture is `runs/img/r22-release-2v2.png`. Release 2.1 (commit 0434b47) is release 2.0 with `core_clk` at 1,000 ps and the register port at 2,000 ps, the same function, outline, pins, supply straps and feed points, built again from release 1.2's RTL. Its picture is `runs/img/r16-release-2v1.png`.

Release 2.0 (commit a254189) is release 1.2's tile implemented again from its RTL in the compact outline of the chip's tile slot: 136.620 by 204.930 um, 27,997.5 um2 (specification, section Compact floorplan). Release 1.2 (commit bb88f63) is the second functional ECO, `eco/deadline`, on release 1.1's routed database: a window deadline on real cycles (specification, section Window deadline), so that every window ends within 9,900 cycles by construction, and full scan for the registers of both ECOs. Release 1.1 (commit 2ba60a9) is the functional ECO `eco/guard` of the budget guard on release 1.0's database. The pictures of releases 2.0 and 1.2 are `runs/img/r13-release-2v0.png` and `runs/img/r11-release-1v2.png`.

## Releases

| Version | Commit | What changed | Sign-off run record |
|---|---|---|---|
| 1.0 | 0d52241 (tag `v1.0`) | First release | `runs/r06-release.rst` |
| 1.1 | 2ba60a9 (tag `v1.1`) | Functional ECO `eco/guard`: the guard's cost model retuned to cycles measured on the RTL (specification, section Budget guard) | `runs/r09-release-1v1.rst` |
| 1.2 | bb88f63 (tag `v1.2`) | Functional ECO `eco/deadline` on 1.1: window deadline, BUDGET and DEADLINE registers, scan flops for both ECOs' registers | `runs/r11-release-1v2.rst` (trials in `runs/r10-deadline-trial.rst`) |
| 2.0 | a254189 (tag `v2.0`) | Release 1.2's RTL built again from its RTL in the compact outline of 136.620 by 204.930 um (specification, section Compact floorplan) | `runs/r13-release-2v0.rst` (first layout in `runs/r12-compact-first.rst`) |
| 2.1 | 0434b47 (tag `v2.1`) | Release 2.0 at `core_clk` 1,000 ps (1 GHz) in release 2.0's outline and pins, built again from the same RTL (specification, section 1 GHz grade) | `runs/r16-release-2v1.rst` (plan in `runs/r14-1ghz-plan.rst`, first layouts in `runs/r15-1ghz-first.rst`) |
| 2.2 | 9bb6aaa (tag `v2.2`) | Release 2.1 with clock gates inferred below the root gates, in release 2.1's outline, pins and function (specification, section Clock gating below the root gates) | `runs/r22-release-2v2.rst` (plan in `runs/r17-lp-plan.rst`, tries in `runs/r18-lp-first.rst` to `runs/r21-lp-close.rst`) |
| 2.3 | 5cfd1eb (tag `v2.3`) | Release 2.2 with 69 spare groups for metal-only ECOs and a read-only ID register at 0x80 whose metal revision tie cells drive (specification, section Spare cells and the metal revision) | `runs/r27-release-2v3.rst` (plan and first layout in `runs/r23-spare-plan.rst`, tries in `runs/r24-spare-review-fixes.rst` to `runs/r26-spare-insertion.rst`) |
| 2.4 | 44592cd (tag `v2.4`) | Release 2.3 with the pending-window mend (`eco/pending_window`), laid out anew from release 2.3's registers, and the ID 0x55462400 (specification, section Pending window during a snapshot) | `runs/r28-release-2v4.rst` (metal-only trial, first layout and release runs) |

Tags are kept in the repository where it is cloned from. A copy that carries only the main branch has none, and this table names the commits.

## Targets and results

Figures of release 2.4 come from its release runs (record `runs/r28-release-2v4.rst`): the recorded sign-off on commit de77f5c and the sign-off with the release bars on commit 44592cd, which built the same final DEF (md5 15bcc454...), `make mend-checks` and the hand-off. Figures in brackets are release 2.3's (run r27). Release 2.4's function is release 2.3's apart from STATUS bit 1 during a snapshot and the ID, so the guard and deadline rows are the same runs on the same sources, at 1.0 ns. The SRAM macros have one typical timing view, which serves every corner, and an assumed power, so every slack of a path that starts or ends at a macro, the static IR drop and the tile's power are estimates (integration notes, section Limits).

| Target | Limit | Release 2.4 [2.3] | Status |
|---|---|---|---|
| Clock | `core_clk` 1,000 ps, register port 2,000 ps | 1,000 ps and 2,000 ps [the same] | met |
| Outline and pins | release 2.0's outline, pin names, layers and positions, M9 straps and feed points | abstract equal to release 2.0's (`make lef-compare`), the same 60 and 65 feed points [the same] | met |
| STATUS bit 1 | set from the cycle after a window becomes pending, during a snapshot too | the bench's check (`+then=pending_in_snapshot`) reads 0x3 through the snapshot and passes on the RTL and on sign-off's netlists; on release 2.3's RTL it reads 0x1 and fails [missed] | met |
| Spare area | 1% to 3% of the standard-cell area | 1.73%, 1,701 spares and 316 tie cells of their own in 71 groups [1.71%, 1,674 and 309 in 69] | met |
| Spares by type | the plan's mix | 39 base and 32 control groups: 412 NAND2, 412 NOR2, 71 AOI21, 71 OAI21, 103 AOI22, 71 OAI22, 174 INVx1, 71 BUFx2, 71 BUFx4, 103 SDFHx1, 71 TIEHI, 71 TIELO, each in the final DEF, at its place in the GDS and in the hand-off netlist [36 and 33 groups] | met |
| Distance from a cell of the logic to a group centre | 20 um | worst 16.0 um, 95th percentile 12.2 um [16.5, 12.6 um] | met |
| Reach within 20 um of every register group | 24 two-input gates, 8 inverters or buffers, 4 flops | register port at least 54, 19 and 6; sequencer at least 32, 10 and 4 [57, 20, 6; 32, 10, 4] | met |
| Spares tied, outputs open, flops unclocked and out of the chains | every spare | every spare; the metal revision's four pairs, high cells open [the same] | met |
| ID register | 0x80 read-only, metal revision from tie cells | reads 0x55462400; a netlist copy with every bit moved to its high cell reads 0x5546240F and with bit 0 moved 0x55462401 (`make metal-rev-check`) [0x55462300] | met |
| Busy standard-cell power at SS | at most 4.95 mW, release 2.3's bar | 4.918 mW [4.806 mW] | met |
| Idle standard-cell power at SS | at most 0.4634 mW | 0.454 mW [0.439 mW] | met |
| Idle over busy standard-cell power | at most 15% at SS | 9.23% at SS, 4.92% at TT [9.13%, 5.12%] | met |
| Tile power at TT (sign-off, workload) | reported | 67.37 mW, an estimate with the macros at their assumed power [67.26 mW] | reported |
| Setup at SS, TT and FF, func and shift | met | +26.4, +117.3 and +167.7 ps in func (sign-off), estimates where a path starts or ends at a macro [+22.2, +119.1, +172.0] | met |
| Hold at SS, TT and FF, func and shift | met | +15.4, +9.7 and +4.2 ps in func; +15.4, +9.7 and +3.1 ps in shift, where `axi_clk_out` sets FF (sign-off); estimates where a path starts or ends at a macro [+19.1, +6.8, +0.9] | met |
| Clock skew within core_clk | 80 ps | 72.9 ps [67.3 ps] | met |
| Insertion delay, SRAM clock pins and gates included | 350 ps, 420 ps on axi_clk | 342.0 ps (back-end branch, edge banks), 287.3 ps on axi_clk [339.6 ps, 293.7 ps] | met |
| Register clock-pin slew at TT | 60 ps (sign-off) | met; the clock-fix stage found no far pin in this layout [met] | met |
| Hold-buffer area | under 10% of cell area | 1.43% [1.14%] | met |
| SLVT share | at most 35% of cells | 2.25%, 1,455 of 64,649 cells [1.85%] | met |
| Leakage within the recovery budget | 410 uW on recovery's basis | 186.2 uW (budget 400 uW) [171.6 uW] | met |
| Static IR drop | 3% per rail, macros at 2.222 and 1.334 mW | 1.42% VDD, 1.17% VSS (sign-off), an estimate with the macros at their assumed power [1.42%, 1.17%] | met |
| Routing | M1 to M7 for signals, zero global-route overflow | no net above M7, no overflow (sign-off) | met |
| DRC and LVS | no error beyond a stock block's | 0 DRC violations, LVS clean (sign-off) | met |
| Full scan | 16 chains, balanced within one flop | 16 chains, 12,232 flops of 765 and 764; scan shift 16 of 16 [the same] | met |
| Window time, every window of every bench run | 9,900 cycles, `corr_ready` high | workload 4,357 cycles, run worst 7,819 cycles [the same] | met |
| Guard at 0.1%, 0.3% and 0.5%, 400 windows each | as release 2.2 | 0 cut or reduced; 4 cut, none at step 0, 5 reduced; 122 cut (76 at step 0), 187 reduced; none skipped [the same] | met |
| Line and branch coverage | 90% | 99.3% and 98.2% [99.3%, 98.2%] | met |
| Mutants caught | 85% of 30, 70% of 20 in control | 27 of 30, 17 of 20 [the same] | met |
| Cells | at most 75,000 synthesised, 1.5 times the planned 50,000 (sign-off) | 56,368 synthesised [56,164] | met |
| Wire length, cell area and utilisation | reported | 461,111 um, 8,761.5 um2, 69.3% at the floorplan stage and 75.2% at the end [459,475 um, 8,713.1 um2, 69.2% and 75.0%] | reported |
| SRAM accesses, busy window | wasted under 5% of a group's accesses | as release 2.2: message banks 22.3%, edge banks 30.2%, vertex banks 10.9%, peel bitmap 43.0% | missed for four groups, see `tb/pending` |

Power by root branch and kind of cell, insertion per branch and the spares' reach by register group are in the run record, and the integration notes give the ID register, the spares and how a metal-only ECO uses them (section Spare cells and the ID register).

## What is closed and what is open

Closed, release 2.4: the pending-window mend as an RTL patch of its own (`eco/pending_window`), which changes the ingest's pending signal at its source for STATUS bit 1, the sequencer's window take, the ingest's busy term and its gate's enable, with the ID's revision 0x24; the bench's check of STATUS through a closing window's snapshot, seen to fail on release 2.3's RTL, run behind the `singles` run because sign-off takes at most 12 bench runs; a metal-only trial of the mend on release 2.3's routed database with spares of two control groups, kept in the tree outside the build (`flow/eco_metal.tcl`, `eco/pending_window/metal.txt`, run at commit 0613d8e with `make metal-gds`); the layout of release 2.4 with release 2.3's settings, spare mix, outline and pins, placed from release 2.3's registers, with the test-enable trees' delay cells sized up and a stage that moves a far register clock pin to a nearer leaf and gives the forwarded clock a slower port buffer where its hold is short (`flow/clock_fixes.tcl`); the locked limits' cell estimate of 50,000, so that sign-off holds every netlist to 75,000 cells; the release's own sign-off configuration, settings and build folder; `make signoff` with SIGNOFF PASS, recorded, and with the release bars on a clean checkout, every own check passing in both; `make releases` matching runs r11 to r27 after the shared flow scripts changed; CI through release 2.4's placement, pin map, equivalence, early sign-off and function checks (`make mend-ci`); the hand-off views of release 2.4 and its spare list; the documents' reset latencies, window start and STATUS cycles, first-round marker rule and estimate marks.

Open, release 2.4:
- Release 2.4's placement depends on release 2.3's: `make mend-gds` builds release 2.3's placement first and holds every register of the same name at its place through global placement. Placed from scratch (commits d777085 and d5545cc, run r28), the mend's netlist took another arrangement of the units, with 7.7% more wire and busy power at SS of 4.986 mW, over the bar of 4.95 mW, and the sequencer's `ctrl.win_h` had 14 two-input gates and 1 inverter or buffer among the spares within 20 um. That layout was signed off with the release bars but is not the release.
- Busy standard-cell power at SS is 4.918 mW, 2.3% over release 2.3's 4.806 mW: the tree and gates take 73 uW more, with skew at 72.9 ps against 67.3, and leakage 19 uW more, from 265 more SLVT cells and the larger test-enable cells.
- Hold at FF in shift mode is +3.1 ps on `axi_clk_out`, which takes the RVT twin of its port buffer for it, and +4.0 ps on a scan input path.
- The metal-only trial met every check of its own but missed setup by 341 ps at SS, because the compare sits in front of the sequencer's window-take paths (specification, section Pending window during a snapshot). A registered holding term from a spare flop, or false paths through the compare with a proof, were not tried.
- The bench's check is one sequence without detection events: an open window that becomes pending during a closing window's snapshot. An open window pending during an open window's snapshot has no check of its own; the other bench runs pass with the mend.
- Sign-off's DRC deck ran on 59 of the die's 294 windows in each sign-off run. Two DRC-only draws with seeds 2 and 3 on the release database passed, and the windows that the three draws cover together were not counted.
- The open items of release 2.3 below hold for release 2.4 too, apart from the skew and the hold margin, which the figures above give. The hand-off models' single clock-to-output lies up to 314 ps over the shortest path at SS (`s_axi_arready`, `tb/pending`).

Closed, release 2.3: the plan in the specification (section Spare cells and the metal revision), sized on a trial layout of release 2.2's netlist and a first layout (run r23) and reviewed with the ID register's RTL patch (rows N1 to N11); the ID register at 0x80 as a patch of its own (`eco/id_register`) with its bench checks, seen to fail on a flipped ID bit, an OKAY write and an OKAY read of 0x84; the metal revision's tie pairs, kept through synthesis and layout, and a check that moves each bit to its high cell in a copy of the final netlist (`make metal-rev-check`); spare groups created after global placement on a grid, with control groups at the register port and the sequencer, tied, held in place and kept out of the chains; the target measurement of the spares in the final DEF, the GDS and the hand-off netlist, their area, distances, reach and ties, which fails on release 2.2's database; the scan inputs' hold repaired in the flow from sign-off's reference register instead of fixed delay cells; the tree's insertion back under release 2.2's; equivalence of the placed and final netlists with the patched RTL, spares in, and sign-off's own equivalence and rtl checks; the release's own sign-off configuration, settings, power targets and build folder; `make signoff` from a clean checkout with sign-off and every own check passing, and sign-off with the release bars; `make releases` matching runs r11, r13, r16 and r22; CI through release 2.3's placement, pin map, equivalence, early sign-off and function checks (`make spare-ci`, now outside CI); the hand-off views of release 2.3, each read back, with the spare list, and the integration notes' section on them; the tree report folded into the target measurement, and one patch loop for every patched copy in the Makefile.

Open, release 2.3:
- Hold at FF is +0.9 ps in both modes, on a scan path from `grow.bank_pointer[5]` to `ctrl.win_h[0]`, against release 2.2's +3.8 ps. The flow's hold repair, with both corners loaded and a margin of 5 ps, saw it met.
- Skew rose from 60.3 to 67.3 ps, because the larger tree buffers brought the ingest and BP branches 40 and 28 ps ahead of the back end, whose far SRAMs set the insertion. The plan asked for the spares to cost neither skew nor insertion, so skew is a miss of the plan, not of the limit of 80 ps.
- The register port and the sequencer moved from the west channel to the north-west corner with the new netlist, so the hand-off models' single clock-to-output lies up to 340 ps over the shortest path at SS (`s_axi_arready`), against 188 ps in release 2.2.
- One trial metal-only ECO was run, on a copy of the routed database: bit 0 of the metal revision moved to its high cell with an incremental route on M1 to M3, and sign-off's frozen check with `base_layers` passed (run r27). It is a one-off script, not kept in the repository, and no spare flop or gate was hooked up in a trial.
- The spares are judged by straight-line distance, as the targets read; an ECO's Manhattan wire can be up to 1.4 times as long.
- The measurement leaves the 102 spare flops out of its simulated netlist, because the simulator's build stops on a flop whose clock is tied; their outputs are open, so the workload's activity is the same, and sign-off's netlist simulations run with them in.
- Sign-off's DRC deck ran on 59 of the die's 294 windows in each release run. Eight DRC-only draws with seeds 2 to 9 passed, and together with the default draw they ran the deck on 188 of the 294 windows. The other 106 were not checked by the deck.
- The plan's trial layout and release 2.3's first layout (run r23) were made before the review, to size the plan. The review's findings went into every later try.
- Five tries led to the release database, with one floorplan, release 2.0's.
- The SRAM accesses and the other open items of release 2.2 below hold for release 2.3 too.

Closed, release 2.2: the plan in the specification (section Clock gating below the root gates), from a measurement of release 2.1's database by root branch, unit and kind of cell, the gates' reach and the SRAM accesses by group (run r17), reviewed before the first layout; inferred clock gates below the root gates, opened in test by `scan_en` or `test_mode` through one OR with its own buffer tree; the release's own sign-off configuration, settings and build folder; equivalence of the synthesised, placed and final netlists with the RTL, and sign-off's own equivalence and rtl checks, which followed the inferred gates; the busy and idle power targets, with release 2.1 measured again by the same scripts; one `make signoff` from a clean checkout with sign-off and every own check passing; `make releases` matching runs r11, r13 and r16; CI through release 2.2's placement, pin map, equivalence, early sign-off and function checks (`make lp-ci`); the hand-off views of release 2.2, each read back, and the integration notes' section on it.

Open, release 2.2:
- Four SRAM groups still waste more than 5% of their accesses in the busy window: the message banks 22.3% (partner words that no lane selects), the edge banks 30.2% (BP weight writes of an unchanged word), the vertex banks 10.9% (ingest snapshot writes) and the peel bitmap 43.0% (clear writes of clean words). The requirement asks for a patch that removes them. The one that was built for the message banks (`eco/partner_reads`) met every target in layout but left two mutants that no output of the locked testbench shows, so sign-off's mutant bar failed with it, and it is not applied. The reasons for each group are in `tb/pending` and the specification (section SRAM accesses).
- The macros' Liberty views charge power to every clock edge, so no measurement of this kit shows what dropped accesses would save.
- Skew rose from 26.7 to 60.3 ps and hold buffers from 0.45% to 1.00% of cell area, because the gated flops' arrivals spread more within each branch. Insertion rose from 301.3 to 340.8 ps, 9.2 ps under the limit.
- The scan inputs meet hold through a fixed `HB4xp67` delay cell. Release 2.3 found the cause (the flow chose its reference register before a stage's parasitics) and repairs those paths in the flow instead.
- The idle figure depends on how the tree builder balances the free branch, which runs in every idle cycle: from the same kind of tree it held 29 buffers in run r20 and 18 in run r21.
- The plan's estimate of the gates' reach (1.70 mW) overstates the measured saving (1.54 mW), because the buffers behind the gates still switch in every open cycle.
- Only one floorplan was laid out, with release 2.0's outline and pins. Six tries led to the release database (runs r18 to r22), of which the second failed at the tree stage and the fifth carried the patch that was dropped.
- The open items of release 2.1 below hold for release 2.2 too, the DRC deck's 59 of 294 windows and the testbench's limits at 1 GHz among them.

Closed, release 2.1: the grade's plan in the specification, with release 2.0's 1,887 endpoints that miss at 1,000 ps sorted by class and cause (run r14), reviewed before the first layout; its constraints by mode and its sign-off configuration; the whole flow at 1,000 ps with release 2.0's pins copied from a pin map and checked at placement, no ECO stage, and threshold recovery held to a leakage budget derived from the idle target (410 uW on its basis, 178.5 uW reached); one `make signoff` from a clean checkout with sign-off and every own check passing; the abstract's comparison with release 2.0's (`make lef-compare`), seen to fail on a moved pin, a renamed pin and a moved strap (`make lef-compare-test`, in CI); CI through the grade's placement, pin map, equivalence, early sign-off and function checks (`make 1ghz-ci`); the hand-off views of release 2.1, each read back, and the integration notes' section on it; the region table written from the layout (specification, section 1 GHz grade).

Open, release 2.1:
- No RTL change was made, so the function is release 1.2's cycle for cycle. The plan's fallbacks (a delay on the ingest gate's clock, the input register on the free branch, precomputed sums, duplicated tag registers) were not needed and were not built.
- The worst setup path, +29.4 ps at SS, is the plan's known one: `syn_valid` to the ingest gate's enable, which must open the gate in the cycle in which the round arrives.
- The testbench presents a round every 900 cycles, so at 1.0 ns its stream is 11% faster than a 1 us qubit cycle, and the idle ratio of 7.31% is taken against that busier stream. The leakage budget was derived for 1 us rounds instead (`tb/pending`, bench_round_spacing).
- The bench runner runs at 1.111 ns, so `make bench` and the guard outcomes at three rates ran at that period. The grade's four-state bench runs and sign-off's bench ran at 1.0 ns, and their logs match release 2.0's at 1.111 ns line for line once times in ns are taken out, a comparison made once by hand in run r14 (`tb/pending`, bench_runner_period).
- Only one floorplan and one set of placement settings were laid out. They met every target, so no other was tried, and no attempt was needed beyond the first plan.
- Sign-off's DRC deck ran on 59 of the die's 294 windows in both sign-offs of release 2.1. Three DRC-only draws with other seeds (`--only drc --seed 2`, 3 and 4) passed too, but how many windows they add was not counted, and release 2.0's 30 draws were not repeated. Part of the die was therefore not checked by the deck.
- The open items of release 2.0 below hold for release 2.1 too, apart from the pin positions, which are now release 2.0's.

Closed, release 2.0: the compact floorplan, planned in the specification, reviewed and laid out; its flow settings as a file of their own, so that the released builds do not move (`make releases` matched run r11's checksums in the release session); one `make signoff` from a clean checkout with sign-off and every own check passing; the hand-off views of the compact tile, each read back, and the integration notes' section on it; CI through the compact tile's placement, equivalence and early sign-off; the activity dump's fault that made run r12's idle ratio invalid (commit 6e729c7), with release 1.2 measured again at its recorded 7.48%.

Closed, releases 1.0 to 1.2: the specification, interface, review and integration documents, the reference model and cases, the full-size RTL of release 1.0, the guard of release 1.1 and the window deadline of release 1.2, each specified, reviewed and patched in `eco/`, the testbench, constraints for both modes, the flow from synthesis to GDS, the chained functional ECO stage with its plan, scan swap and stitch and threshold recovery, hand-off views that are each read back, and one `make signoff` of each release from a clean checkout with sign-off and every own check passing. Mutant 28 of release 1.1 is caught by run worst (design review row V4).

Open, release 2.0:
- The compact outline departs from the requirements' starting utilisation of 53%, which would need 37,072 um2 for release 1.2's netlist. The tile slot of the chip's array (at most 28,000 um2) sets release 2.0's outline at 70.18% (design review row C1).
- The feed points of release 2.0's IR analysis assume that the chip's grid crosses every M9 strap of the tile, which now stand 10.8 um apart, at y = 21.6, 64.8, 108.0, 151.2 and 194.4 um (integration notes, section Compact tile).
- One floorplan was laid out. It met every target, so no other was tried, and no smaller outline was judged.
- The placer put ingest and parts of BP outside the regions of the specification's region table (run r12's record). Timing and routing met regardless.
- The pins' positions along the edges differ from release 1.2's, so the two releases do not drop into the same slot without new routing to the pins.
- Sign-off's DRC deck ran on 59 of the die's 294 windows in both release runs, as its sampling does. Thirty DRC-only runs with other seeds, all passing, brought the windows checked to 245 of 294 (run r13's record). The other 49 were not checked by the deck.
- Sign-off's rtl check rests 10 of 38,201 compare points (`ctrl.used_estimate[10]` and 9 more) on 20,000 random cycles, not a proof.

Open, releases 1.0 to 1.2 (items on the shared RTL, bench, timing models and tools hold for release 2.0 too):
- The hand-off timing models give each output only its longest clock-to-output and carry no OCV, both limits of the model writer (`tb/pending`). The flat values in the register-port arc table stand in.
- The tile bench's deepest find walks 5 hops, because the union order comes from growth and classify compresses paths. Only the unit testbench (`make uf-depth`) reaches depth 8 without B and 9 under B. One-bank growth reaches four of an entry's edge words in one bank, the most that the layout allows (design review row F2, specification, section Limits). The deadline bounds the window time whatever the depth.
- The ECO stage's isolation judges a release net by its loads' worst paths through release cells. In run r11, 85 loads had no such path among their 20 worst and were not judged, and the threshold recovery's slew check was never seen to act. The slacks before the edit count every path through a load, while the slack after placement counts only those paths, so the estimated loss of a load whose worst path ends at a changed register is not like for like. Changing the measure would change release 1.2's database.
- Sign-off's rtl check, which compares the RTL with the synthesised netlist, rests 12 of 38,201 compare points (`ctrl.used_estimate` and 11 more) on 20,000 random cycles, not a proof.
- Setup at SS fell from +27.9 ps (release 1.1) to +21.4 ps. The worst path runs from the input `corr_ready` to the peeling phase register, which gained an override gate.
- No `make formal` task covers the deadline. The bench's checks of every deadline window (masks, abort path of C + 5 cycles, DEADLINE counter) and the RTL's assertions stand in. Each fire-time assertion was seen to fail on a faulty copy of the RTL after run r11 (design review rows F4 and F7).
- The ECO plan's override gates and reuse of layout nets rest on random simulation. Sign-off's equivalence check proved release 1.2's netlist, but a rule that misjudges rare values would show only there.
- The scan chains of release 1.2 stay within 1% of an even split (756 to 772 flops), not within one flop (specification, section Clocks).
- One CI run with a sign-off beside it failed in sign-off's mutant step before any bench started ("Text file busy"). Runs on a quiet machine pass.
- The bench runner `tb/run_bench.sh` passes a chained run such as `open_end +then=deadline` as one run name, which the bench refuses as an unknown run, so it cannot run release 1.2's three chained runs. Sign-off and `make bench-4state` run them and are not affected. The runner cannot be changed in the repository, because release 1.1's locked patch `eco/guard/tests.patch` patches it and would no longer apply. A change in `eco/deadline/tests.patch` would mend it for release 1.2.
- At 0.5% the guard cuts about a third of the windows, 76 of 400 at step 0, which then send all-zero masks and count only in CUT.
- The bench's rate run sends only the first 45 shots at 0.3%, because the whole bench must stay under 40 seconds. `scripts/guard_outcomes.py` runs all 200 shots at each rate in `make signoff`.
- Mutant 107's proof is left undecided by sign-off under heavy load, so a whole run can list it as a survivor (`make formal` proves it).
- The three SPEFs are equal, since the kit has one set of RC rules, and the SRAMs are empty cells in the GDS, since the kit has no layout of them.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | The test command. Model checks, the handshake proofs, the union-find depth testbench, release 1.0's sign-off function checks, its flow through placement, floorplan check, equivalence of the placed netlist and early sign-off run, the abstract comparison's test (`make lef-compare-test`), then the same flow checks, with the pin map check and the lock, design and bench checks of their sign-off configurations, for release 2.2 (`make lp-ci`) and release 2.4 (`make mend-ci`, `signoff/ufd_tile_1ghz_mend.toml`). CI places releases 1.0, 2.2 and 2.4; releases 2.0, 2.1 and 2.3 place the same outline, and `make releases` rebuilds them. It took 16.5 minutes on a clean clone of commit 44592cd with an empty home, beside the release run, and 19.6 minutes on one of commit d777085 beside a sign-off run. |
| `make formal` | The proofs of the guard check handshake between growth and the sequencer, with SymbiYosys. |
| `make bench` | The twelve testbench runs on the RTL, with the checks on internal signals (SRAM controls and clock-gate enables). |
| `make bench-4state` | The same runs in the four-state simulator, each of which must exit 0. |
| `make cases` | Regenerates `tests/cases` from the reference model. |
| `make place` | Synthesis, floorplan, scan flop swap and placement into `build/flow`. |
| `make image` | The layout picture of the placed design. |
| `make gds` | Every stage from synthesis to `build/flow/final.gds`, `final.def` and the picture. |
| `make reset-xcheck`, `make scan-shift` | The four-state reset simulation and the scan shift simulation. |
| `make uf-depth` | The union-find unit testbench on release 1.2's patched RTL, which builds a find path of depth 9 through the engine's own port and checks its 29 cycles. |
| `make measure` | The targets that `signoff` does not measure. |
| `make signoff` | The sign-off of release 2.4: its whole flow in `build/1ghz_mend` (`make mend-gds`), the sign-off command on `signoff/ufd_tile_1ghz_mend.toml`, then `make mend-checks` (equivalence of the final netlist, four-state reset and bench at 1.0 ns on the patched RTL, scan shift through its netlist, guard outcomes at three rates, the metal revision check, `make handoff`, `make lef-compare`, and the target measurement with the spares and the power limits of `flow/settings/1ghz_spare_targets.toml`). It leaves out the sign-offs of releases 1.0 to 2.3. |
| `make signoff-2v3` | The sign-off of release 2.3: `make spare-gds`, the sign-off command on `signoff/ufd_tile_1ghz_spare.toml` and `make spare-checks`, whose views go to `build/handoff-2v3`. |
| `make signoff-2v2` | The sign-off of release 2.2: `make lp-gds`, the sign-off command on `signoff/ufd_tile_1ghz_lp.toml` and `make lp-checks`, whose views go to `build/handoff-2v2`. |
| `make signoff-2v1` | The sign-off of release 2.1: `make 1ghz-gds`, the sign-off command on `signoff/ufd_tile_1ghz.toml` and `make 1ghz-checks`, whose views go to `build/handoff-2v1`. |
| `make signoff-2v0` | The sign-off of release 2.0: `make compact-gds`, the sign-off command on `signoff/ufd_tile_compact.toml` and `make compact-checks`. |
| `make signoff-1v2` | The sign-off of release 1.2: the databases of releases 1.0 and 1.1 (`make gds`, `make eco-deadline`) without their sign-offs, then `make signoff-eco ECO_NAME=deadline`. |
| `make releases` | Rebuilds the routed databases of releases 1.0 to 2.3 and compares their final DEFs with the checksums of runs r11, r13, r16, r22 and r27 (`runs/release-checksums.txt`). |
| `make compact-STAGE`, `make 1ghz-STAGE`, `make lp-STAGE`, `make spare-STAGE`, `make mend-STAGE` | A flow target of the compact tile with its settings (`flow/settings/compact.tcl`), of the 1 GHz grade (`flow/settings/1ghz.tcl`, `constraints/1ghz`), of release 2.2 (`flow/settings/1ghz_lp.tcl`, the same constraints) of release 2.3 (`flow/settings/1ghz_spare.tcl` with the spare mix `flow/settings/1ghz_spare_mix.tsv`) or of release 2.4 (`flow/settings/1ghz_mend.tcl`, release 2.3's with the test-enable trees' delay cells sized up, the same mix, the clock-fix stage and placement from release 2.3's registers), such as `spare-place`, `mend-gds`, `mend-floorplan-check` or `mend-equiv-final`. `make spare-measure` and `make mend-measure` run the target measurements of releases 2.3 and 2.4. Release 1.x builds take `flow/settings/release.tcl`. |
| `make signoff-1v0` | `ci`, `gds`, both simulations, the whole sign-off run of release 1.0 and the measurements. |
| `make signoff-1v1` | `make signoff-1v0`, then `make signoff-eco ECO_NAME=guard`. |
| `make eco` | The functional ECO of `eco/guard` (release 1.1) on the routed release: patched copy, cases, synthesis, plan, ECO stage and GDS, in `build/eco/guard`. `ECO_NAME` selects another ECO, whose base must be built. |
| `make eco-deadline` | `make eco`, then the ECO `deadline` (release 1.2) on release 1.1's database, in `build/eco/deadline`. |
| `make signoff-eco` | `make eco`, then the whole sign-off of the ECO's database (`signoff/ufd_tile_eco.toml` for guard, `signoff/ufd_tile_eco_deadline.toml` for deadline) and `make eco-checks`. |
| `make eco-checks` | The ECO's own checks: four-state reset and bench of the patched RTL, scan shift through the ECO's netlist, the guard outcomes of all 200 shots at 0.1%, 0.3% and 0.5% (`scripts/guard_outcomes.py`) and the target measurements. `make signoff-eco` runs them after its sign-off. |
| `make handoff-eco` | The hand-off views of release 1.1's database, in `build/handoff-eco`. |
| `make handoff` | For release 2.4's database in `build/1ghz_mend/flow`, with the grade's constraints: GDS, LEF, Liberty and SPEF for SS, TT and FF, the final netlist with and without supply pins, both constraint files, the insertion delay at SS and FF and the register-port arcs against flat timing, in `build/handoff`, each read back once, and the spare list `ufd_tile_spares.txt`. `make handoff-2v3`, `make handoff-2v2`, `make handoff-2v1`, `make handoff-2v0` and `make handoff-1v2` write release 2.3's (with its spare list), 2.2's, 2.1's, 2.0's and 1.2's views into folders of their own, and `make handoff-views HANDOFF_FLOW_DIR=...` those of another database. The integration notes (Lagginhorn-UFD integration notes) describe them. |
| `make metal-rev-check` | Reads the ID register through the register port in simulation of a final netlist (`METAL_REV_NETLIST`), then of copies with every metal revision bit and with bit 0 alone moved to its high tie cell, against the release's ID (`METAL_REV_ID`, such as 0x55462400). |
| `make lef-compare` | Compares the abstract in `build/handoff` with release 2.0's (`flow/settings/compact_abstract.lef`): outline, pin names, layers, positions and supply straps. `make lef-reference-check` compares that reference with a fresh `make handoff-2v0`. |

The project needs the installed sign-off command `signoff` (configured in `signoff/ufd_tile.toml` and beside it for each release, with the specification's limits in `signoff/*.limits.toml` and the open items in `tb/pending`), the ASAP7 platform under `$FLOW_HOME`, Verilator, Yosys, SymbiYosys with Yices, OpenROAD, KLayout's Python module and Python 3. The synthesis, layout, simulation and equivalence tools and their commands are described in `tools/README.rst`. Make `build/` a link to a scratch folder if you want the results kept outside the checkout. Changes to the signed-off logic are made as functional ECOs on the release's routed database, which the ECO notes (Functional ECOs) describe.

A stage is redone when the content of its inputs changes, not their dates. Each time make starts, `scripts/signature.sh` hashes every stage's scripts, sources, constraints, tool version and platform into `build/flow/signatures/`, and rewrites a stage's file only when that hash changes, which redoes the stage and those after it. A fresh checkout over a kept `build/` therefore redoes nothing, and `make -n` refreshes the signatures as well. A stage that fails loses its output. To redo a stage for another reason, such as an edited rule in `tools/tools.mk`, delete its file in `build/flow/signatures/`.

| Folder | Contents |
|---|---|
| `doc/` | Specification, interface and plan-review table |
| `model/` | Reference model, noise sampler and case generator |
| `rtl/` | SystemVerilog, one module a file |
| `tb/` | Testbench, its checks on internal signals, SRAM and kit-cell models, and the open items (`tb/pending`) |
| `formal/` | Property files and proof scripts of the guard check handshake |
| `tests/` | Reset X-check and scan shift benches, generated cases in `tests/cases/` |
| `constraints/` | SDC for the `func` and `shift` modes, and the 1 GHz grade's in `constraints/1ghz` |
| `flow/` | Floorplan, power grid, scan, placement, clock tree, routing, ECO and finishing stages |
| `scripts/` | Floorplan check, feed points, GDS merge, scan shift and target measurement, layout picture, stage signatures |
| `signoff/` | Sign-off configurations and limits |
| `runs/` | Run table and run records |
| `tools/` | Tool commands and versions |
| `eco/` | Functional ECOs on the routed release, release 2.3's ID register and release 2.4's mend, as patches, and the metal-only trial's edit list |
