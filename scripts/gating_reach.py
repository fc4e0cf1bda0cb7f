#!/usr/bin/env python3
"""Reach of clock gating below the root clock gates."""

import argparse
import collections
import os
import re
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import measure_targets  # noqa: E402

ROOT = measure_targets.ROOT
TCL_HELPER = os.path.join("scripts", "gating_reach.tcl")
ROOT_GATES = ["ingest", "bp", "backend", "axi", "config"]
ROOT_GATE_NAME = re.compile(r"^clkrst\.([a-z]+)_gate\.gate_cell$")
REGISTER_CELL = re.compile(r"^(DFF|SDF)")
TREE_CELL = re.compile(r"^(BUF|INV|HB|CKINV)")
GROUP_SUFFIX = re.compile(r"\$_[A-Za-z0-9_]+$")
ENABLE_SUFFIX = re.compile(r"\$_S?DFFC?E_")
SMALLEST_GATED_SET = 4


class ReachError(Exception):
    pass


def progress(text):
    print(f"gating_reach: {text}", flush=True)


# netlists

INSTANCE = re.compile(r"^\s*([A-Za-z][\w]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)?\s*\)")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg", "supply0", "supply1"}


def plain(name):
    if name.startswith("\\"):
        return name[1:].strip()
    return name.strip()


class Netlist:
    def __init__(self, path):
        self.path = path
        self.cells = {}
        self.pins = {}
        self.loads = collections.defaultdict(list)
        self.driver = {}
        with open(path) as handle:
            text = handle.read()
        if re.search(r"^\s*assign\b", text, re.M):
            raise ReachError(f"{path} has assign statements, which this reader does not follow")
        for match in INSTANCE.finditer(text):
            cell, name = match.group(1), plain(match.group(2))
            if cell in KEYWORDS:
                continue
            pins = {pin: plain(net) for pin, net in CONNECTION.findall(match.group(3)) if net}
            self.cells[name] = cell
            self.pins[name] = pins
            for pin, net in pins.items():
                if self.is_output(cell, pin):
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        if not self.cells:
            raise ReachError(f"no cells read from {path}")

    @staticmethod
    def is_output(cell, pin):
        if cell.startswith("ICG"):
            return pin == "GCLK"
        if cell.startswith("fakeram"):
            return pin.startswith("rd_out")
        return pin in ("Y", "QN", "Q", "CON", "SN", "H", "L")

    def registers(self):
        return sorted(name for name, cell in self.cells.items() if REGISTER_CELL.match(cell))

    def gates(self):
        return sorted(name for name, cell in self.cells.items() if cell.startswith("ICG"))

    def branch_above(self, net, tree=None):
        # Walk up the tree from a clock net to a root gate or the clock port.
        for _ in range(200):
            if net == "core_clk":
                return "free"
            if net not in self.driver:
                raise ReachError(f"clock net {net} of {self.path} has no driver")
            name, _ = self.driver[net]
            cell = self.cells[name]
            if tree is not None:
                tree.add(name)
            root = ROOT_GATE_NAME.match(name)
            if root:
                if root.group(1) == "config" and tree is not None:
                    self.branch_above(self.pins[name]["CLK"], tree)
                return root.group(1)
            if cell.startswith("ICG"):
                net = self.pins[name]["CLK"]
            elif TREE_CELL.match(cell):
                net = self.pins[name]["A"]
            else:
                raise ReachError(f"clock net {net} is driven by {cell} {name}")
        raise ReachError(f"clock walk from {net} does not end")

    def sinks_below(self, net):
        # Registers reached from a gate output through buffers and inverters.
        found = []
        pending = [net]
        while pending:
            for name, pin in self.loads.get(pending.pop(), []):
                cell = self.cells[name]
                if TREE_CELL.match(cell):
                    pending.append(self.pins[name]["Y"])
                elif pin == "CLK" and REGISTER_CELL.match(cell):
                    found.append(name)
                elif pin == "CLK":
                    raise ReachError(f"gate output {net} reaches the clock pin of {cell} {name}")
        return found


def unit_of(name):
    match = re.match(r"^([A-Za-z_]+[A-Za-z])(\[[0-9]+\])?\.", name)
    return match.group(1) if match else "top"


def group_of(name):
    base = GROUP_SUFFIX.sub("", name)
    return re.sub(r"(\[[0-9]+\])+$", "", base)


