#!/usr/bin/env python3
"""Target figures of ufd_tile."""

import argparse
import concurrent.futures
import glob
import hashlib
import os
import re
import shutil
import subprocess
import sys
import time
import tomllib

import spare_report

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TCL_SCRIPT = os.path.join("scripts", "measure_targets.tcl")

# newest stage first
STAGES = ["final.def", "6_route.def", "5_cts.def", "4_scan_stitch.def", "3_place.def"]

BENCH_FILES = ["tb/fakeram_256x64.sv", "tb/fakeram7_256x32.sv", "tb/ufd_tile_tb.sv"]
KIT_CELLS = "tb/kit_cells.sv"
WORKLOAD = ["+test=workload", "+verilator+seed+1"]
SCOPE = "activity_top/bench/dut"

# limits as (kind, value): max is "at most", below is "under", near is "within 1 of"
LIMITS = {
    "utilisation_floorplan_pct": ("near", 53.0),
    "slvt_pct": ("max", 35.0),
    "skew_core_clk_ps": ("max", 80.0),
    "insertion_core_clk_ps": ("max", 350.0),
    "insertion_axi_clk_ps": ("max", 420.0),
    "hold_buffer_area_pct": ("below", 10.0),
    "idle_power_ratio_pct": ("max", 15.0),
}
NEAR_TOLERANCE = 1.0

# limits that are judged only where a limits file gives them
OPTIONAL_LIMITS = {
    "power_busy_ss_mw": "max",
    "power_idle_ss_mw": "max",
}
MACRO_COUNTS = {"message_banks": 8, "edge_banks": 4, "vertex_banks": 4, "boundary_lists": 2, "peel_bitmap": 1}

# Pins without simulated activity get the timer's propagated estimate, which
# misses the real correlation of the data, so a power figure needs nearly all
# of them from the dump.
MIN_ANNOTATED_PCT = 95.0

MACRO_GROUPS = ["message_banks", "edge_banks", "vertex_banks", "boundary_lists", "peel_bitmap"]
BRANCHES = [("ingest", "core_clk"), ("bp", "core_clk"), ("backend", "core_clk"),
            ("free", "core_clk"), ("axi", "axi_clk"), ("config", "axi_clk")]


class MeasureError(Exception):
    pass


def progress(text):
    print(f"measure_targets: {text}", flush=True)


def drop_real_values(vcd):
    # With the bench's real values in the dump, the timer's activity reader
    # lost nearly every rising edge of release 2.0's back-end clock, which
    # follows a real value's change (identifier bJ') in each cycle, and read
    # them all once those changes were left out. The real variables are no
    # nets, so their declarations and changes are dropped.
    kept = vcd + ".part"
    dropped = 0
    with open(vcd) as source, open(kept, "w") as target:
        for line in source:
            if line.lstrip().startswith("$var real") or (line.startswith("r") and line[1:2] in "-.0123456789"):
                dropped += 1
                continue
            target.write(line)
    os.replace(kept, vcd)
    return dropped


def run_logged(command, log_path, env=None, cwd=ROOT):
    progress(f"running {' '.join(command[:3])} ... into {os.path.relpath(log_path, ROOT)}")
    start = time.time()
    with open(log_path, "w") as log:
        status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, env=env, cwd=cwd).returncode
    progress(f"  finished with status {status} after {time.time() - start:.0f} s")
    return status


def tail(path, lines=15):
    with open(path, errors="replace") as handle:
        return "".join(handle.readlines()[-lines:])


def openroad(parts, def_file, log_path, extra_env=None, threads=4):
    env = dict(os.environ, MEASURE_DEF=def_file, MEASURE_PARTS=",".join(parts))
    env.update(extra_env or {})
    status = run_logged(["openroad", "-exit", "-no_init", "-threads", str(threads), TCL_SCRIPT], log_path, env=env)
    with open(log_path, errors="replace") as handle:
        text = handle.read()
    results = {}
    for name, value in re.findall(r"^RESULT (\S+) (\S+)$", text, re.M):
        results[name] = value
    if status != 0 or re.search(r"^Error", text, re.M) or not re.search(r"^measure: done$", text, re.M):
        progress(f"  the OpenROAD session failed, see {os.path.relpath(log_path, ROOT)}")
        print(tail(log_path, 8), end="", flush=True)
        results["session_failed"] = "1"
    return results, text


def number(results, name):
    if results.get("session_failed"):
        raise MeasureError(f"the OpenROAD session failed, so {name} is not trusted")
    if name not in results:
        raise MeasureError(f"no figure {name}")
    try:
        return float(results[name])
    except ValueError:
        raise MeasureError(f"figure {name} is not a number: {results[name]}")


# activity of the workload on the layout's own netlist

