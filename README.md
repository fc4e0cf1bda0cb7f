# Lagginhorn-UFD

Lagginhorn-UFD is a streaming union-find decoder tile for one distance-11 surface-code patch. It takes one round of 60 detector bits a microsecond, decodes a 22-round window with belief propagation followed by weighted union-find, and commits a 128-bit correction mask for each of the 11 oldest rounds. The tile is one flat level, `ufd_tile`, in ASAP7 at 900 MHz, with about 60,000 synthesised cells and 19 SRAM macros.

![Routed release 2.2, run r22: standard cells by unit, SRAM banks by group, root clock gates (diamonds), the 460 inferred clock gates (squares) and pins](runs/img/r22-release-2v2.png)

**Status: release 2.2 signed off (commit 9bb6aaa).** Release 2.2 is the 1 GHz grade of release 2.1 with clock gates that synthesis infers below the four root gates, on register groups that share an enable: 460 gates over 5,331 of the 12,232 flops. Its RTL, outline, pins, supply straps, feed points and function cycle for cycle are release 2.1's. Its plan is a section of the specification (section Clock gating below the root gates), reviewed before the first layout (design review rows L1 to L8). Busy standard-cell power at SS fell from 6.343 to 4.806 mW (-24.2%, the target was 5.39 mW), and idle power from 0.4634 to 0.430 mW. One `make signoff` run from a clean checkout with an empty build folder (run r22, record `runs/r22-release-2v2.rst`) gave SIGNOFF PASS for `ufd_tile_1ghz_lp`, recorded in `runs/signoff.csv`, and every own check passed. An RTL patch that removed the BP's unused message-bank reads (`eco/partner_reads`, reviewed as rows L9 to L12) met every target in layout, but two of its mutants change no output of the locked testbench, so two release runs with it failed sign-off's mutant bar (25 of 30, row L13), and release 2.2 takes no RTL patch. Four SRAM groups therefore still waste more than 5% of their accesses. In the same session `make releases` rebuilt releases 1.0 to 2.1 with the checksums of runs r11, r13 and r16. `make signoff` leaves out the sign-offs of releases 1.0 to 2.1 (`make signoff-2v1` and the others). `tb/pending` holds the four SRAM groups, two limits of the testbench at 1 GHz and two of the hand-off timing models. The rest of this README gives release 2.2's figures and names the earlier releases where it describes them.

Release 2.1 (commit 0434b47) is release 2.0 with `core_clk` at 1,000 ps and the register port at 2,000 ps, the same function, outline, pins, supply straps and feed points, built again from release 1.2's RTL. Its picture is `runs/img/r16-release-2v1.png`.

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

Tags are kept in the repository where it is cloned from. A copy that carries only the main branch has none, and this table names the commits.

## Targets and results

Figures of release 2.2 come from its release run r22 (commit 9bb6aaa, record `runs/r22-release-2v2.rst`): sign-off, `make lp-checks` and the hand-off. Later commits add the recorded figures, the run records and documents, and change no input of the release's build apart from the text of `tb/pending`, which is copied with the testbench. Figures in brackets are release 2.1's (run r16, measured again with the same scripts where the measurement changed, run r17). Release 2.2's function is release 1.2's RTL unchanged, so the bench, guard and deadline rows are the same runs on the same sources, at 1.0 ns.

