#!/usr/bin/env python3
"""Scan shift check of the stitched netlist"""

import argparse
import json
import os
import random
import re
import subprocess
import sys
from pathlib import Path

CHAIN_COUNT = 16
MARGIN = 32
ROOT = Path(__file__).resolve().parent.parent
MACRO_MODELS = ["tb/fakeram_256x64.sv", "tb/fakeram7_256x32.sv"]
BENCH = "tests/scan_shift_tb.sv"
THRESHOLDS = ["L", "SL"]

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\)\s*;", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]*)\s*\)")
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN", "rd_out"}


def clean(name):
    """Name without escapes, as both the chain file and the netlist give it."""
    return name.replace("\\", "").strip()


def flow_home():
    home = os.environ.get("FLOW_HOME")
    if not home:
        sys.exit("scan_shift: FLOW_HOME is not set")
    return Path(home)


def read_chains(path):
    """Chains as lists of instance names in shift order, and the file's faults."""
    entries = {}
    faults = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split()
        if not fields:
            continue
        if len(fields) != 3 or not fields[0].isdigit() or not fields[1].isdigit():
            faults.append(f"line {number}: cannot read '{line}'")
            continue
        entries.setdefault(int(fields[0]), []).append((int(fields[1]), clean(fields[2])))

    chains = {}
    seen = {}
    for chain, members in sorted(entries.items()):
        members.sort()
        positions = [position for position, _ in members]
        if positions != list(range(len(members))):
            faults.append(f"chain {chain}: positions are not 0 to {len(members) - 1} once each")
        chains[chain] = [name for _, name in members]
        for name in chains[chain]:
            if name in seen:
                faults.append(f"{name} is listed in chain {seen[name]} and chain {chain}")
            seen[name] = chain
    missing = sorted(set(range(CHAIN_COUNT)) - set(chains))
    if missing:
        faults.append(f"no entries for chains {missing}")
    return chains, faults


def def_to_verilog(def_path, out_dir):
    """Write the DEF's netlist as Verilog with OpenROAD."""
    platform = flow_home() / "platforms" / "asap7"
    netlist = out_dir / "netlist.v"
    script = out_dir / "def_to_verilog.tcl"
    lefs = [platform / "lef" / "asap7_tech_1x_201209.lef"]
    lefs += [platform / "lef" / f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ["L", "R", "SL"]]
    lefs += [platform / "lef" / "fakeram_256x64.lef", platform / "lef" / "fakeram7_256x32.lef"]
    lines = [f"read_lef {lef}" for lef in lefs]
    lines += [f"read_def {Path(def_path).resolve()}", f"write_verilog {netlist.resolve()}"]
    script.write_text("\n".join(lines) + "\n")
    print(f"scan_shift: writing the netlist of {def_path} to {netlist}")
    log = out_dir / "def_to_verilog.log"
    with open(log, "w") as handle:
        status = subprocess.run(["openroad", "-exit", "-no_init", "-threads", "4", str(script)],
                                stdout=handle, stderr=subprocess.STDOUT).returncode
    if status != 0 or not netlist.exists():
        sys.exit(f"scan_shift: DEF to Verilog failed, see {log}")
    return netlist


def write_cell_models(out_dir):
    """One file of the kit's cell models, with copies for the LVT and SLVT names.

    The kit ships behavioural models for the RVT cells only, and each file
    repeats the same primitives, so every primitive is kept once.
    """
    folder = flow_home() / "platforms" / "asap7" / "verilog" / "stdcell"
    primitives = {}
    modules = []
    for source in sorted(folder.glob("*.v")):
        if source.name == "dff.v":
            continue
        text = source.read_text()
        for match in re.finditer(r"^primitive\s+(\w+).*?^endprimitive", text, re.S | re.M):
            primitives.setdefault(match.group(1), match.group(0))
        for match in re.finditer(r"^module\s+(\w+).*?^endmodule", text, re.S | re.M):
            modules.append((match.group(1), match.group(0)))
    names = {name for name, _ in modules}

    parts = ["`timescale 1ns/10ps", "`celldefine"]
    parts += primitives.values()
    for name, body in modules:
        parts.append(body)
        if name.endswith("_ASAP7_75t_R"):
            for vt in THRESHOLDS:
                twin = name[: -len("R")] + vt
                if twin not in names:
                    parts.append(body.replace(name, twin, 1))
    parts.append("`endcelldefine")
    models = out_dir / "cells.v"
    models.write_text("\n\n".join(parts) + "\n")
    return models