# activity files

def vcd_header(path, scope):
    # Names of the single-bit variables of one scope, without those of the
    # cells below it; vectors are split into their bits.
    names = {}
    depth_path = []
    wanted = scope.split("/")
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "$scope":
                depth_path.append(words[2])
            elif words[0] == "$upscope":
                depth_path.pop()
            elif words[0] == "$var" and depth_path == wanted:
                width, code, name = int(words[2]), words[3], words[4]
                if width == 1 and (len(words) == 6 or not words[5].startswith("[")):
                    names[name] = (code, None)
                elif len(words) > 5 and words[5].startswith("[") and ":" not in words[5]:
                    names[f"{name}{words[5]}"] = (code, None)
                elif len(words) > 5 and words[5].startswith("["):
                    msb, lsb = (int(value) for value in words[5].strip("[]").split(":"))
                    step = 1 if lsb <= msb else -1
                    for position, bit in enumerate(range(msb, lsb - step, -step)):
                        names[f"{name}[{bit}]"] = (code, position)
            elif words[0] == "$enddefinitions":
                break
    if not names:
        raise ReachError(f"no variables of scope {scope} in {path}")
    return names


def vcd_codes(header, nets, path):
    codes = {}
    missing = []
    for net in nets:
        if net in header:
            code, position = header[net]
            if position is not None:
                raise ReachError(f"net {net} is a bit of a vector in {path}, which this reader does not track")
            codes[net] = code
        else:
            missing.append(net)
    if missing:
        raise ReachError(f"{len(missing)} nets missing from {path}, such as {', '.join(missing[:5])}")
    return codes


def vcd_edges(path, clock_code, tracked, on_edge, on_change=None):
    # Stream the value changes and call on_edge at every rising edge of the
    # clock with the values just before it. The simulation updates registers
    # at the edge's own time stamp, so the changes of a stamp are applied only
    # after the edge has been seen. The first stamp holds the initial values.
    values = {}
    stamp_changes = []
    first = True
    edges = 0
    stamps = 0

    def finish_stamp():
        nonlocal first, edges
        rising = False
        for code, value in stamp_changes:
            if code == clock_code and value == "1" and values.get(clock_code) == "0":
                rising = True
        if rising and not first:
            on_edge(values)
            edges += 1
        for code, value in stamp_changes:
            if on_change is not None and not first and values.get(code) != value:
                on_change(code, rising)
            values[code] = value
        first = False
        stamp_changes.clear()

    with open(path) as handle:
        for line in handle:
            if line.startswith("$enddefinitions"):
                break
        for line in handle:
            head = line[:1]
            if head == "#":
                if stamps:
                    finish_stamp()
                stamps += 1
            elif head in "01xz" and head:
                code = line[1:].rstrip("\n")
                if code in tracked:
                    stamp_changes.append((code, head))
        if stamps:
            finish_stamp()
    if edges == 0:
        raise ReachError(f"no rising clock edge in {path}")
    return edges


# OpenROAD session of the instance power

def instance_power(args, work):
    power_file = os.path.join(work, "instance_power.txt")
    log = os.path.join(work, "instance_power.log")
    if args.reuse_power and os.path.isfile(power_file):
        progress(f"reusing {power_file}")
    else:
        env = dict(os.environ, REACH_DEF=args.layout_def, REACH_SDC=args.sdc, REACH_SPEF=args.spef,
                   REACH_VCD=args.busy_vcd, REACH_SCOPE=measure_targets.SCOPE, REACH_POWER=power_file)
        if os.path.exists(power_file):
            os.remove(power_file)
        command = ["openroad", "-exit", "-no_init", "-threads", str(args.threads), TCL_HELPER]
        progress(f"instance power at SS in an OpenROAD session, log {log}")
        start = time.time()
        with open(log, "w") as handle:
            status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, env=env, cwd=ROOT).returncode
        progress(f"  finished with status {status} after {time.time() - start:.0f} s")
        with open(log, errors="replace") as handle:
            text = handle.read()
        if status != 0 or re.search(r"^Error", text, re.M) or not re.search(r"^reach: done$", text, re.M):
            raise ReachError(f"the instance power session failed, see {log}")
    cells = {}
    clock_pins = {}
    with open(power_file) as handle:
        for line in handle:
            words = line.split()
            if words[0] == "CELL" and len(words) == 6:
                cells[words[1]] = (words[2], float(words[3]), float(words[4]), float(words[5]))
            elif words[0] == "CLOCKPIN" and len(words) == 5:
                clock_pins[words[1]] = float(words[2])
            else:
                raise ReachError(f"unreadable line in {power_file}: {line.strip()}")
    if not cells or not clock_pins:
        raise ReachError(f"no instance power in {power_file}")
    return cells, clock_pins