| Target | Limit | Release 2.2 [2.1] | Status |
|---|---|---|---|
| Clock | `core_clk` 1,000 ps, register port 2,000 ps | 1,000 ps and 2,000 ps [the same] | met |
| Outline and pins | release 2.0's outline, pin names, layers and positions, M9 straps and feed points | abstract equal to release 2.0's (`make lef-compare`), the same 60 and 65 feed points [the same] | met |
| Busy standard-cell power at SS | at most 5.39 mW, 15% under release 2.1's | 4.806 mW, -24.2% [6.343 mW] | met |
| Idle standard-cell power at SS | no higher than release 2.1's | 0.430 mW [0.4634 mW] | met |
| Idle over busy standard-cell power | at most 15% at SS | 8.94% at SS, 4.95% at TT [7.31%, 3.99%] | met |
| Tile power at TT (sign-off, workload) | reported | 67.26 mW [69.17 mW] | reported |
| SRAM macros' Liberty power, busy window at SS | reported | message banks 7.66, edge banks 4.93, vertex banks 4.92, boundary lists 2.46, peel bitmap 1.23 mW [the same: the views charge every clock edge, not accesses] | reported |
| SRAM accesses, busy window | wasted under 5% of a group's accesses | message banks 22.32%, edge banks 30.20%, vertex banks 10.92%, peel bitmap 42.98%, boundary lists 4.14% [the same] | missed for four groups, see `tb/pending` |
| Clock gates below the root gates | reported | 460 inferred, 5,331 of 12,232 flops (43.6%) behind them, closed in 26.5% of the busy window's core cycles on the flops' mean [none] | reported |
| Setup at SS, TT and FF, func and shift | met | +24.8, +114.6 and +165.5 ps in func (sign-off) [+29.4, +115.7, +163.7] | met |
| Hold at SS, TT and FF, func and shift | met | +18.3, +9.1 and +3.8 ps, the same in shift (sign-off) [+21.4, +11.7, +5.1] | met |
| Clock skew within core_clk | 80 ps | 60.3 ps [26.7 ps] | met |
| Insertion delay, SRAM clock pins and gates included | 350 ps, 420 ps on axi_clk | 340.8 ps (back-end branch), 303.2 ps on axi_clk [301.3 ps, 292.1 ps] | met |
| Hold-buffer area | under 10% of cell area | 1.00% [0.45%] | met |
| SLVT share | at most 35% of cells | 1.83%, 1,139 of 62,294 cells [2.50%] | met |
| Leakage within the recovery budget | 410 uW on recovery's basis | 171.5 uW (budget 400 uW) [178.5 uW] | met |
| Static IR drop | 3% per rail, macros at 2.222 and 1.334 mW | 1.42% VDD, 1.17% VSS (sign-off) [1.43%, 1.17%] | met |
| Routing | M1 to M7 for signals, zero global-route overflow | no net above M7, no overflow (sign-off) | met |
| DRC and LVS | no error beyond a stock block's | 0 DRC violations, LVS clean (sign-off) | met |
| Full scan | 16 chains, balanced within one flop | 16 chains, 12,232 flops; scan shift 16 of 16 [765 and 764] | met |
| Window time, every window of every bench run | 9,900 cycles, `corr_ready` high | workload 4,357 cycles, run worst 7,819 cycles, 7.82 us [the same] | met |
| Guard at 0.1%, 0.3% and 0.5%, 400 windows each | as release 2.1 | 0 cut or reduced; 4 cut, none at step 0, 5 reduced; 122 cut (76 at step 0), 187 reduced; none skipped [the same] | met |
| Line and branch coverage | 90% | 99.3% and 98.2% [99.3%, 98.2%] | met |
| Mutants caught | 85% of 30, 70% of 20 in control | 27 of 30, 18 of 20 [27 of 30, 18 of 20] | met |
| Cells | 1.5 times the planned 50,000 | 56,154 synthesised [60,546] | met |
| Wire length and cell area | reported | 463,569 um, 8,564.5 um2 [494,359 um, 8,802.4 um2] | reported |

Power by root branch and by kind of cell, the gates' closed shares and the insertion delay per branch and macro group are in the run record and in `doc/integration.rst` (section Clock gating).

## What is closed and what is open

Closed, release 2.2: the plan in the specification (section Clock gating below the root gates), from a measurement of release 2.1's database by root branch, unit and kind of cell, the gates' reach and the SRAM accesses by group (run r17), reviewed before the first layout; inferred clock gates below the root gates, opened in test by `scan_en` or `test_mode` through one OR with its own buffer tree; the release's own sign-off configuration, settings and build folder; equivalence of the synthesised, placed and final netlists with the RTL, and sign-off's own equivalence and rtl checks, which followed the inferred gates; the busy and idle power targets, with release 2.1 measured again by the same scripts; one `make signoff` from a clean checkout with sign-off and every own check passing; `make releases` matching runs r11, r13 and r16; CI through release 2.2's placement, pin map, equivalence, early sign-off and function checks (`make lp-ci`); the hand-off views of release 2.2, each read back, and the integration notes' section on it.