def read_netlist(path):
    """Drivers of every net: net -> (cell, instance, pins)."""
    text = Path(path).read_text()
    drivers = {}
    cells = 0
    for match in INSTANCE.finditer(text):
        cell, instance, body = match.group(1), clean(match.group(2)), match.group(3)
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {pin: clean(net) for pin, net in PIN.findall(body)}
        cells += 1
        for pin, net in pins.items():
            if pin in OUTPUT_PINS and net:
                drivers[net] = (cell, instance, pins)
    return drivers, cells


def trace_chain(drivers, chain):
    """Flops from scan_in to scan_out and the inversions on the way."""
    net = f"scan_out[{chain}]"
    flops = []
    inversions = 0
    others = 0
    while net != f"scan_in[{chain}]":
        if net not in drivers:
            return flops[::-1], inversions, others, f"net {net} has no driver"
        cell, instance, pins = drivers[net]
        if cell.startswith(("BUF", "HB")):
            net = pins.get("A", "")
            others += 1
        elif cell.startswith("INV"):
            net = pins.get("A", "")
            inversions += 1
            others += 1
        elif cell.startswith("SDFH"):
            flops.append(instance)
            inversions += 1
            net = pins.get("SI", "")
        else:
            return flops[::-1], inversions, others, f"net {net} is driven by {cell} {instance}"
        if len(flops) > len(drivers):
            return flops[::-1], inversions, others, "loop"
    return flops[::-1], inversions, others, ""


def prepare(args):
    out_dir = Path(args.out)
    out_dir.mkdir(parents=True, exist_ok=True)
    for stale in ["observed.txt", "plan.json"]:
        (out_dir / stale).unlink(missing_ok=True)

    # Read the chain file
    if not Path(args.chains).exists():
        sys.exit(f"scan_shift: no chain file at {args.chains}")
    chains, faults = read_chains(args.chains)
    print(f"scan_shift: {sum(len(names) for names in chains.values())} flops in {len(chains)} chains in {args.chains}")
    for fault in faults:
        print(f"scan_shift: chain file: {fault}")

    # Read the netlist and trace each chain
    design = Path(args.design)
    if not design.exists():
        sys.exit(f"scan_shift: no stitched design at {design}")
    netlist = def_to_verilog(design, out_dir) if design.suffix == ".def" else design
    drivers, cells = read_netlist(netlist)
    print(f"scan_shift: {cells} cells in {netlist}")
    traces = {}
    for chain in range(CHAIN_COUNT):
        flops, inversions, others, problem = trace_chain(drivers, chain)
        traces[chain] = {"flops": flops, "inversions": inversions, "problem": problem}
        note = f", {problem}" if problem else ""
        print(f"scan_shift: chain {chain:2d} traced: {len(flops)} flops, {others} buffers and inverters, "
              f"{'inverting' if inversions % 2 else 'not inverting'}{note}")

    # Draw the pattern
    longest = max([len(names) for names in chains.values()] + [len(trace["flops"]) for trace in traces.values()])
    cycles = 2 * longest + 2 * MARGIN
    generator = random.Random(args.seed)
    pattern = [generator.getrandbits(CHAIN_COUNT) for _ in range(cycles)]
    (out_dir / "pattern.hex").write_text("".join(f"{word:04x}\n" for word in pattern))

    # Write the models, file list and plusargs
    models = write_cell_models(out_dir)
    files = [models.resolve()] + [ROOT / name for name in MACRO_MODELS] + [Path(netlist).resolve(), ROOT / BENCH]
    (out_dir / "files.f").write_text("".join(f"{name}\n" for name in files))
    observed = out_dir / "observed.txt"
    (out_dir / "plusargs").write_text(
        f"+pattern={(out_dir / 'pattern.hex').resolve()} +observed={observed.resolve()} +cycles={cycles}\n")
    plan = {"chains_file": str(args.chains), "design": str(design), "netlist": str(netlist),
            "cycles": cycles, "pattern": pattern, "file_faults": faults,
            "chains": {str(chain): names for chain, names in chains.items()},
            "traces": {str(chain): trace for chain, trace in traces.items()}}
    (out_dir / "plan.json").write_text(json.dumps(plan))
    print(f"scan_shift: longest chain {longest} flops, {cycles} shift cycles, files in {out_dir}")


