# Lagginhorn-UFD

Lagginhorn-UFD is a streaming union-find decoder tile for one distance-11 surface-code patch. It takes one round of 60 detector bits a microsecond, decodes a 22-round window with belief propagation followed by weighted union-find, and commits a 128-bit correction mask for each of the 11 oldest rounds. The tile is one flat level, `ufd_tile`, in ASAP7 at 900 MHz, with about 59,000 standard cells and 19 SRAM macros.

**Status: release 1.1 signed off (commit 2ba60a9, tag `v1.1`). Release 1.2 is built and signed off on trial only, not released.** Release 1.1 is a functional ECO of the budget guard on the routed database of release 1.0, so that the guard no longer cuts windows at the target error rates. One `make signoff` run from a clean checkout with an empty build folder (run r09, 2 h 36 min) gave SIGNOFF PASS for release 1.0 with its record check and SIGNOFF PASS for the ECO, and every own check of both passed. The checkout was made at 0e4be24 and moved to 2ba60a9, which only adds the guard goals to the ECO's configuration, before the ECO part began. `make handoff-eco` built and read back every view of the ECO's database. `signoff/pending` holds two limits of the hand-off timing models, marked as tool limits, and the open items of release 1.2.

Release 1.2 is a second functional ECO, `eco/deadline`, on release 1.1's database: a window deadline on real cycles (specification, section Window deadline), so that every window ends within 9,900 cycles by construction, and full scan for the registers of both ECOs. Its specification, interface, review, model, RTL patch, testbench and ECO machinery are in place. Trial runs in a work tree (record r10) laid the patch on the database, and the sign-off of the last trial database is summarised there. No `make signoff` of release 1.2 has run from a clean checkout, and the ECO stage still stops on its own setup bar, so `make signoff` does not get past it (see the open list).