def kit_liberty(corner):
    folder = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lib", "NLDM")
    files = []
    for threshold in ("LVT", "RVT", "SLVT"):
        for group in ("AO", "INVBUF", "OA", "SIMPLE"):
            files += glob.glob(os.path.join(folder, f"asap7sc7p5t_{group}_{threshold}_{corner}_nldm_*.lib.gz"))
        files.append(os.path.join(folder, f"asap7sc7p5t_SEQ_{threshold}_{corner}_nldm_220123.lib"))
    missing = [path for path in files if not os.path.isfile(path)]
    if missing or len(files) != 15:
        raise MeasureError(f"kit Liberty incomplete: {len(files)} files, missing {', '.join(missing)}")
    return files


# Models are written from the Liberty functions, because the bench fails
# on the netlist with the register models of the kit's Verilog, whose
# UDPs the two-state simulator runs in zero delay. The clock gates and the
# reset bypass cells come from the bench's kit_cells.sv.
def cell_models(netlist, sim_dir):
    target = os.path.join(sim_dir, "cells.sv")
    command = [sys.executable, os.path.join("scripts", "cell_models.py"), "--netlist", netlist,
               "--given", KIT_CELLS, "-o", target]
    for path in kit_liberty("SS"):
        command += ["--liberty", path]
    if run_logged(command, os.path.join(sim_dir, "cells.log")) != 0:
        print(tail(os.path.join(sim_dir, "cells.log")), end="", flush=True)
        raise MeasureError("no cell models for the netlist")
    return [KIT_CELLS, target]


WRAPPER = """`timescale 1ns/1ps
module activity_top;
  ufd_tile_tb bench();
  real start_ns;
  real end_ns;
  string dump_file;
  initial begin
    if ($value$plusargs("dump_start_ns=%f", start_ns) && $value$plusargs("dump_end_ns=%f", end_ns)
        && $value$plusargs("dump_file=%s", dump_file)) begin
      #(start_ns);
      $dumpfile(dump_file);
      $dumpvars(0, activity_top.bench.dut);
      #(end_ns - start_ns);
      $display("ACTIVITY dumped %0.1f ns to %0.1f ns", start_ns, $realtime);
      $finish;
    end
  end
endmodule
"""


# Trace names that begin with an underscore too. The synthesized cells and
# nets are named _NNNNN_, and without the option the dump leaves them out, so
# the power session would estimate most combinational pins instead of reading
# them.
TRACE_OPTIONS = ["--trace-vcd", "--trace-underscore"]


# The simulator's build stops with an internal error on a flop whose clock
# is tied, so the spare flops are left out of the simulated netlist. Their
# outputs are open, so the workload does not notice.
SPARE_FLOP = re.compile(r"^ (?:SDF|DFF|DHL|DLL|ASYNC_DFF)\w* \\?spare_\d+_[a-z0-9]+_\d+ \(.*?\);\n", re.M | re.S)


def drop_spare_flops(netlist):
    with open(netlist) as handle:
        text = handle.read()
    kept, dropped = SPARE_FLOP.subn("", text)
    if dropped:
        with open(netlist, "w") as handle:
            handle.write(kept)
        progress(f"{dropped} spare flops left out of the simulated netlist")


def build_simulation(netlist, sim_dir):
    # reuse a build of the same netlist, models and bench
    models = cell_models(netlist, sim_dir)
    hasher = hashlib.sha256((WRAPPER + " ".join(TRACE_OPTIONS)).encode())
    for path in [netlist, *models, *BENCH_FILES]:
        with open(path, "rb") as handle:
            hasher.update(handle.read())
    digest = hasher.hexdigest()[:16]
    binary = os.path.join(sim_dir, "obj", "Vactivity")
    stamp = os.path.join(sim_dir, "build.sha")
    if os.path.isfile(binary) and os.path.isfile(stamp):
        with open(stamp) as handle:
            if handle.read().strip() == digest:
                progress(f"simulation {digest} of this netlist and bench already built")
                return binary
    shutil.rmtree(os.path.join(sim_dir, "obj"), ignore_errors=True)
    wrapper = os.path.join(sim_dir, "activity_top.sv")
    with open(wrapper, "w") as handle:
        handle.write(WRAPPER)
    command = ["verilator", "--binary", "--timing", *TRACE_OPTIONS, "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-j", "4", "-O1", "--output-split-cfuncs", "1000", "--x-initial", "unique", "--x-assign", "unique",
               "--timescale", "1ns/1ps", "--top-module", "activity_top", wrapper,
               *BENCH_FILES, netlist, *models, "-Mdir", os.path.join(sim_dir, "obj"), "-o", "Vactivity"]
    progress("building the bench on the netlist, about three minutes")
    log = os.path.join(sim_dir, "build.log")
    if run_logged(command, log) != 0 or not os.path.isfile(binary):
        print(tail(log), end="", flush=True)
        raise MeasureError("the bench does not build on the netlist")
    with open(stamp, "w") as handle:
        handle.write(digest + "\n")
    return binary


