# Lagginhorn-UFD

Lagginhorn-UFD is a streaming union-find decoder tile for one distance-11 surface-code patch. It takes one round of 60 detector bits a microsecond, decodes a 22-round window with belief propagation followed by weighted union-find, and commits a 128-bit correction mask for each of the 11 oldest rounds. The tile is one flat level, `ufd_tile`, in ASAP7 at 900 MHz, with about 57,500 standard cells and 19 SRAM macros.

**Status: not signed off.** The sign-off command gives SIGNOFF PASS on the routed tile in both modes at every corner (run r03, commit bfa018c), but the project's own measurement of idle power over full-load power fails its 15% limit, and it stands in `signoff/pending`.

![Routed tile, run r03: SRAM columns (dark), the two logic channels and the islands, pins on the die edges (red)](runs/img/r03-final.png)

## Targets and results

Figures come from commit bfa018c (run r03 in `runs/`), except where a row names another source. Later commits changed only RTL assertions, documents, the measurement record, the hand-off target and how make decides what to redo, so no figure below has moved. SRAM timing and power rest on typical-only abstract views and are estimates.

| Target | Limit | Measured | Status |
|---|---|---|---|
| Setup at SS, func and shift | met | +48.9 ps worst (sign-off) | met |
| Hold at SS, TT and FF, func and shift | met | +4.8 ps worst, shift at FF (sign-off) | met |
| Window time, workload run | 9,900 cycles | 4,357 cycles (`FIGURE window_cycles`) | met |
| Every window of the dense-burst run | 9,900 cycles | within each window's model bound, 4 of 4 windows cut by the guard | met |
| BP pass, 16 lanes | 1,010 cycles | 1,010 (RTL assertion, every bench run) | met |
| Floorplan utilisation | 53% | 53.12% (outline 156.276 x 234.360 um, frozen at b3fb634) | met |
| SLVT share | at most 35% of cells | 3.67% | met |
| Clock skew within core_clk | 80 ps | 34.0 ps (own script), 24.9 ps (sign-off) | met |
| Insertion delay, SRAM clock pins included | 350 ps, 420 ps on axi_clk | 299.0 ps, 283.3 ps on axi_clk | met |
| Hold-buffer area | under 10% of cell area | 0.71% | met |
| Idle power over full-load power, standard cells | at most 15% | 18.24% (own script at SS, not trusted); sign-off leakage alone is 32% of busy standard-cell power at TT | open |
| Static IR drop | 3% per rail | 2.05% (sign-off, feed points every 43.2 um on M9) | met |
| DRC and LVS | no error beyond a stock block's | 0 DRC violations, LVS clean (sign-off) | met |
| Line and branch coverage | 90% | 99.2% and 98.0% | met |
| Mutants caught | 26 of 30, 14 of 20 in control | 28 of 30, 17 of 20 | met |
| Cells | 100,000 planned bound | 57,553 logic cells | met |

Per macro group and per gated branch insertion delays are in `runs/r03-first-signoff.rst`.

## What is closed and what is open

Closed: the specification, interface and review documents, the reference model and cases, the full-size RTL (frozen at 305413d, with one later fix of the reset bypass from a crossing report), the testbench with twelve runs, constraints for both modes, synthesis, floorplan, power grid, scan swap and stitching, clock tree, routing, ECO and finishing to GDS, the hand-off views, a whole sign-off run with SIGNOFF PASS, the four-state reset simulation, the scan shift simulation and the measurements of skew, insertion delay, utilisation, SLVT share and hold-buffer area.

Open:
- Idle power over full-load power misses 15%. Leakage sets the idle figure, and the measurement script's own gate-level workload simulation fails its mask checks, so its figure is not trusted.
- The budget guard bounds every window while `corr_ready` stays high, with an overload check that lowers the BP iterations or skips the decode of a window with too many events (see the specification, section Budget guard). The RTL implements it at ca50913, and at cd0eaed the bench checks its outcomes, registers and window times, at the event limits among other windows. The bench cannot see how many BP iterations a window ran. It infers them from the window time, which must equal that of the same window run at the lower ITER. At 0.3% the guard still cuts about one window in six.
- `make signoff` has not yet been run as one job from a clean checkout; r03 ran its stages one after the other on the same tree.
- The hand-off timing models (`make handoff`) give the register port's arcs against `core_clk`, because the model writer leaves out the divided clock that is generated inside the block. The chip then times that port over two core cycles, as the integration notes (Lagginhorn-UFD integration notes) describe. The models carry no derates and only the longest clock-to-output of each output, so a hold check on the tile's outputs at the chip is optimistic. The three SPEFs are equal, since the kit has one set of RC rules.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | The test command. Model checks, the sign-off function checks, the flow through placement, the floorplan check, equivalence of the placed netlist and the early sign-off run. |
| `make bench` | The twelve testbench runs on the RTL, with the checks on internal signals (SRAM controls and clock-gate enables). |
| `make bench-4state` | The same runs in the four-state simulator, each of which must exit 0. |
| `make cases` | Regenerates `tests/cases` from the reference model. |
| `make place` | Synthesis, floorplan, scan flop swap and placement into `build/flow`. |
| `make image` | The layout picture of the placed design. |
| `make gds` | Every stage from synthesis to `build/flow/final.gds`, `final.def` and the picture. |
| `make reset-xcheck`, `make scan-shift` | The four-state reset simulation and the scan shift simulation. |
| `make measure` | The targets that `signoff` does not measure. |
| `make signoff` | `ci`, `gds`, both simulations, the whole sign-off run and the measurements. |
| `make handoff` | GDS, LEF, Liberty and SPEF for SS, TT and FF, the final netlist with and without supply pins, both constraint files, the insertion delay at SS and FF and the register-port arcs against flat timing, in `build/handoff`, each read back once. The integration notes (Lagginhorn-UFD integration notes) describe them. |

The project needs the installed sign-off command `signoff` (configured in `signoff/ufd_tile.toml`, with the specification's limits in `signoff/ufd_tile.limits.toml`), the ASAP7 platform under `$FLOW_HOME`, Verilator, Yosys, OpenROAD, KLayout's Python module and Python 3. The synthesis, layout, simulation and equivalence tools and their commands are described in `tools/README.rst`. Make `build/` a link to a scratch folder if you want the results kept outside the checkout.

A stage is redone when the content of its inputs changes, not their dates. Each time make starts, `scripts/signature.sh` hashes every stage's scripts, sources, constraints, tool version and platform into `build/flow/signatures/`, and rewrites a stage's file only when that hash changes, which redoes the stage and those after it. A fresh checkout over a kept `build/` therefore redoes nothing, and `make -n` refreshes the signatures as well. A stage that fails loses its output. To redo a stage for another reason, such as an edited rule in `tools/tools.mk`, delete its file in `build/flow/signatures/`.

| Folder | Contents |
|---|---|
| `doc/` | Specification, interface and plan-review table |
| `model/` | Reference model, noise sampler and case generator |
| `rtl/` | SystemVerilog, one module a file |
| `tb/` | Testbench, its checks on internal signals, and SRAM and kit-cell models |
| `tests/` | Reset X-check and scan shift benches, generated cases in `tests/cases/` |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | Floorplan, power grid, scan, placement, clock tree, routing, ECO and finishing stages |
| `scripts/` | Floorplan check, feed points, GDS merge, scan shift and target measurement, layout picture, stage signatures |
| `signoff/` | Sign-off configuration, limits and open items |
| `runs/` | Run table and run records |
| `tools/` | Tool commands and versions |