# simulation of the trial netlist

def simulate_trial(args, work):
    if args.trial_vcd:
        return args.trial_vcd
    sim_dir = os.path.join(work, "sim")
    os.makedirs(sim_dir, exist_ok=True)
    vcd = os.path.join(sim_dir, "busy.vcd")
    if args.reuse_sim and os.path.isfile(vcd):
        progress(f"reusing {vcd}")
        return vcd
    try:
        binary = measure_targets.build_simulation(args.trial, sim_dir)
        vcds, windows, verdict = measure_targets.simulate(binary, sim_dir, args.period_ns)
    except measure_targets.MeasureError as error:
        raise ReachError(f"simulation of the trial netlist: {error}")
    progress(f"trial netlist: bench {verdict}, busy window {windows['busy'][0]:.0f} to {windows['busy'][1]:.0f} ns")
    return vcds["busy"]


def branch_enables(netlist):
    enables = {}
    for branch in ROOT_GATES:
        name = f"clkrst.{branch}_gate.gate_cell"
        if name not in netlist.cells:
            raise ReachError(f"no root gate {name} in {netlist.path}")
        enables[branch] = (netlist.pins[name]["ENA"], netlist.pins[name]["SE"])
    return enables


def tied_low(netlist, net):
    driver = netlist.driver.get(net)
    return driver is not None and netlist.cells[driver[0]].startswith("TIELO")


class BranchCounter:
    # Count, at each rising core clock edge, the root branches that are open.
    # The config gate sits below the axi gate and opens only with it.

    def __init__(self, netlist, header, path):
        enables = branch_enables(netlist)
        nets = sorted({net for pair in enables.values() for net in pair})
        self.codes = vcd_codes(header, nets + ["core_clk"], path)
        self.enables = {branch: (self.codes[ena], self.codes[se]) for branch, (ena, se) in enables.items()}
        self.open_edges = collections.Counter()
        self.unknown = collections.Counter()
        self.edges = 0

    def state(self, values):
        open_now = {"free": True}
        for branch, (ena, se) in self.enables.items():
            levels = (values.get(ena), values.get(se))
            if "1" in levels:
                open_now[branch] = True
            elif levels == ("0", "0"):
                open_now[branch] = False
            else:
                self.unknown[branch] += 1
                open_now[branch] = True
        open_now["config"] = open_now["config"] and open_now["axi"]
        self.edges += 1
        for branch, is_open in open_now.items():
            if is_open:
                self.open_edges[branch] += 1
        return open_now


def trial_gating(trial, vcd):
    progress(f"reading the trial activity {vcd}")
    header = vcd_header(vcd, measure_targets.SCOPE)
    branches = BranchCounter(trial, header, vcd)
    gates = [name for name in trial.gates() if not ROOT_GATE_NAME.match(name)]
    enable_codes = vcd_codes(header, sorted({trial.pins[name]["ENA"] for name in gates}), vcd)
    scan_codes = {}
    for name in gates:
        se = trial.pins[name]["SE"]
        if not tied_low(trial, se):
            scan_codes[name] = vcd_codes(header, [se], vcd)[se]
    gate_info = {}
    for name in gates:
        gate_info[name] = (trial.branch_above(trial.pins[name]["CLK"]), enable_codes[trial.pins[name]["ENA"]],
                           scan_codes.get(name))
    closed = collections.Counter()
    unknown = collections.Counter()

    def on_edge(values):
        open_now = branches.state(values)
        for name, (branch, ena, se) in gate_info.items():
            if not open_now[branch]:
                continue
            level = values.get(ena)
            scan = values.get(se, "0") if se else "0"
            if level == "0" and scan == "0":
                closed[name] += 1
            elif level not in ("0", "1"):
                unknown[name] += 1

    tracked = set(branches.codes.values()) | set(enable_codes.values()) | set(scan_codes.values())
    edges = vcd_edges(vcd, branches.codes["core_clk"], tracked, on_edge)
    progress(f"{edges} core clock edges in the trial's busy window")
    if sum(unknown.values()):
        progress(f"{sum(unknown.values())} gate samples with an unknown enable, counted as open")
    return gates, gate_info, closed, branches


