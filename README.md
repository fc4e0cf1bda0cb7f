# Lagginhorn-UFD

Lagginhorn-UFD is a streaming union-find decoder tile for one distance-11 surface-code patch. It takes one round of 60 detector bits a microsecond, decodes a 22-round window with belief propagation followed by weighted union-find, and commits a 128-bit correction mask for each of the 11 oldest rounds. The tile is one flat level, `ufd_tile`, in ASAP7 at 900 MHz, with about 59,000 standard cells and 19 SRAM macros.

**Status: signed off, release 1.0 (tag `v1.0`, commit 0d52241).** One `make signoff` run from a clean checkout of that commit (run r06) gave SIGNOFF PASS in both modes at SS, TT and FF, and the four-state reset simulation, the four-state bench, the scan shift simulation and every target measurement passed. `make handoff` then built and read back every view. `signoff/pending` holds only two limits of the hand-off timing models, marked as tool limits.

![Routed tile, release run r06: standard cells coloured by unit, SRAM banks by group, root clock gates and pins](runs/img/r06-final.png)

## Targets and results

Figures come from the release run r06 (commit 0d52241, tag `v1.0`, record `runs/r06-release.rst`), whose recorded figures matched run r05's (commit b8cbbd8) within the record check. Later commits change only documents and run records. Sign-off figures are the sign-off command's, the others the measurement script's. SRAM timing and power rest on typical-only abstract views and are estimates.

| Target | Limit | Measured | Status |
|---|---|---|---|
| Setup at SS, func and shift | met | +28.4 ps worst (sign-off) | met |
| Hold at SS, TT and FF, func and shift | met | +6.3 ps worst, at FF (sign-off) | met |
| Window time, every window of every bench run | 9,900 cycles, `corr_ready` high | within 9,900 and the model's bound; workload 4,357 cycles, largest random-prior window 5,777 | met |
| BP pass, 16 lanes | 1,010 cycles | 1,010 (RTL assertion, every bench run) | met |
| Outline | 36,625 um2, height over width 1.49 to 1.51 | 156.276 x 234.360 um, 36,624.8 um2, 1.4997 (frozen at RTL freeze) | met |
| Floorplan utilisation | 53% | 53.4% | met |
| SLVT share | at most 35% of cells | 1.21% | met |
| Clock skew within core_clk | 80 ps | 34.1 ps | met |
| Insertion delay, SRAM clock pins included | 350 ps, 420 ps on axi_clk | 314.7 ps, 295.0 ps on axi_clk | met |
| Hold-buffer area | under 10% of cell area | 0.81% | met |
| Idle over full-load standard-cell power | at most 15% at SS | 6.98% at SS (0.40 / 5.70 mW), 3.83% at TT | met |
| Static IR drop | 3% per rail | 2.06% VDD, 1.28% VSS (sign-off, feed points every 43.2 um on M9) | met |
| DRC and LVS | no error beyond a stock block's | 0 DRC violations, LVS clean (sign-off) | met |
| Line and branch coverage | 90% | 99.3% and 98.1% | met |
| Mutants caught | 85% of 30, 70% of 20 in control | 28 of 30, 16 of 20 | met |
| Cells | 1.5 times the planned 50,000 | 59,219 synthesised (sign-off count) | met |

Insertion delay per macro group and per gated branch, at SS and FF, is in `doc/integration.rst` (from the release run's hand-off clock report).

## What is closed and what is open

Closed: the specification, interface, review and integration documents, the reference model and cases, the full-size RTL with the changes after freeze that the design review lists (reset bypass, clock gating of the free registers, the reworked budget guard, reset-gated vertex-bank enables, padded tables), the testbench with twelve runs, constraints for both modes, synthesis, floorplan, power grid, scan, clock tree, routing, threshold recovery, ECO and finishing to GDS, hand-off views that are each read back, and a whole sign-off run with every own check passing. Stages are redone by the content of their inputs.

Open:
- The hand-off timing models give each output only its longest clock-to-output and carry no OCV, both limits of the model writer (`signoff/pending`). The flat values in the register-port arc table stand in.
- The budget guard bounds the window time for every syndrome only while the correction receiver keeps `corr_ready` high. Its cost model is pessimistic: at a circuit-level error rate of 0.3% the reference model cuts about one window in six and reduces the iterations of about a quarter (specification, section Budget guard). Tighter constants need the real per-step cycles, which were not measured.
- The three SPEFs are equal, since the kit has one set of RC rules, and the SRAMs are empty cells in the GDS, since the kit has no layout of them.
- Four survivors of release 1.0 are answered by a reason and a check in the project's own bench (release run record). Since commit b267ed5 run long_list catches mutants 104 (the fetch path of list entries 128 and up) and 105 (a growth lane's lookup flag), and `make formal` proves mutant 107 (a redundant term of the guard check start) equivalent. The design review lists these as V1 to V3. No whole sign-off run has been made with them.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | The test command. Model checks, the handshake proofs, the sign-off function checks, the flow through placement, the floorplan check, equivalence of the placed netlist and the early sign-off run. |
| `make formal` | The proofs of the guard check handshake between growth and the sequencer, with SymbiYosys. |
| `make bench` | The twelve testbench runs on the RTL, with the checks on internal signals (SRAM controls and clock-gate enables). |
| `make bench-4state` | The same runs in the four-state simulator, each of which must exit 0. |
| `make cases` | Regenerates `tests/cases` from the reference model. |
| `make place` | Synthesis, floorplan, scan flop swap and placement into `build/flow`. |
| `make image` | The layout picture of the placed design. |
| `make gds` | Every stage from synthesis to `build/flow/final.gds`, `final.def` and the picture. |
| `make reset-xcheck`, `make scan-shift` | The four-state reset simulation and the scan shift simulation. |
| `make measure` | The targets that `signoff` does not measure. |
| `make signoff` | `ci`, `gds`, both simulations, the whole sign-off run and the measurements, then `make signoff-eco`. |
| `make eco` | The functional ECO of `eco/guard` on the routed release: patched copy, cases, synthesis, plan, ECO stage and GDS, in `build/eco/guard`. |
| `make signoff-eco` | `make eco`, then the whole sign-off of the ECO's database (configured in `signoff/ufd_tile_eco.toml`). |
| `make handoff-eco` | The hand-off views of the ECO's database, in `build/handoff-eco`. |
| `make handoff` | GDS, LEF, Liberty and SPEF for SS, TT and FF, the final netlist with and without supply pins, both constraint files, the insertion delay at SS and FF and the register-port arcs against flat timing, in `build/handoff`, each read back once. The integration notes (Lagginhorn-UFD integration notes) describe them. |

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