def bench_figures(log_path):
    with open(log_path, errors="replace") as handle:
        text = handle.read()
    figures = {name: float(value) for name, value in re.findall(r"^FIGURE (\S+) (\S+)$", text, re.M)}
    verdict = re.search(r"^BENCH (PASS|FAIL.*)$", text, re.M)
    return figures, verdict.group(1) if verdict else "no verdict"


def simulate(binary, sim_dir, period_ns):
    workload = [*WORKLOAD, f"+period_ns={period_ns:g}"]
    # full run for the windows and the bench's own verdict
    full_log = os.path.join(sim_dir, "workload.log")
    status = run_logged([binary, *workload], full_log)
    figures, verdict = bench_figures(full_log)
    progress(f"bench on the netlist: {verdict}")
    if status != 0 or verdict != "PASS":
        raise MeasureError(f"the bench fails on the netlist (status {status}): {verdict}")
    windows = {}
    for window in ("busy", "idle"):
        start, end = f"{window}_start_ns", f"{window}_end_ns"
        if start not in figures or end not in figures or figures[end] <= figures[start]:
            raise MeasureError(f"the bench printed no {window} window")
        windows[window] = (figures[start], figures[end])
        progress(f"{window} window {figures[start]:.0f} ns to {figures[end]:.0f} ns")

    # one dump run for each window, side by side
    def dump(window):
        start, end = windows[window]
        vcd = os.path.join(sim_dir, f"{window}.vcd")
        if os.path.exists(vcd):
            os.remove(vcd)
        log = os.path.join(sim_dir, f"{window}.log")
        run_logged([binary, *workload, f"+dump_start_ns={start:.0f}", f"+dump_end_ns={end:.0f}",
                    f"+dump_file={vcd}"], log)
        with open(log, errors="replace") as handle:
            text = handle.read()
        if re.search(r"\bERROR\b", text):
            raise MeasureError(f"the {window} run reports errors, see {log}")
        if not re.search(r"^ACTIVITY dumped", text, re.M) or not os.path.isfile(vcd):
            raise MeasureError(f"the {window} run wrote no activity")
        dropped = drop_real_values(vcd)
        progress(f"{window} activity {os.path.getsize(vcd) / 1e6:.0f} MB, {dropped} real-valued changes dropped")
        return vcd

    with concurrent.futures.ThreadPoolExecutor(max_workers=2) as pool:
        vcds = dict(zip(("busy", "idle"), pool.map(dump, ("busy", "idle"))))
    return vcds, windows, verdict


def power_figures(text, corner):
    # Each window's report_power rows and the sums of the cell groups, in
    # watts. The groups must add up to the report's total less its macro
    # row, or a cell was lost or counted twice.
    figures = {}
    for window in ("busy", "idle"):
        match = re.search(rf"^POWER BEGIN {window}$(.*?)^POWER END {window}$", text, re.M | re.S)
        if not match:
            raise MeasureError(f"no {corner} power report for the {window} window")
        rows = {}
        for line in match.group(1).splitlines():
            words = line.split()
            if len(words) >= 5 and words[0] in ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total"):
                try:
                    rows[words[0]] = float(words[4])
                except ValueError:
                    raise MeasureError(f"unreadable power row: {line.strip()}")
        if "Total" not in rows or "Macro" not in rows:
            raise MeasureError(f"the {corner} {window} power report has no total or macro row")
        annotated = re.search(rf"reading {window} activity .*?^Annotated (\d+) pin activities", text, re.M | re.S)
        if not annotated or int(annotated.group(1)) == 0:
            raise MeasureError(f"no activity annotated from the {window} window")
        summary = re.search(rf"^vcd\s+(\d+)\s*^unannotated\s+(\d+)$", text[annotated.end():], re.M)
        if not summary:
            raise MeasureError(f"no annotation summary for the {window} window")
        share = 100.0 * int(summary.group(1)) / (int(summary.group(1)) + int(summary.group(2)))
        if share < MIN_ANNOTATED_PCT:
            raise MeasureError(f"{corner} {window}: only {share:.1f}% of pins have simulated activity, "
                               f"the rest would be estimated")
        groups = {}
        for line in text.splitlines():
            if not line.startswith(f"GROUP {window} "):
                continue
            words = line.split(None, 7)
            if len(words) != 8:
                raise MeasureError(f"unreadable group line: {line}")
            groups[(words[2], words[7])] = (int(words[3]), float(words[4]), float(words[5]), float(words[6]))
        if ("total", "all") not in groups:
            raise MeasureError(f"no {corner} cell groups for the {window} window")
        cells = rows["Total"] - rows["Macro"]
        summed = sum(groups[("total", "all")][1:])
        if cells <= 0 or abs(summed - cells) > 0.005 * cells:
            raise MeasureError(f"{corner} {window}: the cell groups add up to {summed:.6g} W, "
                               f"the report to {cells:.6g} W")
        macros = {}
        for group, count, total in re.findall(rf"^MACRO {window} (\S+) (\d+) (\S+)$", text, re.M):
            macros[group] = (int(count), float(total))
        if {group: entry[0] for group, entry in macros.items()} != MACRO_COUNTS:
            raise MeasureError(f"{corner} {window}: SRAM macro groups {macros} are not the tile's 19 macros")
        figures[window] = {"cells": cells, "rows": rows, "groups": groups, "annotated": int(annotated.group(1)),
                           "macros": macros,
                           "annotated_pct": share}
    return figures


