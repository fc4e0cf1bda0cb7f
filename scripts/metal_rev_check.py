#!/usr/bin/env python3
"""Metal revision check of a layout's netlist"""

import argparse
import os
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

import scan_shift

BITS = 4
PREFIX = "axi_regs.metal_rev"
BENCH = "tests/metal_rev_tb.sv"
TOP = "metal_rev_tb"
SIM_TIMEOUT = 600
STEPS = [("original", "original", []),
         ("all bits moved", "all_bits", list(range(BITS))),
         ("bit 0 moved", "bit0", [0])]

# A connection holds escaped names, each ended by white space, and plain text
# without parentheses, so concatenations on macro pins are read whole.
CONNECTION = re.compile(r"\.(\w+)\s*\(((?:\\\S+\s|[^()\\])*)\)")
NET = re.compile(r"\d*'[bodhBODH][\w]+|\\\S+|[A-Za-z_][\w$]*(?:\s*\[\s*\d+\s*\])?")
PORT = re.compile(r"^\s*output\s+(?:\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?(\\\S+|\w+)\s*;", re.M)


def say(message):
    print(f"metal_rev_check: {message}", flush=True)


def net_name(text):
    return re.sub(r"\s+", "", scan_shift.clean(text))


class Netlist:
    """Instances with their pins, and every net's drivers and loads."""

    def __init__(self, path):
        self.path = Path(path)
        self.text = self.path.read_text()
        self.instances = {}
        self.drivers = {}
        self.loads = {}
        for match in scan_shift.INSTANCE.finditer(self.text):
            cell, name, body = match.group(1), scan_shift.clean(match.group(2)), match.group(3)
            if cell in ("module", "input", "output", "inout", "wire", "assign"):
                continue
            pins = {}
            for pin, connection in CONNECTION.findall(body):
                nets = [net_name(net) for net in NET.findall(connection) if not re.match(r"\d*'", net)]
                pins[pin] = nets
                table = self.drivers if pin in scan_shift.OUTPUT_PINS else self.loads
                for net in nets:
                    table.setdefault(net, []).append((name, pin))
            self.instances[name] = {"cell": cell, "pins": pins, "span": match.span(3)}

        # Count output ports as loads
        for match in PORT.finditer(self.text):
            port = scan_shift.clean(match.group(3))
            if match.group(1) is None:
                self.loads.setdefault(port, []).append(("port", port))
                continue
            high, low = sorted((int(match.group(1)), int(match.group(2))), reverse=True)
            for index in range(low, high + 1):
                self.loads.setdefault(f"{port}[{index}]", []).append(("port", port))

    def pin_net(self, instance, pin):
        nets = self.instances[instance]["pins"].get(pin, [])
        return nets[0] if len(nets) == 1 else None


def tie_cells(netlist):
    """Each bit's low and high cell, or the problems that stop a move."""
    ties = {}
    problems = []
    for bit in range(BITS):
        low, high = f"{PREFIX}.low{bit}", f"{PREFIX}.high{bit}"
        for name, kind in ((low, "TIELO"), (high, "TIEHI")):
            if name not in netlist.instances:
                problems.append(f"bit {bit}: no cell {name}")
            elif not netlist.instances[name]["cell"].startswith(kind):
                problems.append(f"bit {bit}: {name} is a {netlist.instances[name]['cell']}, not a {kind} cell")
        if any(problem.startswith(f"bit {bit}:") for problem in problems):
            continue
        net = netlist.pin_net(low, "L")
        spare = netlist.pin_net(high, "H")
        if net is None:
            problems.append(f"bit {bit}: {low} drives no net")
            continue
        if spare is not None and netlist.loads.get(spare):
            problems.append(f"bit {bit}: {high} already drives {len(netlist.loads[spare])} loads on {spare}")
            continue
        others = [name for name, _ in netlist.drivers.get(net, []) if name != low]
        if others:
            problems.append(f"bit {bit}: net {net} of {low} is also driven by {', '.join(others)}")
            continue
        ties[bit] = {"low": low, "high": high, "net": net}
    return ties, problems


def describe_loads(netlist, net):
    loads = netlist.loads.get(net, [])
    if not loads:
        return "no load"
    shown = ", ".join(f"{name}/{pin}" for name, pin in loads[:4])
    more = f" and {len(loads) - 4} more" if len(loads) > 4 else ""
    return f"{len(loads)} load{'s' if len(loads) > 1 else ''} ({shown}{more})"


def move_bits(netlist, ties, bits, path):
    """Write a copy in which each bit's net leaves its low cell for its high cell."""
    edits = []
    for bit in bits:
        tie = ties[bit]
        low_pins = netlist.text[slice(*netlist.instances[tie["low"]]["span"])]
        connection = CONNECTION.search(low_pins)
        while connection and connection.group(1) != "L":
            connection = CONNECTION.search(low_pins, connection.end())
        spelled = connection.group(2).strip()
        edits.append((netlist.instances[tie["low"]]["span"], ".L()"))
        edits.append((netlist.instances[tie["high"]]["span"], f".H({spelled} )"))
    text = netlist.text
    for (start, end), body in sorted(edits, reverse=True):
        text = text[:start] + body + text[end:]
    path.write_text(text)