Open, release 2.2:
- Four SRAM groups still waste more than 5% of their accesses in the busy window: the message banks 22.3% (partner words that no lane selects), the edge banks 30.2% (BP weight writes of an unchanged word), the vertex banks 10.9% (ingest snapshot writes) and the peel bitmap 43.0% (clear writes of clean words). The requirement asks for a patch that removes them. The one that was built for the message banks (`eco/partner_reads`) met every target in layout but left two mutants that no output of the locked testbench shows, so sign-off's mutant bar failed with it, and it is not applied. The reasons for each group are in `tb/pending` and the specification (section SRAM accesses).
- The macros' Liberty views charge power to every clock edge, so no measurement of this kit shows what dropped accesses would save.
- Skew rose from 26.7 to 60.3 ps and hold buffers from 0.45% to 1.00% of cell area, because the gated flops' arrivals spread more within each branch. Insertion rose from 301.3 to 340.8 ps, 9.2 ps under the limit.
- The scan inputs meet hold through a fixed `HB4xp67` delay cell, since the flow and sign-off count the inputs' budget from different registers near the mean clock arrival.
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
| `make ci` | The test command. Model checks, the handshake proofs, the union-find depth testbench, release 1.0's sign-off function checks, its flow through placement, floorplan check, equivalence of the placed netlist and early sign-off run, the abstract comparison's test (`make lef-compare-test`), the same flow checks for release 2.1 (`make 1ghz-ci`, with the pin map check), then those of release 2.2 with the lock, design and bench checks of `signoff/ufd_tile_1ghz_lp.toml` (`make lp-ci`). CI places releases 1.0, 2.1 and 2.2; release 2.0's placement left it, because releases 2.1 and 2.2 place the same outline, and release 2.1's function checks left it, because release 2.2 runs the same bench on sources whose outputs are the same. It took 14.5 minutes on a clean clone of commit 9bb6aaa with an empty home, beside the release run. |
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
| `make signoff` | The sign-off of release 2.2: its whole flow in `build/1ghz_lp` (`make lp-gds`), the sign-off command on `signoff/ufd_tile_1ghz_lp.toml`, then `make lp-checks` (equivalence of the final netlist, four-state reset and bench at 1.0 ns on the patched RTL, scan shift through its netlist, guard outcomes at three rates, target measurements with the power limits of `flow/settings/1ghz_lp_targets.toml`, `make handoff` and `make lef-compare`). It leaves out the sign-offs of releases 1.0 to 2.1. |
| `make signoff-2v1` | The sign-off of release 2.1: `make 1ghz-gds`, the sign-off command on `signoff/ufd_tile_1ghz.toml` and `make 1ghz-checks`, whose views go to `build/handoff-2v1`. |
| `make signoff-2v0` | The sign-off of release 2.0: `make compact-gds`, the sign-off command on `signoff/ufd_tile_compact.toml` and `make compact-checks`. |
| `make signoff-1v2` | The sign-off of release 1.2: the databases of releases 1.0 and 1.1 (`make gds`, `make eco-deadline`) without their sign-offs, then `make signoff-eco ECO_NAME=deadline`. |
| `make releases` | Rebuilds the routed databases of releases 1.0 to 2.1 and compares their final DEFs with the checksums of runs r11, r13 and r16 (`runs/release-checksums.txt`). |
| `make compact-STAGE`, `make 1ghz-STAGE`, `make lp-STAGE` | A flow target of the compact tile with its settings (`flow/settings/compact.tcl`), of the 1 GHz grade (`flow/settings/1ghz.tcl`, `constraints/1ghz`) or of release 2.2 (`flow/settings/1ghz_lp.tcl`, the same constraints), such as `lp-place`, `lp-gds`, `lp-floorplan-check` or `lp-equiv-final`. Release 1.x builds take `flow/settings/release.tcl`. |
| `make signoff-1v0` | `ci`, `gds`, both simulations, the whole sign-off run of release 1.0 and the measurements. |
| `make signoff-1v1` | `make signoff-1v0`, then `make signoff-eco ECO_NAME=guard`. |
| `make eco` | The functional ECO of `eco/guard` (release 1.1) on the routed release: patched copy, cases, synthesis, plan, ECO stage and GDS, in `build/eco/guard`. `ECO_NAME` selects another ECO, whose base must be built. |
| `make eco-deadline` | `make eco`, then the ECO `deadline` (release 1.2) on release 1.1's database, in `build/eco/deadline`. |
| `make signoff-eco` | `make eco`, then the whole sign-off of the ECO's database (`signoff/ufd_tile_eco.toml` for guard, `signoff/ufd_tile_eco_deadline.toml` for deadline) and `make eco-checks`. |
| `make eco-checks` | The ECO's own checks: four-state reset and bench of the patched RTL, scan shift through the ECO's netlist, the guard outcomes of all 200 shots at 0.1%, 0.3% and 0.5% (`scripts/guard_outcomes.py`) and the target measurements. `make signoff-eco` runs them after its sign-off. |
| `make handoff-eco` | The hand-off views of release 1.1's database, in `build/handoff-eco`. |
| `make handoff` | For release 2.2's database in `build/1ghz_lp/flow`, with the grade's constraints: GDS, LEF, Liberty and SPEF for SS, TT and FF, the final netlist with and without supply pins, both constraint files, the insertion delay at SS and FF and the register-port arcs against flat timing, in `build/handoff`, each read back once. `make handoff-2v1`, `make handoff-2v0` and `make handoff-1v2` write release 2.1's, 2.0's and 1.2's views into folders of their own, and `make handoff-views HANDOFF_FLOW_DIR=...` those of another database. The integration notes (Lagginhorn-UFD integration notes) describe them. |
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
| `eco/` | Functional ECOs on the routed release, as patches |