def write_breakdown(path, figures, windows, stage):
    idle = figures["SS"]["idle"]
    busy = figures["SS"]["busy"]
    total = idle["cells"]
    lines = [f"Standard-cell power on {stage}, workload run, SS (0.63 V, 100 C) unless a column says TT",
             f"idle window {windows['idle'][0]:.0f} to {windows['idle'][1]:.0f} ns, "
             f"busy window {windows['busy'][0]:.0f} to {windows['busy'][1]:.0f} ns", ""]
    for corner in ("SS", "TT"):
        lines.append(f"{corner}: idle {1e3 * figures[corner]['idle']['cells']:.3f} mW, "
                     f"busy {1e3 * figures[corner]['busy']['cells']:.3f} mW, "
                     f"ratio {100 * figures[corner]['idle']['cells'] / figures[corner]['busy']['cells']:.2f} %, "
                     f"SRAM macros (in neither) idle {1e3 * figures[corner]['idle']['rows']['Macro']:.3f} mW")
    for table, title in (("unit", "Idle power by unit (instance-name prefix)"),
                         ("clock", "Idle power by clock branch"),
                         ("threshold", "Idle power by threshold class and cell kind")):
        lines += ["", title, f"{'group':34} {'cells':>6} {'internal':>10} {'switching':>10} {'leakage':>10} "
                  f"{'total uW':>10} {'share':>6} {'busy uW':>10} {'TT idle':>10}"]
        rows = [(group, values) for (kind, group), values in idle["groups"].items() if kind == table]
        rows.sort(key=lambda row: -sum(row[1][1:]))
        for group, (count, internal, switching, leakage) in rows:
            busy_total = sum(busy["groups"].get((table, group), (0, 0, 0, 0))[1:])
            tt_total = sum(figures["TT"]["idle"]["groups"].get((table, group), (0, 0, 0, 0))[1:])
            group_total = internal + switching + leakage
            lines.append(f"{group:34} {count:>6} {1e6 * internal:>10.2f} {1e6 * switching:>10.2f} "
                         f"{1e6 * leakage:>10.2f} {1e6 * group_total:>10.2f} {100 * group_total / total:>5.1f}% "
                         f"{1e6 * busy_total:>10.2f} {1e6 * tt_total:>10.2f}")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


SPLIT_KINDS = [("registers", "registers"), ("clock tree", "clock tree and gates"), ("logic", "combinational")]


def power_split(figures):
    # Split each root branch and each unit into the internal plus switching
    # power of its registers, its clock tree with the gates, and its other
    # cells, with the leakage of all of them beside. The branches must add
    # up to the cell total of the window.
    split = {}
    for corner in ("SS", "TT"):
        for window in ("busy", "idle"):
            groups = figures[corner][window]["groups"]
            for table in ("branch", "unit"):
                rows = {}
                for (kind, group), (count, internal, switching, leakage) in groups.items():
                    if kind != f"split_{table}":
                        continue
                    name, _, cell_kind = group.rpartition("|")
                    if not name or cell_kind not in dict(SPLIT_KINDS):
                        raise MeasureError(f"unreadable split group {group}")
                    row = rows.setdefault(name, {"cells": 0, "leakage": 0.0, **{key: 0.0 for key, _ in SPLIT_KINDS}})
                    row["cells"] += count
                    row[cell_kind] += internal + switching
                    row["leakage"] += leakage
                if not rows:
                    raise MeasureError(f"no {corner} {window} power split by {table}")
                summed = sum(row["leakage"] + sum(row[key] for key, _ in SPLIT_KINDS) for row in rows.values())
                cells = figures[corner][window]["cells"]
                if abs(summed - cells) > 0.005 * cells:
                    raise MeasureError(f"{corner} {window}: the split by {table} adds up to {summed:.6g} W, "
                                       f"the report to {cells:.6g} W")
                split[(corner, window, table)] = rows
    return split