def check_moves(netlist, ties, bits):
    """Problems of the moved copy: each net driven by its high cell alone and loaded."""
    problems = []
    for bit in bits:
        tie = ties[bit]
        net = tie["net"]
        if netlist.pin_net(tie["high"], "H") != net:
            problems.append(f"bit {bit}: {tie['high']}/H is not on {net} after the move")
        if netlist.instances[tie["low"]]["pins"].get("L"):
            problems.append(f"bit {bit}: {tie['low']}/L is still connected after the move")
        drivers = [name for name, _ in netlist.drivers.get(net, [])]
        if drivers != [tie["high"]]:
            problems.append(f"bit {bit}: net {net} is driven by {', '.join(drivers) or 'nothing'} after the move")
        if not netlist.loads.get(net):
            problems.append(f"bit {bit}: net {net} has no load after the move, so the bit cannot reach s_axi_rdata[{bit}]")
        else:
            say(f"  bit {bit}: {net} driven by {tie['high']}/H, {describe_loads(netlist, net)}")
    return problems


def simulate(args, out_dir, models, netlist_path, tag, expected):
    """Read the ID register on one netlist; the problems found, if any."""
    root = scan_shift.ROOT
    files = [models.resolve()] + [root / name for name in scan_shift.MACRO_MODELS]
    files += [netlist_path.resolve(), root / BENCH]
    file_list = out_dir / f"files_{tag}.f"
    file_list.write_text("".join(f"{name}\n" for name in files))
    log = out_dir / f"sim_{tag}.log"
    command = shlex.split(args.simulate.format(files=file_list, top=TOP, plusargs=f"+expected={expected:08x}"))
    start = time.time()
    try:
        with open(log, "w") as handle:
            status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=root,
                                    timeout=SIM_TIMEOUT).returncode
    except FileNotFoundError:
        return [f"cannot run the simulator '{command[0]}'"]
    except subprocess.TimeoutExpired:
        return [f"the simulation did not end within {SIM_TIMEOUT} s, see {log}"]
    seconds = time.time() - start

    text = log.read_text(errors="replace")
    read = re.search(r"^metal_rev: read 80 data (\S+) response (\S+)", text, re.M)
    if read is None:
        tail = [line for line in text.splitlines() if line.strip()][-3:]
        reason = "the ID read got no response" if "got no response" in text else "the simulation gave no ID read"
        return [f"{reason} (exit {status}, see {log}): " + " | ".join(tail)]
    data, response = read.group(1), read.group(2)
    say(f"  ID reads {data} with response {response} in {seconds:.1f} s")
    problems = []
    if data.lower() != f"{expected:08x}" or response != "00":
        kind = {"00": "OKAY", "01": "EXOKAY", "10": "SLVERR", "11": "DECERR"}.get(response, response)
        problems.append(f"ID reads {data} with {kind}, expected {expected:08x} with OKAY")
    elif status != 0 or "metal_rev: done" not in text:
        problems.append(f"the simulation ended with exit {status}, see {log}")
    return problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="a layout's Verilog netlist, such as final.v")
    parser.add_argument("--id", required=True, type=lambda text: int(text, 0),
                        help="the ID that the release's RTL gives, metal revision 0, such as 0x55462400")
    parser.add_argument("--out", required=True, help="folder for the moved copies, models and logs")
    parser.add_argument("--simulate", required=True,
                        help="simulator command with {files}, {top} and {plusargs}, given by the make rule")
    args = parser.parse_args()
    if args.id & ((1 << BITS) - 1):
        parser.error(f"--id 0x{args.id:08x} has metal revision bits set; give the ID with every bit low")
    start = time.time()
    out_dir = Path(args.out)
    out_dir.mkdir(parents=True, exist_ok=True)
    failures = []

    def fail(step, problem):
        failures.append((step, problem))
        say(f"FAIL {step}: {problem}")

    # Write the cell models
    home = os.environ.get("FLOW_HOME")
    if not home or not (Path(home) / "platforms" / "asap7" / "verilog" / "stdcell").is_dir():
        say("FAIL: FLOW_HOME does not hold the ASAP7 cell models, so nothing can be simulated")
        return 1
    models = scan_shift.write_cell_models(out_dir)

    # Read the netlist and find the tie cells
    netlist_path = Path(args.netlist)
    if not netlist_path.is_file():
        say(f"FAIL: no netlist at {netlist_path}")
        return 1
    netlist = Netlist(netlist_path)
    say(f"{len(netlist.instances)} cells in {netlist_path}")
    ties, problems = tie_cells(netlist)
    for problem in problems:
        fail("tie cells", problem)
    for bit, tie in sorted(ties.items()):
        say(f"bit {bit}: {tie['low']} drives {tie['net']}, {describe_loads(netlist, tie['net'])}")

    # Read the ID from the netlist and from each moved copy
    for step, tag, bits in STEPS:
        expected = args.id | sum(1 << bit for bit in bits)
        say(f"{step}: expecting {expected:08x}")
        path = netlist_path
        if bits:
            missing = [bit for bit in bits if bit not in ties]
            if missing:
                fail(step, f"cannot move bit {', '.join(map(str, missing))}, whose tie cells are missing or unusable")
                continue
            path = out_dir / f"{tag}.v"
            move_bits(netlist, ties, bits, path)
            say(f"  wrote {path}")
            for problem in check_moves(Netlist(path), ties, bits):
                fail(step, problem)
        for problem in simulate(args, out_dir, models, path, tag, expected):
            fail(step, problem)

    # Give the verdict
    say(f"{len(STEPS)} steps in {time.time() - start:.0f} s, {len(failures)} problems")
    if failures:
        steps = list(dict.fromkeys(step for step, _ in failures))
        say(f"FAIL in {', '.join(steps)}")
        return 1
    say("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
