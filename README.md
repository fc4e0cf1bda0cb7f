# Lagginhorn-UFD

Lagginhorn-UFD is a streaming union-find decoder tile for one distance-11 surface-code patch. It takes one round of 60 detector bits a microsecond, decodes a 22-round window with belief propagation followed by weighted union-find, and commits a 128-bit correction mask for each of the 11 oldest rounds. The tile is one flat level, `ufd_tile`, in ASAP7 at 900 MHz, with about 57,000 standard cells and 19 SRAM macros.

**Status: not signed off.** The tile is placed at 900 MHz. The clock tree, routing, GDS and a whole sign-off run are not done yet.

![Placed tile, run r01: SRAM columns, the two logic channels and the pins on the die edges](runs/img/r01-place.png)

## Targets and results

Figures come from commit bdc3e26 (run r01 in `runs/`), except where a row names another source.

| Target | Limit | Measured | Status |
|---|---|---|---|
| Setup at SS, func | met | +3.8 ps after placement, ideal clocks | open: no clock tree or parasitics yet |
| Hold at SS and FF, both modes | met | not measured | open |
| Setup and hold, shift | met | not measured | open |
| Window time, workload run | 9,900 cycles | 4,357 cycles (`FIGURE window_cycles`, bench on bdc3e26) | met on RTL |
| Every window of the dense-burst run | 9,900 cycles | within the model's bound, 4 of 4 windows cut by the guard | met on RTL |
| BP pass, 16 lanes | 1,010 cycles | 1,010 (RTL assertion, every bench run) | met on RTL |
| Floorplan utilisation | 53% | 53.00% (outline 156.2 x 234.4 um, not frozen) | met |
| Cells | 100,000 planned bound | 57,147 after synthesis | met |
| SLVT share | at most 35% of cells | 4.8% after synthesis | open until routed |
| Clock skew within core_clk | 80 ps | no tree yet | open |
| Insertion delay | 350 ps, 420 ps on axi_clk | no tree yet | open |
| Hold-buffer area | under 10% of cell area | no hold repair yet | open |
| Idle power over full-load power | at most 15% | not measured | open |
| Static IR drop | 3% per rail | not measured | open |
| Line and branch coverage | 90% | passes (`signoff` coverage check) | met |
| Mutants caught | 26 of 30, 14 of 20 in control | 22 of 30, 13 of 20 | open, listed in `signoff/pending` |

## What is closed and what is open

Closed: the specification and interface documents, the reference model with its generated cases, the full-size RTL, the self-checking testbench (ten runs, all passing), the constraints of both modes, synthesis, floorplan, power grid, scan flop swap and placement with WNS 0 at SS, the floorplan check, equivalence of the placed netlist with the RTL, and the early sign-off run.

Open: the mutation bars; scan stitching; the clock tree, routing, fill and GDS; the whole sign-off run in both modes; the project's own scripts for scan shift, the four-state reset simulation and the targets that `signoff` does not measure; RTL freeze and the frozen outline. The budget guard bounds the window time only while the events alone can be peeled in time and the correction receiver keeps `corr_ready` high (see the specification, section Budget guard).

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | The test command. Model checks, the sign-off function checks, the flow through placement, the floorplan check, equivalence of the placed netlist and the early sign-off run. |
| `make bench` | The ten testbench runs on the RTL. |
| `make cases` | Regenerates `tests/cases` from the reference model. |
| `make place` | Synthesis, floorplan, scan flop swap and placement into `build/flow`. |
| `make image` | The layout picture of the placed design. |
| `make signoff` | Everything above, then a whole sign-off run, which fails at the stages that are not written yet. |

The project needs the installed sign-off command `signoff` (configured in `signoff/ufd_tile.toml`, with the specification's limits in `signoff/ufd_tile.limits.toml`), the ASAP7 platform under `$FLOW_HOME`, Verilator, Yosys, OpenROAD, KLayout's Python module and Python 3. The synthesis, layout, simulation and equivalence tools and their commands are described in `tools/README.rst`. Make `build/` a link to a scratch folder if you want the results kept outside the checkout.

| Folder | Contents |
|---|---|
| `doc/` | Specification, interface and plan-review table |
| `model/` | Reference model, noise sampler and case generator |
| `rtl/` | SystemVerilog, one module a file |
| `tb/` | Testbench and SRAM and clock-gate models |
| `tests/cases/` | Generated bench cases |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | Floorplan, power grid, scan and placement stages |
| `scripts/` | Floorplan check and layout picture |
| `signoff/` | Sign-off configuration, limits and open items |
| `runs/` | Run table and run records |
| `tools/` | Tool commands and versions |