def split_lines(split):
    lines = []
    for (corner, window, table), rows in split.items():
        for name, row in sorted(rows.items()):
            values = [1e6 * row[key] for key, _ in SPLIT_KINDS] + [1e6 * row["leakage"]]
            lines.append(f"SPLIT {corner} {window} {table} {row['cells']} "
                         + " ".join(f"{value:.3f}" for value in values) + f" {sum(values):.3f} {name}")
    return lines


def write_split(path, split, windows, stage):
    lines = [f"Standard-cell power by root branch and by unit on {stage}, workload run, in uW",
             f"idle window {windows['idle'][0]:.0f} to {windows['idle'][1]:.0f} ns, "
             f"busy window {windows['busy'][0]:.0f} to {windows['busy'][1]:.0f} ns",
             "The first three power columns are internal plus switching power, and the leakage of all",
             "the group's cells stands in its own column. Clock gates below a root gate count in the",
             "clock tree of that root gate's branch. Cells outside the clock tree are data logic."]
    header = (f"{'group':28} {'cells':>6} " + " ".join(f"{label:>20}" for _, label in SPLIT_KINDS)
              + f" {'leakage':>10} {'total':>10}")
    for table, title in (("branch", "root branch"), ("unit", "unit (instance-name prefix)")):
        for corner in ("SS", "TT"):
            for window in ("busy", "idle"):
                rows = split[(corner, window, table)]
                lines += ["", f"{corner} {window} window by {title}", header]
                totals = {"cells": 0, "leakage": 0.0, **{key: 0.0 for key, _ in SPLIT_KINDS}}
                for name, row in sorted(rows.items(), key=lambda item: -(item[1]["leakage"] + sum(
                        item[1][key] for key, _ in SPLIT_KINDS))):
                    values = [row[key] for key, _ in SPLIT_KINDS] + [row["leakage"]]
                    lines.append(f"{name:28} {row['cells']:>6} " + " ".join(f"{1e6 * v:>20.2f}" for v in values[:3])
                                 + f" {1e6 * values[3]:>10.2f} {1e6 * sum(values):>10.2f}")
                    for key in totals:
                        totals[key] += row[key]
                values = [totals[key] for key, _ in SPLIT_KINDS] + [totals["leakage"]]
                lines.append(f"{'all cells':28} {totals['cells']:>6} " + " ".join(f"{1e6 * v:>20.2f}" for v in values[:3])
                             + f" {1e6 * values[3]:>10.2f} {1e6 * sum(values):>10.2f}")
    lines += ["", "Machine-readable lines: corner, window, table, cells, registers, clock tree and gates,",
              "combinational, leakage and total in uW, then the group", *split_lines(split)]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


# limits and the verdict

def load_limits(path):
    limits = dict(LIMITS)
    if path:
        with open(path, "rb") as handle:
            overrides = tomllib.load(handle)
        for name, value in overrides.items():
            if name in OPTIONAL_LIMITS:
                limits[name] = (OPTIONAL_LIMITS[name], float(value))
            elif name in limits:
                limits[name] = (limits[name][0], float(value))
            else:
                raise MeasureError(f"unknown limit {name} in {path}")
    return limits


def judge(kind, limit, value):
    if value is None:
        return False
    if kind == "max":
        return value <= limit
    if kind == "below":
        return value < limit
    return abs(value - limit) <= NEAR_TOLERANCE


