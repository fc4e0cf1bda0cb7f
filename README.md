# Lagginhorn-UFD

Lagginhorn-UFD is a streaming union-find decoder tile for one distance-11 surface-code patch. It takes one round of 60 detector bits a microsecond, decodes a 22-round window with belief propagation followed by weighted union-find, and commits a 128-bit correction mask for each of the 11 oldest rounds. The tile is one flat level, `ufd_tile`, in ASAP7 at 900 MHz, with about 60,000 synthesised cells and 19 SRAM macros.

![Routed 1 GHz grade of release 2.1, run r16: standard cells by unit, SRAM banks by group, root clock gates and pins](runs/img/r16-release-2v1.png)

**Status: release 2.1 signed off (commit 0434b47, tag `v2.1`).** Release 2.1 is the 1 GHz grade of the compact tile: release 2.0 with `core_clk` at 1,000 ps and the register port at 2,000 ps, the same function, outline, pins, supply straps and feed points, and every other target of the specification. Its plan is a section of the specification (section 1 GHz grade), reviewed before the first layout (design review rows K1 to K11), and it needed no RTL change: the sources are release 1.2's patched RTL, synthesised at 1,000 ps, with constraints of the grade's own in `constraints/1ghz`. One `make signoff` run from a clean checkout with an empty build folder (run r16, record `runs/r16-release-2v1.rst`) gave SIGNOFF PASS for `ufd_tile_1ghz`, recorded in `runs/signoff.csv`, and every own check passed, the comparison of its abstract with release 2.0's among them. A sign-off of the same database with the release bars (`--release`) passed too, its record check included (37 of 37). In the same session `make releases` rebuilt releases 1.0 to 2.0 with the checksums of runs r11 and r13. `make signoff` leaves out the sign-offs of releases 1.0 to 2.0 (`make signoff-2v0` and the others, runs r06, r09, r11 and r13). `tb/pending` holds two limits of the testbench at 1 GHz and two of the hand-off timing models. The rest of this README gives release 2.1's figures and names the earlier releases where it describes them.

Release 2.0 (commit a254189) is release 1.2's tile implemented again from its RTL in the compact outline of the chip's tile slot: 136.620 by 204.930 um, 27,997.5 um2 (specification, section Compact floorplan). Release 1.2 (commit bb88f63) is the second functional ECO, `eco/deadline`, on release 1.1's routed database: a window deadline on real cycles (specification, section Window deadline), so that every window ends within 9,900 cycles by construction, and full scan for the registers of both ECOs. Release 1.1 (commit 2ba60a9) is the functional ECO `eco/guard` of the budget guard on release 1.0's database. The pictures of releases 2.0 and 1.2 are `runs/img/r13-release-2v0.png` and `runs/img/r11-release-1v2.png`.

## Releases

| Version | Commit | What changed | Sign-off run record |
|---|---|---|---|
| 1.0 | 0d52241 (tag `v1.0`) | First release | `runs/r06-release.rst` |
| 1.1 | 2ba60a9 (tag `v1.1`) | Functional ECO `eco/guard`: the guard's cost model retuned to cycles measured on the RTL (specification, section Budget guard) | `runs/r09-release-1v1.rst` |
| 1.2 | bb88f63 (tag `v1.2`) | Functional ECO `eco/deadline` on 1.1: window deadline, BUDGET and DEADLINE registers, scan flops for both ECOs' registers | `runs/r11-release-1v2.rst` (trials in `runs/r10-deadline-trial.rst`) |
| 2.0 | a254189 (tag `v2.0`) | Release 1.2's RTL built again from its RTL in the compact outline of 136.620 by 204.930 um (specification, section Compact floorplan) | `runs/r13-release-2v0.rst` (first layout in `runs/r12-compact-first.rst`) |
| 2.1 | 0434b47 (tag `v2.1`) | Release 2.0 at `core_clk` 1,000 ps (1 GHz) in release 2.0's outline and pins, built again from the same RTL (specification, section 1 GHz grade) | `runs/r16-release-2v1.rst` (plan in `runs/r14-1ghz-plan.rst`, first layouts in `runs/r15-1ghz-first.rst`) |

Tags are kept in the repository where it is cloned from. A copy that carries only the main branch has none, and this table names the commits.

## Targets and results