def register_holding(layout, vcd):
    progress(f"reading release 2.1's busy activity {vcd}")
    header = vcd_header(vcd, measure_targets.SCOPE)
    branches = BranchCounter(layout, header, vcd)
    registers = layout.registers()
    outputs = {}
    for name in registers:
        pins = layout.pins[name]
        net = pins.get("QN") or pins.get("Q")
        if net is None:
            raise ReachError(f"register {name} has no output net")
        outputs[name] = net
    codes = vcd_codes(header, sorted(set(outputs.values())), vcd)
    changes = collections.Counter()
    off_edge = collections.Counter()

    register_codes = set(codes.values())

    def on_change(code, rising):
        if code not in register_codes:
            return
        if rising:
            changes[code] += 1
        else:
            off_edge[code] += 1

    tracked = set(codes.values()) | set(branches.codes.values())
    edges = vcd_edges(vcd, branches.codes["core_clk"], tracked, branches.state, on_change)
    progress(f"{edges} core clock edges in release 2.1's busy window")
    if sum(off_edge.values()):
        progress(f"{sum(off_edge.values())} register output changes away from a core clock edge, left out")
    register_changes = {name: changes[codes[net]] for name, net in outputs.items()}
    return register_changes, branches


# recirculating multiplexers

def recirculating_mux(layout, name):
    # The cell on a register's data pin that reads the register's own
    # output, directly or through one inverter, is its hold multiplexer.
    pins = layout.pins[name]
    output = pins.get("QN") or pins.get("Q")
    data = pins.get("D")
    if data is None or data not in layout.driver:
        return None
    driver, _ = layout.driver[data]
    inputs = [net for pin, net in layout.pins[driver].items() if not layout.is_output(layout.cells[driver], pin)]
    if output in inputs:
        return driver
    for net in inputs:
        source = layout.driver.get(net)
        if source and layout.cells[source[0]].startswith("INV") and layout.pins[source[0]].get("A") == output:
            return driver
    return None


# tables