def limit_text(kind, limit):
    if kind == "max":
        return f"<={limit:g}"
    if kind == "below":
        return f"<{limit:g}"
    return f"{limit - NEAR_TOLERANCE:g}..{limit + NEAR_TOLERANCE:g}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--flow", default="build/flow", help="folder of the layout stages")
    parser.add_argument("--floorplan", help="floorplan DEF (default: the flow's 1_floorplan.def)")
    parser.add_argument("--layout", help="layout DEF (default: the newest stage in the flow folder)")
    parser.add_argument("--spef", default="", help="parasitics of the layout")
    parser.add_argument("--limits", help="TOML file of tighter or test limits")
    parser.add_argument("--out", default="build/measure", help="work folder")
    parser.add_argument("--period-ns", type=float, default=1.111, help="core clock period of the bench runs")
    parser.add_argument("--sdc", default="constraints/func.sdc", help="functional constraints of the timing sessions")
    parser.add_argument("--only",
                        help="comma list of layout (utilisation, SLVT, hold buffers), clock, power, spares and "
                             "tree (clock arrivals of gated and ungated registers and port slacks, also on an "
                             "unrouted stage); default layout, clock and power, and spares with --spare-mix")
    parser.add_argument("--spare-mix", help="plan of a spare group's mix (TSV), which turns the spare part on")
    parser.add_argument("--gds", help="GDS of the layout for the spare part (default: the flow's final.gds)")
    parser.add_argument("--handoff-netlist", default="build/handoff/ufd_tile.v",
                        help="hand-off netlist for the spare part")
    parser.add_argument("--scan-chains", help="scan chain list (default: the flow's scan_chains.txt)")
    args = parser.parse_args()
    full = {"layout", "clock", "power"} | ({"spares"} if args.spare_mix else set())
    only = set(args.only.split(",")) if args.only else full
    if not only or only - {"layout", "clock", "power", "spares", "tree"}:
        raise MeasureError(f"--only takes layout, clock, power, spares and tree, not {args.only}")
    if "spares" in only and not args.spare_mix:
        raise MeasureError("the spare part needs --spare-mix")
    os.chdir(ROOT)
    os.makedirs(args.out, exist_ok=True)
    os.environ["MEASURE_SDC"] = args.sdc
    progress(f"bench period {args.period_ns:g} ns, constraints {args.sdc}")

    limits = load_limits(args.limits)
    floorplan = args.floorplan or os.path.join(args.flow, "1_floorplan.def")
    layout = args.layout
    if not layout:
        layout = next((os.path.join(args.flow, s) for s in STAGES if os.path.isfile(os.path.join(args.flow, s))), None)
    progress(f"floorplan {floorplan}, layout {layout}")

    # Copy the inputs first, because the flow may write a stage again while
    # the sessions below read it.
    stage = os.path.basename(layout) if layout else "none"
    floorplan_stage = os.path.basename(floorplan)
    for name, path in (("floorplan", floorplan), ("layout", layout)):
        copy = os.path.join(args.out, f"{name}.def")
        if os.path.exists(copy):
            os.remove(copy)
        if path and os.path.isfile(path):
            shutil.copyfile(path, copy)
            progress(f"{name} {path} ({time.ctime(os.path.getmtime(path))}) copied to {copy}")
    floorplan = os.path.join(args.out, "floorplan.def")
    layout = os.path.join(args.out, "layout.def")

    rows = []          # (target, value, limit text, verdict, note)
    info = []          # (item, value, note)

    def measure(name, value, note=""):
        kind, limit = limits[name]
        verdict = "PASS" if judge(kind, limit, value) else "FAIL"
        rows.append((name, value, limit_text(kind, limit), verdict, note))

    def attempt(name, compute, note=""):
        try:
            measure(name, compute(), note)
        except MeasureError as error:
            progress(f"{name} cannot be measured: {error}")
            measure(name, None, str(error))

    # utilisation at the floorplan
    if "layout" not in only:
        pass
    elif os.path.isfile(floorplan):
        floorplan_results, _ = openroad(["layout"], floorplan, os.path.join(args.out, "floorplan.log"))
    else:
        progress(f"no floorplan DEF {floorplan}")
        floorplan_results = {}
    if "layout" in only:
        attempt("utilisation_floorplan_pct", lambda: number(floorplan_results, "utilisation_pct"),
                f"cells and macros over the core, {floorplan_stage}")

    # layout figures, clock tree and the netlist for the simulation
    netlist = os.path.join(args.out, "layout.v")
    spare_data = os.path.join(args.out, "spare_data.txt")
    layout_results = {}
    if only & {"layout", "clock", "power", "spares"}:
        if os.path.isfile(layout):
            for path in (netlist, spare_data):
                if os.path.exists(path):
                    os.remove(path)
            parts = ["layout"] + (["clock"] if "clock" in only else []) + (["netlist", "parasitics"] if "power" in only else [])
            parts += ["spares"] if "spares" in only else []
            layout_results, _ = openroad(
                parts, layout, os.path.join(args.out, "layout.log"),
                {"MEASURE_SPEF": args.spef, "MEASURE_NETLIST": netlist, "MEASURE_SPARE_DATA": spare_data})
        else:
            progress("no layout DEF")

    if "layout" in only:
        try:
            info.append(("utilisation_final_pct", number(layout_results, "utilisation_pct"),
                         f"cells and macros over the core, {stage}"))
        except MeasureError:
            pass
        attempt("slvt_pct", lambda: number(layout_results, "slvt_pct"),
                f"{layout_results.get('slvt_count', '?')} of {layout_results.get('cell_count', '?')} cells, {stage}")
        attempt("hold_buffer_area_pct", lambda: number(layout_results, "hold_buffer_area_pct"),
                f"{layout_results.get('hold_buffer_count', '?')} hold buffers, {stage}")

    # clock tree at the slow corner
    parasitics = layout_results.get("parasitics", "none")

    def clock_figure(key):
        unclocked = layout_results.get("unclocked_sinks", "?")
        unknown = layout_results.get("unknown_branch_sinks", "?")
        if layout_results.get("session_failed") or unclocked != "0" or unknown != "0":
            raise MeasureError(f"clock analysis incomplete, {unclocked} sinks without a clock arrival, "
                               f"{unknown} on no known branch")
        return number(layout_results, key)

    def clock_row(name, key, limit_name, note):
        try:
            value = clock_figure(f"{key}_insertion_ps")
            note += f", spread {number(layout_results, f'{key}_spread_ps'):.1f} ps"
        except MeasureError as error:
            value = None
            note = str(error)
        kind, limit = limits[limit_name]
        rows.append((name, value, limit_text(kind, limit), "PASS" if judge(kind, limit, value) else "FAIL", note))

    if "clock" in only:
        attempt("skew_core_clk_ps", lambda: clock_figure("clock_core_clk_spread_ps"),
                f"{layout_results.get('clock_core_clk_sinks', '?')} sinks, {parasitics} parasitics")
        attempt("insertion_core_clk_ps", lambda: clock_figure("clock_core_clk_insertion_ps"),
                f"{parasitics} parasitics")
        attempt("insertion_axi_clk_ps", lambda: clock_figure("clock_axi_clk_insertion_ps"),
                f"{layout_results.get('clock_axi_clk_sinks', '?')} sinks")
        for group in MACRO_GROUPS:
            key = f"macro_{group}"
            clock_row(f"insertion_{group}_ps", key, "insertion_core_clk_ps",
                      f"{layout_results.get(key + '_sinks', '?')} SRAM clock pins on the "
                      f"{layout_results.get(key + '_branch', '?')} branch")
        for branch, clock in BRANCHES:
            key = f"branch_{branch}"
            label = "divider" if branch == "axi" else branch
            clock_row(f"insertion_branch_{label}_ps", key, f"insertion_{clock}_ps",
                      f"{layout_results.get(key + '_sinks', '?')} sinks")

    # spare cells against the plan of the mix
    if "spares" in only:
        try:
            if not os.path.isfile(spare_data):
                raise spare_report.SpareError("the layout session listed no cells")
            spare_rows, spare_info = spare_report.spare_report(
                spare_data, args.spare_mix, args.gds or os.path.join(args.flow, "final.gds"), args.handoff_netlist,
                args.scan_chains or os.path.join(args.flow, "scan_chains.txt"), args.out, stage, progress)
            rows.extend(spare_rows)
            info.extend(spare_info)
        except (spare_report.SpareError, OSError) as error:
            progress(f"the spare part cannot be measured: {error}")
            rows.append(("spare_part", None, "-", "FAIL", str(error)))

    # clock arrivals by branch, gated and ungated, and the port slacks
    if "tree" in only:
        tree_log = os.path.join(args.out, "tree.log")
        tree_results, tree_text = openroad(["tree"], layout, tree_log,
                                           {"MEASURE_SPEF": args.spef or layout_results.get("spef_file", "")})
        block = re.search(r"^TREE BEGIN$(.*?)^TREE END$", tree_text, re.M | re.S)
        if tree_results.get("session_failed") or not block or "tree_core_register_mean_ps" not in tree_results:
            rows.append(("tree_part", None, "-", "FAIL", f"the tree session failed, see {tree_log}"))
        else:
            tree_file = os.path.join(args.out, "tree.txt")
            with open(tree_file, "w") as handle:
                handle.write(f"Clock tree and port slacks of {stage} at SS, "
                             f"{tree_results.get('parasitics', '?')} parasitics\n")
                handle.writelines(line + "\n" for line in block.group(1).strip("\n").splitlines()
                                  if not line.startswith("RESULT "))
            progress(f"arrivals by branch and the worst paths in {tree_file}")
            info.append(("tree_core_register_mean_ps", float(tree_results["tree_core_register_mean_ps"]),
                         f"{tree_results['tree_core_registers']} registers off the register-port branches, "
                         f"{tree_results.get('parasitics', '?')} parasitics"))
            for key in sorted(tree_results):
                match = re.fullmatch(r"tree_(\w+)_(gated|ungated|sram)_mean_ps", key)
                if match:
                    label = f"tree_{match.group(1)}_{match.group(2)}"
                    info.append((f"{label}_mean_ps", float(tree_results[key]),
                                 f"{tree_results[label + '_sinks']} sinks, earliest {tree_results[label + '_earliest_ps']}"
                                 f", latest {tree_results[label + '_latest_ps']} ps"))
            for key in sorted(tree_results):
                if key.startswith("slack_"):
                    value = tree_results[key]
                    info.append((key, None if value == "none" else float(value),
                                 "no path" if value == "none" else "worst setup slack"))

    # idle over full-load power, standard cells only, at SS with TT beside
    split_output = []

    def idle_ratio():
        if not os.path.isfile(layout):
            raise MeasureError("no layout DEF")
        if not os.path.isfile(netlist):
            raise MeasureError("no netlist written from the layout")
        spef = args.spef or layout_results.get("spef_file", "")
        if not spef or not os.path.isfile(spef):
            raise MeasureError("no parasitics for the power sessions")
        sim_dir = os.path.join(args.out, "sim")
        os.makedirs(sim_dir, exist_ok=True)
        drop_spare_flops(netlist)
        binary = build_simulation(netlist, sim_dir)
        vcds, windows, _ = simulate(binary, sim_dir, args.period_ns)

        def session(corner):
            log = os.path.join(args.out, f"power_{corner.lower()}.log")
            results, text = openroad(["power"], layout, log,
                                     {"MEASURE_SPEF": spef, "MEASURE_SCOPE": SCOPE, "MEASURE_CORNER": corner,
                                      "MEASURE_VCD_BUSY": vcds["busy"], "MEASURE_VCD_IDLE": vcds["idle"]},
                                     threads=2)
            if results.get("session_failed"):
                raise MeasureError(f"the {corner} power session failed")
            return corner, power_figures(text, corner)

        start = time.time()
        with concurrent.futures.ThreadPoolExecutor(max_workers=2) as pool:
            figures = dict(pool.map(session, ("SS", "TT")))
        progress(f"power at SS and TT took {time.time() - start:.0f} s")
        for corner in ("SS", "TT"):
            for window in ("busy", "idle"):
                start_ns, end_ns = windows[window]
                info.append((f"power_{window}_{corner.lower()}_mw", 1e3 * figures[corner][window]["cells"],
                             f"standard cells, {start_ns:.0f} to {end_ns:.0f} ns, "
                             f"{figures[corner][window]['annotated']} pins annotated "
                             f"({figures[corner][window]['annotated_pct']:.1f}%)"))
        for corner in ("SS", "TT"):
            for window in ("busy", "idle"):
                for group, (count, total) in sorted(figures[corner][window]["macros"].items()):
                    info.append((f"sram_{group}_{window}_{corner.lower()}_mw", 1e3 * total,
                                 f"{count} macros, Liberty power with the window's activity"))
        info.append(("idle_power_ratio_tt_pct",
                     100.0 * figures["TT"]["idle"]["cells"] / figures["TT"]["busy"]["cells"], "at TT, no limit"))
        for corner in ("SS", "TT"):
            for threshold in ("LVT", "RVT", "SLVT"):
                leakage = sum(values[3] for (table, group), values in figures[corner]["idle"]["groups"].items()
                              if table == "threshold" and group.startswith(threshold + " "))
                info.append((f"leakage_{threshold.lower()}_{corner.lower()}_uw", 1e6 * leakage,
                             "standard cells, idle window state"))
        breakdown = os.path.join(args.out, "idle_power.txt")
        write_breakdown(breakdown, figures, windows, stage)
        progress(f"idle power by unit, clock branch and threshold class in {breakdown}")
        split = power_split(figures)
        split_file = os.path.join(args.out, "power_split.txt")
        write_split(split_file, split, windows, stage)
        split_output.extend(split_lines(split))
        progress(f"busy and idle power by root branch, unit and kind of cell in {split_file}")
        return 100.0 * figures["SS"]["idle"]["cells"] / figures["SS"]["busy"]["cells"]

    if "power" in only:
        try:
            measure("idle_power_ratio_pct", idle_ratio(), f"workload on {stage}, SS")
        except MeasureError as error:
            progress(f"idle_power_ratio_pct cannot be measured: {error}")
            measure("idle_power_ratio_pct", None, str(error))

        # power limits of the limits file, from the figures above
        for name in OPTIONAL_LIMITS:
            if name not in limits:
                continue
            value = next((entry[1] for entry in info if entry[0] == name), None)
            measure(name, value, f"standard cells, workload on {stage}" if value is not None
                    else "no power figure was measured")

    # table, then the machine-readable lines
    print()
    print(f"{'target':34} {'value':>10} {'limit':>10} {'verdict':8} note")
    for name, value, limit, verdict, note in rows:
        shown = "-" if value is None else f"{value:.2f}"
        print(f"{name:34} {shown:>10} {limit:>10} {verdict:8} {note}")
    for name, value, note in info:
        shown = "-" if value is None else f"{value:.2f}"
        print(f"{name:34} {shown:>10} {'':>10} {'info':8} {note}")
    print()
    for name, value, limit, verdict, _ in rows:
        print(f"MEASURE {name} {'-' if value is None else f'{value:.3f}'} {limit} {verdict}")
    for line in split_output:
        print(line)
    failed = [row[0] for row in rows if row[3] != "PASS"]
    if only != full:
        progress(f"partial run, only {', '.join(sorted(only))}")
    print(f"measure_targets: {len(rows) - len(failed)} passed, {len(failed)} failed", flush=True)
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except MeasureError as error:
        print(f"measure_targets: FAIL: {error}", flush=True)
        sys.exit(1)