![Routed tile of release 1.1, run r09: standard cells by unit, the ECO's cells in magenta, SRAM banks by group, root clock gates and pins](runs/img/r09-eco-final.png)

## Releases

| Version | Commit | What changed | Sign-off run record |
|---|---|---|---|
| 1.0 | 0d52241 (tag `v1.0`) | First release | `runs/r06-release.rst` |
| 1.1 | 2ba60a9 (tag `v1.1`) | Functional ECO `eco/guard`: the guard's cost model retuned to cycles measured on the RTL (specification, section Budget guard) | `runs/r09-release-1v1.rst` |
| 1.2 | not released | Functional ECO `eco/deadline` on 1.1: window deadline, BUDGET and DEADLINE registers, scan flops for both ECOs' registers | trial only, `runs/r10-deadline-trial.rst` |

Tags are kept in the repository where it is cloned from. A copy that carries only the main branch has none, and this table names the commits.

## Targets and results

Figures come from the release run r09 (commit 2ba60a9, record `runs/r09-release-1v1.rst`). Later commits change documents and run records, the ECO stage's repair trigger and the runner of the guard outcomes, whose reruns gave the same ECO database and the same outcome table (record r09, section After the run). Sign-off figures are the sign-off command's, the others the project's own scripts'. SRAM timing and power rest on typical-only abstract views and are estimates. Where release 1.0 differs, its figure from the same run follows in brackets.

| Target | Limit | Release 1.1 | Status |
|---|---|---|---|
| Setup at SS, func and shift | met | +27.9 ps worst (sign-off) [+28.4] | met |
| Hold at SS, TT and FF, func and shift | met | +6.3 ps worst, at FF (sign-off) [+6.3] | met |
| Window time, every window of every bench run | 9,900 cycles, `corr_ready` high | within 9,900 and the model's bound; workload 4,357 cycles | met |
| Guard at 0.1%, 400 windows of the model's sampler on the RTL | none cut, skipped or reduced | none cut, skipped or reduced | met |
| Guard at 0.3%, 400 windows | at most 4 cut or skipped, none with all-zero masks, at most 20 reduced | 4 cut, none at step 0, none skipped, 5 reduced [72 cut, 55 at step 0, 107 reduced] | met |
| Guard at 0.5%, 400 windows | no target | 122 cut (76 at step 0), 187 reduced, none skipped | reported |
| Guard outcomes of the bench's rate run (first 90 windows at 0.3%) | at most 0 cut or skipped, 0 all-zero, 4 reduced (sign-off goals) | 0, 0 and 1 | met |
| ECO size | within the plan: 1,586 added, 611 removed, 0 moved, 3,867 nets | 1,390 added, 611 removed, 0 moved, 0 resized, 3,142 nets rerouted (sign-off frozen check) | met |
| BP pass, 16 lanes | 1,010 cycles | 1,010 (RTL assertion, every bench run) | met |
| Outline | 36,625 um2, height over width 1.49 to 1.51 | 156.276 x 234.360 um, 36,624.8 um2, 1.4997, kept from release 1.0 | met |
| Floorplan utilisation | 53% | 53.4% | met |
| SLVT share | at most 35% of cells | 1.93% [1.21%] | met |
| Clock skew within core_clk | 80 ps | 36.4 ps [34.1 ps] | met |
| Insertion delay, SRAM clock pins included | 350 ps, 420 ps on axi_clk | 317.0 ps, 295.0 ps on axi_clk [314.7 ps, 295.0 ps] | met |
| Hold-buffer area | under 10% of cell area | 0.80% [0.81%] | met |
| Idle over full-load standard-cell power | at most 15% at SS | 7.58% at SS (0.43 / 5.68 mW), 3.93% at TT [7.06%] | met |
| Static IR drop | 3% per rail | 2.06% VDD, 1.28% VSS (sign-off, feed points every 43.2 um on M9) | met |
| DRC and LVS | no error beyond a stock block's | 0 DRC violations, LVS clean (sign-off) | met |
| Line and branch coverage | 90% | 99.3% and 98.1% [99.3% and 98.1%] | met |
| Mutants caught | 85% of 30, 70% of 20 in control | 27 of 30, 18 of 20 [28 of 30, 17 of 20] | met |
| Cells | 1.5 times the planned 50,000 | 59,610 synthesised [59,219] | met |

The idle-power figure of release 1.0 is 7.06% since the measurement script traces every pin of the netlist (run r09). Run r06 gave 6.98% with two thirds of the pins on estimated activity (`runs/power-reconciliation-notes.rst`). Insertion delay per macro group and per gated branch is in the hand-off clock report (`build/handoff-eco/ufd_tile_clock_report.txt`), summarised in `doc/integration.rst`.

## What is closed and what is open

Closed: the specification, interface, review and integration documents, the reference model and cases, the full-size RTL of release 1.0, the release 1.1 guard as specified, reviewed and patched in `eco/guard`, the testbench, constraints for both modes, the flow from synthesis to GDS, the functional ECO stage with its plan, hand-off views that are each read back, and one `make signoff` from a clean checkout with both sign-offs passing and every own check passing. The guard targets of release 1.1 are met on the RTL at both target rates. Mutants 104 and 105 are caught by run long_list, and mutant 107 is proved equivalent by `make formal` (design review rows V1 to V3).

Open:
- The hand-off timing models give each output only its longest clock-to-output and carry no OCV, both limits of the model writer (`signoff/pending`). The flat values in the register-port arc table stand in. Both rows were tried again on the views of release 1.1, with each corner written in a session of its own, and stand.
- Release 1.2 is not signed off. Its ECO stage ends with setup at SS of -4.0 ps on its own extraction (try H of record r10), under the stage's bar of 8 ps, so `make signoff` stops at the stage. The trial sign-off of that database, from a DEF written out of the stage's database, is in record r10. `signoff/pending` lists the items.
- In release 1.1 the guard bounds the window time only while the correction receiver keeps `corr_ready` high, and its constants are the least bounds of the cycles seen on the RTL. Release 1.2's deadline makes the bound structural. Its directed cases reach a find path of 5 hops, short of the 8 or 9 that the guard's cap allows, and four of an entry's edge words in one bank, the most that the layout allows (design review rows F2 and worst-case notes in the specification, section Limits).
- At 0.5% the guard cuts about a third of the windows, 76 of 400 at step 0, which then send all-zero masks and count only in CUT.
- In release 1.1 the 39 registers that the ECO adds are outside the scan chains. Release 1.2 swaps them and its own 89 registers to scan flops and stitches them into the chains (record r10).
- The ECO stage's own extraction reads setup at SS as +12.0 ps on release paths whose wires the router moved, where sign-off reads +27.9 ps, so the stage stops only below 8 ps (record r08). The ECO's SLVT share rose from 1.21% to 1.93% and its SLVT leakage at SS from 65 to 97 uW.
- The ECO's mutant 28 (a bit of the probe count in the new estimate) survives release 1.1's bench. Release 1.2's bench run worst catches it, seen on scratch copies of both RTLs (design review row V4). Mutant 107's proof is left undecided by sign-off under heavy load, so a whole run can list it as a survivor.
- The bench's rate run sends only the first 45 shots at 0.3%, because the whole bench must stay under 40 seconds. `scripts/guard_outcomes.py` runs all 200 shots at each rate in `make signoff`.
- The three SPEFs are equal, since the kit has one set of RC rules, and the SRAMs are empty cells in the GDS, since the kit has no layout of them.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | The test command. Model checks, the handshake proofs, the union-find depth testbench, the sign-off function checks, the flow through placement, the floorplan check, equivalence of the placed netlist and the early sign-off run. |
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
| `make signoff` | The sign-off of release 1.2: the databases of releases 1.0 and 1.1 (`make gds`, `make eco-deadline`) without their sign-offs, then `make signoff-eco ECO_NAME=deadline`. |
| `make signoff-1v0` | `ci`, `gds`, both simulations, the whole sign-off run of release 1.0 and the measurements. |
| `make signoff-1v1` | `make signoff-1v0`, then `make signoff-eco ECO_NAME=guard`. |
| `make eco` | The functional ECO of `eco/guard` (release 1.1) on the routed release: patched copy, cases, synthesis, plan, ECO stage and GDS, in `build/eco/guard`. `ECO_NAME` selects another ECO, whose base must be built. |
| `make eco-deadline` | `make eco`, then the ECO `deadline` (release 1.2) on release 1.1's database, in `build/eco/deadline`. |
| `make signoff-eco` | `make eco`, then the whole sign-off of the ECO's database (`signoff/ufd_tile_eco.toml` for guard, `signoff/ufd_tile_eco_deadline.toml` for deadline) and `make eco-checks`. |
| `make eco-checks` | The ECO's own checks: four-state reset and bench of the patched RTL, scan shift through the ECO's netlist, the guard outcomes of all 200 shots at 0.1%, 0.3% and 0.5% (`scripts/guard_outcomes.py`) and the target measurements. `make signoff-eco` runs them after its sign-off. |
| `make handoff-eco` | The hand-off views of release 1.1's database, in `build/handoff-eco`. |
| `make handoff` | For release 1.2's database (`HANDOFF_FLOW_DIR` names another): GDS, LEF, Liberty and SPEF for SS, TT and FF, the final netlist with and without supply pins, both constraint files, the insertion delay at SS and FF and the register-port arcs against flat timing, in `build/handoff`, each read back once. The integration notes (Lagginhorn-UFD integration notes) describe them. |

The project needs the installed sign-off command `signoff` (configured in `signoff/ufd_tile.toml`, with the specification's limits in `signoff/ufd_tile.limits.toml`), the ASAP7 platform under `$FLOW_HOME`, Verilator, Yosys, SymbiYosys with Yices, OpenROAD, KLayout's Python module and Python 3. The synthesis, layout, simulation and equivalence tools and their commands are described in `tools/README.rst`. Make `build/` a link to a scratch folder if you want the results kept outside the checkout. Changes to the signed-off logic are made as functional ECOs on the release's routed database, which the ECO notes (Functional ECOs) describe.

A stage is redone when the content of its inputs changes, not their dates. Each time make starts, `scripts/signature.sh` hashes every stage's scripts, sources, constraints, tool version and platform into `build/flow/signatures/`, and rewrites a stage's file only when that hash changes, which redoes the stage and those after it. A fresh checkout over a kept `build/` therefore redoes nothing, and `make -n` refreshes the signatures as well. A stage that fails loses its output. To redo a stage for another reason, such as an edited rule in `tools/tools.mk`, delete its file in `build/flow/signatures/`.

| Folder | Contents |
|---|---|
| `doc/` | Specification, interface and plan-review table |
| `model/` | Reference model, noise sampler and case generator |
| `rtl/` | SystemVerilog, one module a file |
| `tb/` | Testbench, its checks on internal signals, and SRAM and kit-cell models |
| `formal/` | Property files and proof scripts of the guard check handshake |
| `tests/` | Reset X-check and scan shift benches, generated cases in `tests/cases/` |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | Floorplan, power grid, scan, placement, clock tree, routing, ECO and finishing stages |
| `scripts/` | Floorplan check, feed points, GDS merge, scan shift and target measurement, layout picture, stage signatures |
| `signoff/` | Sign-off configuration, limits and open items |
| `runs/` | Run table and run records |
| `tools/` | Tool commands and versions |
| `eco/` | Functional ECOs on the routed release, as patches |