Figures of release 2.1 come from its release run r16 (commit 0434b47, record `runs/r16-release-2v1.rst`): sign-off, `make 1ghz-checks` and the hand-off. Later commits add the recorded figures, the run records and documents, and change no input of the grade's build apart from the text of `tb/pending`, which is copied with the testbench. Figures in brackets are release 2.0's (run r13, at 1,111 ps). Release 2.1's function is release 1.2's RTL unchanged, so the bench, guard and deadline rows are the same runs on the same sources; the bench ran at 1.0 ns.

| Target | Limit | Release 2.1 [2.0] | Status |
|---|---|---|---|
| Clock | `core_clk` 1,000 ps, register port 2,000 ps | 1,000 ps and 2,000 ps [1,111 and 2,222 ps] | met |
| Outline and pins | release 2.0's outline, pin names, layers and positions, M9 straps and feed points | 136.620 x 204.930 um, 27,997.5 um2, 1.500; abstract equal to release 2.0's (`make lef-compare`), the same 60 and 65 feed points | met |
| Floorplan utilisation | about 70% in the compact outline | 70.41% [70.18%] | met, see row C1 of the design review |
| Setup at SS, TT and FF, func and shift | met | +29.4, +115.7 and +163.7 ps in func (sign-off) [+45.3, +171.5, +238.9] | met |
| Hold at SS, TT and FF, func and shift | met | +21.4, +11.7 and +5.1 ps, the same in shift (sign-off) [+27.5, +16.0, +5.5] | met |
| Window time, every window of every bench run | 9,900 cycles, `corr_ready` high | within 9,900 by the deadline's structural bound; workload 4,357 cycles, run worst 7,819 cycles, 7.82 us [the same cycles, 8.69 us] | met |
| Window deadline | at least one bench window ended by it, each checked | 8 windows in run deadline (longest 5,788 cycles) and 7 in run deadline_backpressure [the same] | met |
| Guard at 0.1%, 400 windows of the model's sampler | none cut, skipped or reduced | none cut, skipped or reduced [the same] | met |
| Guard at 0.3%, 400 windows | at most 4 cut or skipped, none with all-zero masks, at most 20 reduced | 4 cut, none at step 0, none skipped, 5 reduced [the same] | met |
| Guard at 0.5%, 400 windows | no target | 122 cut (76 at step 0), 187 reduced, none skipped [the same] | reported |
| Guard outcomes of the bench's rate run (first 90 windows at 0.3%) | 0 cut or skipped, 0 all-zero, at most 4 reduced (sign-off goals) | 0, 0 and 1 [the same] | met |
| Full scan | 16 chains, balanced within one flop | 8 chains of 765 and 8 of 764 flops, 12,232 in all; scan shift 16 of 16; shift mode signed off [the same] | met |
| Find depth of union by size | reached by a directed case | 5 hops in the tile bench; 8 without B and 9 under B in the unit testbench (`make uf-depth`) [the same] | met at unit level |
| BP pass, 16 lanes | 1,010 cycles | 1,010 (RTL assertion, every bench run) | met |
| SLVT share | at most 35% of cells | 2.50%, 1,654 of 66,259 cells [1.13%] | met |
| SLVT leakage at SS | reported beside release 2.0 | 90.9 uW in the idle state [49.6 uW] | reported |
| Clock skew within core_clk | 80 ps | 26.7 ps [33.9 ps] | met |
| Insertion delay, SRAM clock pins included | 350 ps, 420 ps on axi_clk | 301.3 ps, 292.1 ps on axi_clk [314.4 ps, 297.4 ps] | met |
| Hold-buffer area | under 10% of cell area | 0.45% [0.91%] | met |
| Idle over full-load standard-cell power | at most 15% at SS, activity at 1,000 ps | 7.31% at SS (0.46 / 6.34 mW), 3.99% at TT [6.90%] | met |
| Static IR drop | 3% per rail, macros at 2.222 and 1.334 mW | 1.43% VDD, 1.17% VSS (sign-off) [1.30%, 1.06% at the 900 MHz powers] | met |
| Routing | M1 to M7 for signals, zero global-route overflow | no net above M7, no overflow (sign-off, flow log) | met |
| DRC and LVS | no error beyond a stock block's | 0 DRC violations, LVS clean (sign-off) | met |
| Line and branch coverage | 90% | 99.3% and 98.2% [the same] | met |
| Mutants caught | 85% of 30, 70% of 20 in control | 27 of 30, 18 of 20 [the same] | met |
| Cells | 1.5 times the planned 50,000 | 60,546 synthesised [60,004] | met |