def best_fit(outputs, pattern, chain, cycles):
    """Smallest delay and inversion under which scan_out repeats scan_in to the end."""
    for delay in range(cycles - MARGIN + 1):
        for inversion in (0, 1):
            if all(outputs[cycle] == str(((pattern[cycle - delay] >> chain) & 1) ^ inversion)
                   for cycle in range(delay, cycles)):
                return delay, inversion
    return None, None


def check(args):
    out_dir = Path(args.out)
    plan = json.loads((out_dir / "plan.json").read_text())
    cycles = plan["cycles"]
    pattern = plan["pattern"]

    # Make sure the run finished
    log = Path(args.log).read_text() if Path(args.log).exists() else ""
    observed_path = out_dir / "observed.txt"
    lines = observed_path.read_text().split() if observed_path.exists() else []
    if "scan_shift: done" not in log or len(lines) != cycles:
        print(f"scan_shift: the simulation did not finish ({len(lines)} of {cycles} cycles recorded), see {args.log}")
        print("SCAN SHIFT FAIL")
        return 1

    for fault in plan["file_faults"]:
        print(f"scan_shift: chain file: {fault}")
    failures = 0

    print(f"{'chain':>5} {'file':>5} {'traced':>6} {'shifted':>7} {'inverts':>7} {'expected':>8}  result")
    for chain in range(CHAIN_COUNT):
        names = plan["chains"].get(str(chain), [])
        trace = plan["traces"][str(chain)]
        length = len(names)
        expected_inversion = trace["inversions"] % 2
        # scan_out[0] is the last character of each recorded line
        outputs = [line[CHAIN_COUNT - 1 - chain] for line in lines]

        problems = []
        if trace["problem"]:
            problems.append(f"trace: {trace['problem']}")
        if trace["flops"] != names:
            if len(trace["flops"]) != length:
                problems.append(f"netlist has {len(trace['flops'])} flops, file {length}")
            else:
                position = next(index for index, (a, b) in enumerate(zip(trace["flops"], names)) if a != b)
                problems.append(f"order differs from position {position} ({names[position]} in the file, "
                                f"{trace['flops'][position]} in the netlist)")
        unknown = sum(1 for value in outputs[length:] if value not in "01")
        mismatches = sum(1 for cycle in range(length, cycles)
                         if outputs[cycle] != str(((pattern[cycle - length] >> chain) & 1) ^ expected_inversion))
        if unknown:
            problems.append(f"{unknown} unknown outputs after {length} cycles")
        if mismatches:
            problems.append(f"{mismatches} of {cycles - length} bits differ at the file's length")
        delay, inversion = best_fit(outputs, pattern, chain, cycles)
        if delay is None:
            shifted, inverts = "none", "-"
            problems.append("scan_out never repeats scan_in")
        else:
            shifted, inverts = str(delay), "yes" if inversion else "no"
            if delay != length:
                problems.append(f"shifts through {delay} flops")
        result = "PASS" if not problems else "FAIL: " + "; ".join(problems)
        failures += bool(problems)
        print(f"{chain:5d} {length:5d} {len(trace['flops']):6d} {shifted:>7} {inverts:>7} "
              f"{'yes' if expected_inversion else 'no':>8}  {result}")

    print(f"scan_shift: {cycles} cycles, {CHAIN_COUNT - failures} of {CHAIN_COUNT} chains pass, "
          f"{len(plan['file_faults'])} chain file faults")
    passed = failures == 0 and not plan["file_faults"]
    print("SCAN SHIFT PASS" if passed else "SCAN SHIFT FAIL")
    return 0 if passed else 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    steps = parser.add_subparsers(dest="step", required=True)
    step = steps.add_parser("prepare", help="trace the chains and write the testbench's inputs")
    step.add_argument("--chains", required=True)
    step.add_argument("--design", required=True, help="stitched netlist (.v) or DEF")
    step.add_argument("--out", required=True)
    step.add_argument("--seed", type=int, default=1)
    step = steps.add_parser("check", help="compare the recorded scan outputs with the pattern")
    step.add_argument("--out", required=True)
    step.add_argument("--log", required=True)
    args = parser.parse_args()
    if args.step == "prepare":
        prepare(args)
        return 0
    return check(args)


if __name__ == "__main__":
    sys.exit(main())