def share_text(value):
    return f"{100 * value:5.1f}%"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--layout-netlist", default="build/measure-1ghz/layout.v")
    parser.add_argument("--layout-def", default="build/measure-1ghz/layout.def")
    parser.add_argument("--spef", default="build/measure-1ghz/layout.spef")
    parser.add_argument("--busy-vcd", default="build/measure-1ghz/sim/busy.vcd")
    parser.add_argument("--sdc", default="constraints/1ghz/func.sdc")
    parser.add_argument("--trial", default="build/1ghz_lp/synth/ufd_tile.synth.v")
    parser.add_argument("--trial-vcd", help="busy activity of the trial netlist, instead of simulating it")
    parser.add_argument("--synth-log", default="build/1ghz_lp/synth/synth.log")
    parser.add_argument("--breakdown", default="build/measure-1ghz/idle_power.txt",
                        help="release 2.1's power breakdown, for its busy power at SS")
    parser.add_argument("--period-ns", type=float, default=1.0)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--out", default="build/gating_reach")
    parser.add_argument("--reuse-power", action="store_true", help="keep an earlier instance power file")
    parser.add_argument("--reuse-sim", action="store_true", help="keep an earlier simulation of the trial")
    args = parser.parse_args()
    os.chdir(ROOT)
    os.makedirs(args.out, exist_ok=True)
    for path in (args.layout_netlist, args.layout_def, args.spef, args.busy_vcd, args.sdc, args.trial, args.breakdown):
        if not os.path.isfile(path):
            raise ReachError(f"no input file {path}")
    if args.trial_vcd and not os.path.isfile(args.trial_vcd):
        raise ReachError(f"no input file {args.trial_vcd}")

    # busy power of release 2.1
    with open(args.breakdown) as handle:
        match = re.search(r"^SS: idle \S+ mW, busy (\S+) mW", handle.read(), re.M)
    if not match:
        raise ReachError(f"no SS busy power in {args.breakdown}")
    busy_mw = float(match.group(1))

    # read both netlists
    progress(f"reading {args.layout_netlist} and {args.trial}")
    layout = Netlist(args.layout_netlist)
    trial = Netlist(args.trial)
    layout_registers = layout.registers()
    trial_registers = trial.registers()
    layout_set, trial_set = set(layout_registers), set(trial_registers)
    matched = layout_set & trial_set
    progress(f"{len(layout_registers)} registers at 2.1, {len(trial_registers)} in the trial, "
             f"{len(matched)} matched by name")

    # gates of the trial and the registers behind them
    gates = [name for name in trial.gates() if not ROOT_GATE_NAME.match(name)]
    behind = {name: trial.sinks_below(trial.pins[name]["GCLK"]) for name in gates}
    gated = {register: gate for gate, registers in behind.items() for register in registers}
    progress(f"{len(gates)} new clock gates in the trial driving {len(gated)} registers "
             f"({min(map(len, behind.values()))} to {max(map(len, behind.values()))} each)")
    unmatched_gated = sorted(set(gated) - layout_set)

    # instance power of release 2.1
    cells, clock_pins = instance_power(args, args.out)
    missing = [name for name in layout_registers if name not in cells or name not in clock_pins]
    if missing:
        raise ReachError(f"{len(missing)} registers without instance power, such as {missing[0]}")
    cells_mw = 1e3 * sum(sum(values[1:]) for values in cells.values())
    if abs(cells_mw - busy_mw) > 0.005 * busy_mw:
        raise ReachError(f"the instance power adds up to {cells_mw:.3f} mW, the breakdown says {busy_mw:.3f} mW")
    progress(f"instance power adds up to {cells_mw:.3f} mW, as the breakdown's busy power")

    # leaf buffers and branches of release 2.1
    leaf_share = {}
    leaf_switching = {}
    branch_21 = {}
    tree_cells = set()
    for name in layout_registers:
        net = layout.pins[name]["CLK"]
        branch_21[name] = layout.branch_above(net, tree_cells)
        driver = layout.driver.get(net)
        leaf_share[name] = 0.0
        leaf_switching[name] = 0.0
        if driver and TREE_CELL.match(layout.cells[driver[0]]):
            sinks = len(layout.loads[net])
            leaf = cells[driver[0]]
            leaf_share[name] = (leaf[1] + leaf[2]) / sinks
            leaf_switching[name] = leaf[2] / sinks
    tree_power = sum(sum(cells[name][1:]) for name in tree_cells)
    for branch in ROOT_GATES:
        root = f"clkrst.{branch}_gate.gate_cell"
        if root not in tree_cells:
            tree_power += sum(cells[root][1:])
            tree_cells.add(root)

    # simulate the trial and count the closed cycles
    trial_vcd = simulate_trial(args, args.out)
    gates, gate_info, closed, trial_branches = trial_gating(trial, trial_vcd)
    changes, layout_branches = register_holding(layout, args.busy_vcd)
    edges_trial = trial_branches.edges
    edges_21 = layout_branches.edges

    # own power of one new gate per open cycle
    # A root gate's clock pin sees every core clock edge, so its internal
    # power and leakage stand for one gate whose branch is always open. Its
    # output switching drives a whole branch and is left out.
    root_costs = []
    for branch in ("ingest", "bp", "backend"):
        _, internal, _, leakage = cells[f"clkrst.{branch}_gate.gate_cell"]
        root_costs.append((internal, leakage))
    gate_internal = sum(cost[0] for cost in root_costs) / len(root_costs)
    gate_leakage = sum(cost[1] for cost in root_costs) / len(root_costs)

    # saving of each trial gate
    open_21 = {branch: layout_branches.open_edges[branch] / edges_21 for branch in layout_branches.open_edges}
    open_trial = {branch: trial_branches.open_edges[branch] / edges_trial for branch in trial_branches.open_edges}
    register_closed = {}
    register_saving = {}
    register_saving_low = {}
    mux_gain = {}
    gate_cost = {}
    for gate in gates:
        branch, _, _ = gate_info[gate]
        share = closed[gate] / edges_trial
        gate_cost[gate] = gate_internal * open_trial.get(branch, 0.0) + gate_leakage
        for register in behind[gate]:
            if register not in layout_set:
                continue
            register_closed[register] = share
            branch_open = open_21.get(branch_21[register], 0.0)
            if branch_open <= 0:
                continue
            clocked = clock_pins[register] + leaf_share[register]
            register_saving[register] = clocked * share / branch_open
            register_saving_low[register] = (clock_pins[register] + leaf_switching[register]) * share / branch_open
            mux = recirculating_mux(layout, register)
            if mux:
                mux_gain[register] = sum(cells[mux][1:])

    # upper bound over every register that holds
    hold_share = {}
    upper_saving = {}
    for register in layout_registers:
        branch = branch_21[register]
        open_edges = layout_branches.open_edges[branch]
        holding = max(open_edges - changes[register], 0)
        hold_share[register] = holding / edges_21
        if open_edges:
            upper_saving[register] = (clock_pins[register] + leaf_share[register]) * holding / open_edges

    # ungated enable registers of the trial
    ungated_enable = [name for name in trial_registers if ENABLE_SUFFIX.search(name) and name not in gated]
    ungated_groups = collections.Counter(group_of(name) for name in ungated_enable)
    small = [name for name in ungated_enable if ungated_groups[group_of(name)] < SMALLEST_GATED_SET]
    late = [name for name in ungated_enable if ungated_groups[group_of(name)] >= SMALLEST_GATED_SET]
    seq_note = ""
    if os.path.isfile(args.synth_log):
        with open(args.synth_log) as handle:
            match = re.search(r"\[SEQ-011\] (.*)", handle.read())
        seq_note = match.group(1) if match else ""

    # tables
    lines = []

    def emit(text=""):
        lines.append(text)

    def table(title, key_of, limit=None):
        rows = collections.defaultdict(lambda: {"flops": 0, "gated": 0, "closed": 0.0, "power": 0.0,
                                                "saving": 0.0, "hold": 0.0, "upper": 0.0, "mux": 0.0})
        for register in layout_registers:
            row = rows[key_of(register)]
            row["flops"] += 1
            values = cells[register]
            row["power"] += values[1] + values[2] + values[3] + leaf_share[register]
            row["hold"] += hold_share[register]
            row["upper"] += upper_saving.get(register, 0.0)
            if register in register_closed:
                row["gated"] += 1
                row["closed"] += register_closed[register]
                row["saving"] += register_saving.get(register, 0.0)
                row["mux"] += mux_gain.get(register, 0.0)
        for gate in gates:
            members = [register for register in behind[gate] if register in layout_set]
            if not members:
                continue
            # share the gate's cost among the groups it clocks
            for register in members:
                rows[key_of(register)]["saving"] -= gate_cost[gate] / len(members)
        ordered = sorted(rows.items(), key=lambda item: -item[1]["saving"])
        shown = ordered[:limit] if limit else ordered
        emit(title)
        emit(f"{'group':40} {'flops':>6} {'gated':>6} {'closed':>7} {'power uW':>9} {'saving uW':>10} "
             f"{'mux uW':>8} {'holds':>7} {'bound uW':>9}")
        totals = collections.Counter()
        for key, row in shown:
            closed_mean = row["closed"] / row["gated"] if row["gated"] else 0.0
            emit(f"{key[:40]:40} {row['flops']:>6} {row['gated']:>6} {share_text(closed_mean):>7} "
                 f"{1e6 * row['power']:>9.1f} {1e6 * row['saving']:>10.1f} {1e6 * row['mux']:>8.1f} "
                 f"{share_text(row['hold'] / row['flops']):>7} {1e6 * row['upper']:>9.1f}")
        for key, row in ordered:
            for name, value in row.items():
                totals[name] += value
        if limit and len(ordered) > limit:
            emit(f"({len(ordered) - limit} more groups in the totals)")
        closed_mean = totals["closed"] / totals["gated"] if totals["gated"] else 0.0
        emit(f"{'all':40} {totals['flops']:>6} {totals['gated']:>6} {share_text(closed_mean):>7} "
             f"{1e6 * totals['power']:>9.1f} {1e6 * totals['saving']:>10.1f} {1e6 * totals['mux']:>8.1f} "
             f"{share_text(totals['hold'] / totals['flops']):>7} {1e6 * totals['upper']:>9.1f}")
        emit()
        return totals

    emit("Reach of clock gating below the root gates, busy window at SS")
    emit(f"release 2.1 layout {args.layout_def} with {args.busy_vcd}, trial netlist {args.trial}")
    emit(f"registers: {len(layout_registers)} at 2.1, {len(trial_registers)} in the trial, "
         f"{len(matched)} matched by name")
    if layout_set - trial_set or trial_set - layout_set:
        only_layout = sorted(layout_set - trial_set)
        only_trial = sorted(trial_set - layout_set)
        emit(f"  only at 2.1: {len(only_layout)} {' '.join(only_layout[:5])}")
        emit(f"  only in the trial: {len(only_trial)} {' '.join(only_trial[:5])}")
    emit(f"new gates: {len(gates)}, registers behind them {len(gated)}, of these not at 2.1 {len(unmatched_gated)}")
    emit(f"core clock edges in the busy window: {edges_21} at 2.1, {edges_trial} in the trial")
    emit()
    emit("Root branch open share of the busy window's core clock edges")
    emit(f"{'branch':10} {'2.1':>7} {'trial':>7}")
    for branch in ["free", *ROOT_GATES]:
        emit(f"{branch:10} {share_text(open_21.get(branch, 0.0)):>7} {share_text(open_trial.get(branch, 0.0)):>7}")
    unknown = sum(layout_branches.unknown.values()) + sum(trial_branches.unknown.values())
    emit(f"root enable samples that were neither 0 nor 1, counted as open: {unknown}")
    emit()
    emit("Flops by root branch")
    emit(f"{'branch':10} {'flops':>6} {'gated':>6} {'enable':>7} {'plain':>6} {'gates':>6} {'closed':>7}")
    for branch in ["free", *ROOT_GATES]:
        members = [name for name in layout_registers if branch_21[name] == branch]
        gated_here = [name for name in members if name in register_closed]
        enable_here = [name for name in members if ENABLE_SUFFIX.search(name) and name not in register_closed]
        gate_count = sum(1 for gate in gates if gate_info[gate][0] == branch)
        closed_mean = sum(register_closed[name] for name in gated_here) / len(gated_here) if gated_here else 0.0
        emit(f"{branch:10} {len(members):>6} {len(gated_here):>6} {len(enable_here):>7} "
             f"{len(members) - len(gated_here) - len(enable_here):>6} {gate_count:>6} {share_text(closed_mean):>7}")
    emit("(gated: behind a new gate in the trial; enable: an enable register left ungated; plain: no enable)")
    emit()
    emit(f"Own power of a new gate: {1e6 * gate_internal:.3f} uW internal per always-open branch and "
         f"{1e6 * gate_leakage:.4f} uW leakage, the mean of the ingest, bp and backend root gates")
    emit(f"new gates' own power in total: {1e6 * sum(gate_cost.values()):.1f} uW")
    emit()
    unit_totals = table("By unit (power: busy register and leaf tree power at 2.1; saving: estimate net of the "
                        "gates' own power; bound: every holding cycle gated, no gate cost)", lambda name: unit_of(name))
    table("By register group, top 30 by saving", group_of, limit=30)
    saving_mw = 1e3 * unit_totals["saving"]
    low_mw = 1e3 * (sum(register_saving_low.values()) - sum(gate_cost.values()))
    mux_mw = 1e3 * unit_totals["mux"]
    upper_mw = 1e3 * unit_totals["upper"]
    emit(f"Totals against release 2.1's busy standard-cell power at SS, {busy_mw:.3f} mW, and the 15% target "
         f"of {0.15 * busy_mw:.2f} mW")
    emit(f"  estimated saving of the trial's gates: {saving_mw:.3f} mW ({100 * saving_mw / busy_mw:.1f}%)")
    emit(f"  the same, leaf buffers' internal power kept: {low_mw:.3f} mW ({100 * low_mw / busy_mw:.1f}%)")
    emit(f"  with the removed hold multiplexers:    {saving_mw + mux_mw:.3f} mW ({100 * (saving_mw + mux_mw) / busy_mw:.1f}%), "
         f"{len(mux_gain)} of {len(register_closed)} gated registers have one at 2.1")
    emit(f"  upper bound, every holding cycle:      {upper_mw:.3f} mW ({100 * upper_mw / busy_mw:.1f}%)")
    trial_held = sum(1 for name in gated if recirculating_mux(trial, name))
    emit(f"  gated registers that still read their own output at their data pin in the trial: {trial_held}")
    emit("  upper bound by kind of register:")
    for label, members in (("gated in the trial", [name for name in layout_registers if name in gated]),
                           ("enable, left ungated", [name for name in layout_registers
                                                     if name not in gated and ENABLE_SUFFIX.search(name)]),
                           ("no enable", [name for name in layout_registers
                                          if name not in gated and not ENABLE_SUFFIX.search(name)])):
        bound = 1e3 * sum(upper_saving.get(name, 0.0) for name in members)
        emit(f"    {label:22} {len(members):>6} flops {bound:7.3f} mW")
    emit(f"  clock tree at 2.1 above the registers, {len(tree_cells)} cells with the root gates, busy: "
         f"{1e3 * tree_power:.3f} mW")
    emit()
    emit("Enable registers the trial left ungated")
    emit(f"  synthesis note: {seq_note or 'not found'}")
    emit(f"  {len(ungated_enable)} enable registers without a gate: {len(small)} in register groups of fewer than "
         f"{SMALLEST_GATED_SET} ungated bits, {len(late)} in larger groups")
    # Split the ungated enable registers by branch and by whether the trial
    # still holds them with a multiplexer.
    emit(f"  {'branch':10} {'ungated':>8} {'with a hold multiplexer':>24}")
    for branch in ["free", *ROOT_GATES]:
        members = [name for name in ungated_enable if branch_21.get(name) == branch]
        held = sum(1 for name in members if recirculating_mux(trial, name))
        emit(f"  {branch:10} {len(members):>8} {held:>24}")
    emit("  largest groups among them")
    late_groups = collections.Counter(group_of(name) for name in late)
    for group, count in late_groups.most_common(25):
        emit(f"  {group:50} {count:>5}")
    emit()
    emit("Method")
    emit("  Closed share: core clock edges of the trial's busy window at which the gate's root branch is open and")
    emit("  its enable is low, over all edges. Root branches open on the root gate's ENA or SE at the edge; the")
    emit("  config branch needs the axi branch open too. An unknown enable counts as open.")
    emit("  Saving of a register: closed share over its branch's open share at 2.1, times its clock pin internal")
    emit("  power and its part of the leaf buffer's internal and switching power, shared evenly over the leaf")
    emit("  net's sinks. The clock pin power is the register's internal power with its other pins quiet at")
    emit("  the duty they had in the window. Leakage is not saved. The second total keeps the leaf buffers'")
    emit("  internal power, since in a gated tree the leaf buffers still drive the new gates.")
    emit("  The shares come from the bench's workload alone, and a register that holds there may load")
    emit("  often in other traffic.")
    emit("  The trial's cycles are taken as the same as 2.1's, which holds when both run the same RTL and")
    emit("  workload; the open shares above compare them.")
    emit("  A gate costs a root gate's internal power at the open share of its branch, plus its leakage. The")
    emit("  longer wires and the extra clock pin load on the tree above the new gates are not counted.")
    emit("  Hold multiplexer: the cell on a gated register's data pin that reads the register's own output,")
    emit("  whole or through one inverter; its whole busy power counts as a further gain.")
    emit("  Upper bound: every register gated alone in each open cycle in which its output does not change,")
    emit("  with no gate cost, from release 2.1's busy activity.")
    # one line for each new gate
    gate_file = os.path.join(args.out, "gates.txt")
    with open(gate_file, "w") as handle:
        handle.write("gate branch enable closed_share registers units groups saving_uw cost_uw register_names\n")
        for gate in gates:
            branch = gate_info[gate][0]
            members = behind[gate]
            units = ",".join(sorted({unit_of(name) for name in members}))
            groups = ",".join(sorted({group_of(name) for name in members}))
            saving = sum(register_saving.get(name, 0.0) for name in members)
            handle.write(f"{gate} {branch} {trial.pins[gate]['ENA']} {closed[gate] / edges_trial:.4f} {len(members)} "
                         f"{units} {groups} {1e6 * saving:.3f} {1e6 * gate_cost[gate]:.3f} {','.join(members)}\n")
    emit(f"Each new gate with its enable net, closed share, registers, units and groups: {gate_file}")

    text = "\n".join(lines) + "\n"
    report = os.path.join(args.out, "gating_reach.txt")
    with open(report, "w") as handle:
        handle.write(text)
    print(text, end="")
    progress(f"tables written to {report}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except ReachError as error:
        print(f"gating_reach: FAIL: {error}", flush=True)
        sys.exit(1)