Insertion delay per macro group and per gated branch is in the hand-off clock report (`build/handoff/ufd_tile_clock_report.txt`), summarised in `doc/integration.rst` (section 1 GHz grade) and in the run record.

## What is closed and what is open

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
| `make ci` | The test command. Model checks, the handshake proofs, the union-find depth testbench, release 1.0's sign-off function checks, its flow through placement, floorplan check, equivalence of the placed netlist and early sign-off run, the abstract comparison's test (`make lef-compare-test`), then the same flow checks for the 1 GHz grade of release 2.1 (`make 1ghz-ci`, with the pin map check and the lock, design and bench checks of `signoff/ufd_tile_1ghz.toml`) and for the compact tile of release 2.0 (`make compact-ci`). CI places release 1.0, release 2.1 and release 2.0; it took 19.5 minutes on a clean clone of commit 0434b47 beside the release run, and 16.9 minutes on one of commit 1ea7809 beside a sign-off. |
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
| `make signoff` | The sign-off of release 2.1: the grade's whole flow in `build/1ghz` (`make 1ghz-gds`), the sign-off command on `signoff/ufd_tile_1ghz.toml`, then `make 1ghz-checks` (four-state reset and bench at 1.0 ns on the patched RTL, scan shift through the grade's netlist, guard outcomes at three rates, target measurements at 1.0 ns, `make handoff` and `make lef-compare`). It leaves out the sign-offs of releases 1.0 to 2.0. |
| `make signoff-2v0` | The sign-off of release 2.0: `make compact-gds`, the sign-off command on `signoff/ufd_tile_compact.toml` and `make compact-checks`. |
| `make signoff-1v2` | The sign-off of release 1.2: the databases of releases 1.0 and 1.1 (`make gds`, `make eco-deadline`) without their sign-offs, then `make signoff-eco ECO_NAME=deadline`. |
| `make releases` | Rebuilds the routed databases of releases 1.0, 1.1, 1.2 and 2.0 and compares their final DEFs with the checksums of runs r11 and r13 (`runs/release-checksums.txt`). |
| `make compact-STAGE`, `make 1ghz-STAGE` | A flow target of the compact tile with its settings (`flow/settings/compact.tcl`), or of the 1 GHz grade (`flow/settings/1ghz.tcl`, `constraints/1ghz`), such as `1ghz-place`, `1ghz-gds` or `1ghz-floorplan-check`. Release 1.x builds take `flow/settings/release.tcl`. |
| `make signoff-1v0` | `ci`, `gds`, both simulations, the whole sign-off run of release 1.0 and the measurements. |
| `make signoff-1v1` | `make signoff-1v0`, then `make signoff-eco ECO_NAME=guard`. |
| `make eco` | The functional ECO of `eco/guard` (release 1.1) on the routed release: patched copy, cases, synthesis, plan, ECO stage and GDS, in `build/eco/guard`. `ECO_NAME` selects another ECO, whose base must be built. |
| `make eco-deadline` | `make eco`, then the ECO `deadline` (release 1.2) on release 1.1's database, in `build/eco/deadline`. |
| `make signoff-eco` | `make eco`, then the whole sign-off of the ECO's database (`signoff/ufd_tile_eco.toml` for guard, `signoff/ufd_tile_eco_deadline.toml` for deadline) and `make eco-checks`. |
| `make eco-checks` | The ECO's own checks: four-state reset and bench of the patched RTL, scan shift through the ECO's netlist, the guard outcomes of all 200 shots at 0.1%, 0.3% and 0.5% (`scripts/guard_outcomes.py`) and the target measurements. `make signoff-eco` runs them after its sign-off. |
| `make handoff-eco` | The hand-off views of release 1.1's database, in `build/handoff-eco`. |
| `make handoff` | For release 2.1's database in `build/1ghz/flow`, with the grade's constraints: GDS, LEF, Liberty and SPEF for SS, TT and FF, the final netlist with and without supply pins, both constraint files, the insertion delay at SS and FF and the register-port arcs against flat timing, in `build/handoff`, each read back once. `make handoff-2v0` and `make handoff-1v2` write release 2.0's and 1.2's views into folders of their own, and `make handoff-views HANDOFF_FLOW_DIR=...` those of another database. The integration notes (Lagginhorn-UFD integration notes) describe them. |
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
