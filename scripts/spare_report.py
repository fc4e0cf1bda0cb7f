#!/usr/bin/env python3
"""Spare cells of ufd_tile"""

import argparse
import math
import os
import re
import subprocess
import sys

CLASSES = ["two_input", "complex", "inv_buf", "flop", "tie"]
SPARE = re.compile(r"^spare_(\d{2})_([a-z0-9]+)_(\d+)$")
METAL_REV = re.compile(r"^axi_regs[./]metal_rev[./](low|high)_?\[?(\d+)\]?$")
REGISTER = re.compile(r"^(SDFH|DFF|ASYNC_DFF)")
TIE = re.compile(r"^TIE(LO|HI)")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
PLACED = {"PLACED", "FIRM", "LOCKED", "COVER"}

AREA_PCT = (1.0, 3.0)
DISTANCE_UM = 20.0
REACH_UM = 20.0
REACH_UNITS = ["axi_regs", "ctrl"]
REACH_MIN = {"two_input": 24, "inv_buf": 8, "flop": 4}
METAL_REV_BITS = 4
KNOWN_CELLS = 200

# OpenDB orientation as KLayout's rotation in quarter turns after a mirror
# at the x axis
ORIENTATIONS = {
    "R0": (0, False), "R90": (1, False), "R180": (2, False), "R270": (3, False),
    "MX": (0, True), "MXR90": (1, True), "MY": (2, True), "MYR90": (3, True),
}


class SpareError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def read_mix(path):
    plan = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split("#", 1)[0].split()
            if not fields or fields[0] == "type":
                continue
            if len(fields) != 5:
                raise SpareError(f"{path} line {number}: expected type, cell, class, base and control")
            kind, cell, group_class, base, control = fields
            if not re.fullmatch(r"[a-z0-9]+", kind) or kind == "tie" or kind in plan:
                raise SpareError(f"{path} line {number}: bad or repeated type {kind}")
            if group_class not in CLASSES:
                raise SpareError(f"{path} line {number}: class {group_class} is none of {', '.join(CLASSES)}")
            if not base.isdigit() or not control.isdigit():
                raise SpareError(f"{path} line {number}: counts must be whole numbers")
            plan[kind] = {"cell": cell, "class": group_class, "base": int(base), "control": int(control)}
    if not plan:
        raise SpareError(f"{path} has no spare types")
    return plan


def read_data(path):
    data = {"dbu": None, "cell_area": None, "cells": {}, "pins": {}, "nets": {}}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            tag = words[0]
            if tag == "CELL":
                name, master, status = words[1:4]
                box = [int(value) for value in words[4:8]]
                data["cells"][name] = {"name": name, "master": master, "placed": status in PLACED,
                                       "box": box, "orient": words[8], "area": float(words[9])}
            elif tag == "PIN":
                data["pins"].setdefault(words[1], []).append(
                    {"pin": words[2], "io": words[3], "use": words[4], "net": None if words[5] == "-" else words[5]})
            elif tag == "NET":
                data["nets"][words[1]] = {"clock": words[2] == "1", "use": words[3], "terms": [], "ports": []}
            elif tag == "TERM":
                data["nets"][words[1]]["terms"].append(
                    {"inst": words[2], "master": words[3], "pin": words[4], "io": words[5]})
            elif tag == "PORT":
                data["nets"][words[1]]["ports"].append({"port": words[2], "io": words[3]})
            elif tag == "DBU":
                data["dbu"] = int(words[1])
            elif tag == "CELLAREA":
                data["cell_area"] = float(words[1])
    if not data["dbu"] or data["cell_area"] is None or not data["cells"]:
        raise SpareError(f"{path} lists no cells")
    dbu = data["dbu"]
    for cell in data["cells"].values():
        llx, lly, urx, ury = cell["box"]
        cell["cx"], cell["cy"] = (llx + urx) / (2 * dbu), (lly + ury) / (2 * dbu)
    return data


def centroid(cells):
    return (sum(cell["cx"] for cell in cells) / len(cells), sum(cell["cy"] for cell in cells) / len(cells))


def nearest_rank(values, share):
    ordered = sorted(values)
    return ordered[max(0, math.ceil(share * len(ordered)) - 1)]


def register_group(name):
    # drop the synthesis suffix, then the last bit index
    return re.sub(r"\[\d+\]$", "", name.split("$", 1)[0])


def drivers(net):
    found = [f"{term['inst']} ({term['master']})" for term in net["terms"] if term["io"] == "OUTPUT"]
    found += [f"port {port['port']}" for port in net["ports"] if port["io"] == "INPUT"]
    return found


def tie_driven(net):
    outputs = [term for term in net["terms"] if term["io"] in ("OUTPUT", "INOUT")]
    inputs = [port for port in net["ports"] if port["io"] != "OUTPUT"]
    return len(outputs) == 1 and not inputs and TIE.match(outputs[0]["master"]) is not None


# the GDS side, run by KLayout's Python

def gds_lookup(gds_path, probes_path):
    import klayout.db as db
    layout = db.Layout()
    layout.read(gds_path)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise SpareError(f"{gds_path} has {len(tops)} top cells")
    top = tops[0]
    placed = set()
    for inst in top.each_inst():
        trans = inst.trans
        placed.add((inst.cell.name, trans.angle, trans.is_mirror(), trans.disp.x, trans.disp.y))
    print(f"GDS top {top.name} dbu {layout.dbu:g} references {len(placed)}", flush=True)
    with open(probes_path) as handle:
        for line in handle:
            name, cell, rot, mirror, x, y = line.split()
            key = (cell, int(rot), mirror == "1", round(float(x) / layout.dbu), round(float(y) / layout.dbu))
            print(f"{'FOUND' if key in placed else 'MISSING'} {name}", flush=True)


def reference_of(cell):
    # Origin of the cell reference that puts the master, turned as in the
    # DEF, into the placed box.
    if cell["orient"] not in ORIENTATIONS:
        raise SpareError(f"{cell['name']} has the unknown orientation {cell['orient']}")
    rot, mirror = ORIENTATIONS[cell["orient"]]
    llx, lly, urx, ury = cell["box"]
    width, height = (ury - lly, urx - llx) if rot % 2 else (urx - llx, ury - lly)
    corners = []
    for x, y in ((0, 0), (width, 0), (0, height), (width, height)):
        if mirror:
            y = -y
        for _ in range(rot):
            x, y = -y, x
        corners.append((x, y))
    return rot, mirror, llx - min(x for x, _ in corners), lly - min(y for _, y in corners)


def check_gds(gds_path, spares, known, work_dir, dbu, progress):
    if not os.path.isfile(gds_path):
        raise SpareError(f"no GDS {gds_path}")
    probes_path = os.path.join(work_dir, "gds_probes.txt")
    with open(probes_path, "w") as handle:
        for cell in spares + known:
            rot, mirror, x, y = reference_of(cell)
            handle.write(f"{cell['name']} {cell['master']} {rot} {int(mirror)} {x / dbu:.6f} {y / dbu:.6f}\n")
    log_path = os.path.join(work_dir, "gds.log")
    python = os.environ.get("PYTHON_EXE", sys.executable)
    progress(f"looking up {len(spares)} spares and {len(known)} known cells in {gds_path}")
    with open(log_path, "w") as log:
        status = subprocess.run([python, os.path.abspath(__file__), "--gds", gds_path, "--probes", probes_path],
                                stdout=log, stderr=subprocess.STDOUT).returncode
    with open(log_path, errors="replace") as handle:
        text = handle.read()
    header = re.search(r"^GDS top (\S+) dbu (\S+) references (\d+)$", text, re.M)
    found = set(re.findall(r"^FOUND (\S+)$", text, re.M))
    answered = found | set(re.findall(r"^MISSING (\S+)$", text, re.M))
    if status != 0 or not header or len(answered) != len(spares) + len(known):
        raise SpareError(f"the GDS could not be read, see {log_path}")
    misplaced = [cell["name"] for cell in known if cell["name"] not in found]
    if misplaced:
        raise SpareError(f"{len(misplaced)} of {len(known)} logic cells are not where the DEF puts them "
                         f"(first {misplaced[0]}), so the placement rule does not hold for this GDS")
    return {cell["name"] for cell in spares if cell["name"] in found}, header.group(1), len(known)


def read_netlist(path):
    if not os.path.isfile(path):
        raise SpareError(f"no netlist {path}")
    with open(path, errors="replace") as handle:
        text = handle.read()
    cells = {}
    for match in INSTANCE.finditer(text):
        if match.group(1) not in ("module", "input", "output", "inout", "wire", "assign"):
            cells[plain(match.group(2))] = match.group(1)
    if not cells:
        raise SpareError(f"{path} holds no cell instances")
    return cells


def read_chains(path):
    if not os.path.isfile(path):
        raise SpareError(f"no scan chain list {path}")
    names = set()
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            if len(fields) != 3:
                raise SpareError(f"{path} line {number}: cannot read '{line.strip()}'")
            names.add(plain(fields[2]))
    if not names:
        raise SpareError(f"{path} lists no scan flops")
    return names


def table(header, lines):
    widths = [max(len(str(row[column])) for row in [header] + lines) for column in range(len(header))]
    return [" ".join(f"{str(value):<{width}}" if column == 0 else f"{str(value):>{width}}"
                     for column, (value, width) in enumerate(zip(row, widths))).rstrip()
            for row in [header] + lines]


def spare_report(data_path, mix_path, gds_path, netlist_path, chains_path, out_dir, stage, progress):
    """Rows (name, value, limit, verdict, note) and info rows (name, value, note) of the spare part."""
    rows = []
    info = []
    summary = []

    def row(name, value, limit, passed, note):
        rows.append((name, value, limit, "PASS" if passed and value is not None else "FAIL", note))

    plan = read_mix(mix_path)
    data = read_data(data_path)
    cells = data["cells"]
    nets = data["nets"]
    dbu = data["dbu"]

    # groups of spares and tie drivers
    groups = {}
    for name, cell in cells.items():
        match = SPARE.match(name)
        if not match:
            continue
        group = groups.setdefault(match.group(1), {"spares": [], "ties": []})
        cell["group"], cell["type"], cell["index"] = match.group(1), match.group(2), int(match.group(3))
        if cell["type"] == "tie":
            group["ties"].append(cell)
        else:
            cell["class"] = plan[cell["type"]]["class"] if cell["type"] in plan else None
            group["spares"].append(cell)
    spares = sorted((cell for group in groups.values() for cell in group["spares"]), key=lambda cell: cell["name"])
    ties = [cell for group in groups.values() for cell in group["ties"]]
    progress(f"{len(spares)} spares and {len(ties)} tie drivers in {len(groups)} groups on {stage}")
    none_note = f"no spares in {stage}"

    # mix of each group against the plan
    kinds = {"base": 0, "control": 0, "off plan": 0}
    group_lines = []
    off_plan = []
    for number, group in sorted(groups.items()):
        counts = {kind: 0 for kind in plan}
        issues = []
        indices = {}
        for cell in group["spares"]:
            indices.setdefault(cell["type"], []).append(cell["index"])
            if cell["type"] not in plan:
                issues.append(f"{cell['name']} is of no planned type")
                continue
            counts[cell["type"]] += 1
            if cell["master"] != plan[cell["type"]]["cell"]:
                issues.append(f"{cell['name']} is {cell['master']}, not {plan[cell['type']]['cell']}")
            if not cell["placed"]:
                issues.append(f"{cell['name']} is not placed")
        for kind, found in indices.items():
            if sorted(found) != list(range(len(found))):
                issues.append(f"the {kind} indices are not 0 to {len(found) - 1}")
        if not group["spares"]:
            issues.append("no spares")
        if not group["ties"]:
            issues.append("no tie driver")
        issues += [f"tie driver {cell['name']} is {cell['master']}" for cell in group["ties"]
                   if not cell["master"].startswith("TIELO")]
        if all(counts[kind] == plan[kind]["base"] for kind in plan):
            mix = "base"
        elif all(counts[kind] == plan[kind]["control"] for kind in plan):
            mix = "control"
        else:
            mix = "off plan"
            issues.append("counts match neither column: " + ", ".join(
                f"{kind} {counts[kind]}" for kind in plan
                if counts[kind] not in (plan[kind]["base"], plan[kind]["control"])))
        if issues:
            mix = "off plan"
            off_plan.append(f"group {number}: {'; '.join(issues)}")
        kinds[mix] += 1
        group["centre"] = centroid(group["spares"]) if group["spares"] else None
        centre = group["centre"] or (float("nan"), float("nan"))
        group_lines.append([number, mix, *[counts[kind] for kind in plan], len(group["ties"]),
                            f"{centre[0]:.1f}", f"{centre[1]:.1f}"])
    strays = sorted(name for name in cells if name.startswith("spare_") and not SPARE.match(name))
    if strays:
        off_plan.append(f"{len(strays)} cells named spare_ off the naming convention, first {strays[0]}")
    row("spare_groups", len(groups), ">=1", len(groups) >= 1,
        f"{kinds['base']} base, {kinds['control']} control, {kinds['off plan']} off plan, {stage}")
    row("spare_groups_off_plan", len(off_plan) if groups else None, "<=0", not off_plan,
        (off_plan[0] + (f" and {len(off_plan) - 1} more" if len(off_plan) > 1 else "")) if off_plan
        else (f"every group holds the base or the control mix of {os.path.basename(mix_path)}" if groups else none_note))
    for text in off_plan:
        progress(f"off plan: {text}")

    # totals against the plan
    low = {kind: len(groups) * min(entry["base"], entry["control"]) for kind, entry in plan.items()}
    high = {kind: len(groups) * max(entry["base"], entry["control"]) for kind, entry in plan.items()}
    by_type = {kind: sum(1 for cell in spares if cell["type"] == kind) for kind in plan}
    for kind, entry in plan.items():
        row(f"spare_{kind}_count", by_type[kind], f"{low[kind]}..{high[kind]}",
            groups and low[kind] <= by_type[kind] <= high[kind], f"{entry['cell']}, {entry['class']}")
    by_class = {}
    for group_class in CLASSES:
        members = [kind for kind in plan if plan[kind]["class"] == group_class]
        if not members:
            continue
        count = sum(by_type[kind] for kind in members)
        class_low, class_high = sum(low[kind] for kind in members), sum(high[kind] for kind in members)
        by_class[group_class] = count
        row(f"spare_class_{group_class}_count", count, f"{class_low}..{class_high}",
            groups and class_low <= count <= class_high, ", ".join(members))

    # GDS and hand-off netlist
    # The logic cells checked beside the spares show that the rule from a
    # DEF placement to a cell reference holds for this GDS.
    gds_found = set()
    try:
        known = [cell for name, cell in sorted(cells.items()) if cell["placed"] and "group" not in cell]
        known = known[::max(1, len(known) // KNOWN_CELLS)][:KNOWN_CELLS]
        gds_found, top, checked = check_gds(gds_path, spares, known, out_dir, dbu, progress)
        checked_note = f"placement checked on {checked} logic cells of {os.path.basename(gds_path)} ({top})"
        if not spares:
            raise SpareError(f"{none_note}, {checked_note}")
        missing = [cell["name"] for cell in spares if cell["name"] not in gds_found]
        row("spare_gds_missing", len(missing), "<=0", not missing,
            f"{len(gds_found)} of {len(spares)} spares placed, {checked_note}"
            + (f", first missing {missing[0]}" if missing else ""))
    except SpareError as error:
        progress(f"spare_gds_missing cannot be measured: {error}")
        row("spare_gds_missing", None, "<=0", False, str(error))
    netlist_found = set()
    try:
        netlist = read_netlist(netlist_path)
        if not spares:
            raise SpareError(f"{none_note}, {len(netlist)} instances in {netlist_path}")
        netlist_found = {cell["name"] for cell in spares if netlist.get(cell["name"]) == cell["master"]}
        missing = [cell["name"] for cell in spares if cell["name"] not in netlist_found]
        row("spare_netlist_missing", len(missing), "<=0", not missing,
            f"{len(netlist_found)} of {len(spares)} spares with their cell in {netlist_path}"
            + (f", first missing {missing[0]}" if missing else ""))
    except SpareError as error:
        progress(f"spare_netlist_missing cannot be measured: {error}")
        row("spare_netlist_missing", None, "<=0", False, str(error))

    # area of spares and tie drivers over the standard cells
    spare_area = sum(cell["area"] for cell in spares)
    tie_area = sum(cell["area"] for cell in ties)
    share = 100.0 * (spare_area + tie_area) / data["cell_area"] if data["cell_area"] > 0 else None
    row("spare_area_pct", share, f"{AREA_PCT[0]:g}..{AREA_PCT[1]:g}",
        share is not None and AREA_PCT[0] <= share <= AREA_PCT[1],
        f"spares and tie drivers, {spare_area + tie_area:.1f} of {data['cell_area']:.1f} um2 of standard cells "
        f"(cell_area_um2, LEF area)")

    # distance of each logic cell to the nearest group
    centres = [group["centre"] for group in groups.values() if group["centre"]]
    logic = [cell for name, cell in cells.items()
             if cell["placed"] and not name.startswith("spare_") and not PHYSICAL.match(cell["master"])]
    distance_lines = []
    if centres and logic:
        distances = []
        for cell in logic:
            distance, _ = min((math.hypot(cell["cx"] - x, cell["cy"] - y), index)
                              for index, (x, y) in enumerate(centres))
            distances.append((distance, cell["name"]))
        worst, worst_cell = max(distances)
        p95 = nearest_rank([distance for distance, _ in distances], 0.95)
        row("spare_distance_worst_um", worst, f"<={DISTANCE_UM:g}", worst <= DISTANCE_UM,
            f"at {worst_cell}, {len(logic)} logic cells to the nearest group centre")
        info.append(("spare_distance_p95_um", p95, "95th percentile (nearest rank) of the same distances"))
        distance_lines = [f"Distance from each of {len(logic)} placed logic cells to the nearest group centre:",
                          f"worst {worst:.2f} um at {worst_cell}, 95th percentile {p95:.2f} um, "
                          f"limit {DISTANCE_UM:g} um on the worst"]
    else:
        row("spare_distance_worst_um", None, f"<={DISTANCE_UM:g}", False, none_note if not centres else "no logic cells")

    # spares within reach of each register group
    reach_spares = [cell for cell in spares if cell.get("class") in REACH_MIN and cell["placed"]]
    reach_lines = []
    for unit in REACH_UNITS:
        members = {}
        for name, cell in cells.items():
            if name.startswith(unit + ".") and REGISTER.match(cell["master"]) and cell["placed"]:
                members.setdefault(register_group(name), []).append(cell)
        reach = {}
        for group_name, flops in sorted(members.items()):
            x, y = centroid(flops)
            counts = {group_class: 0 for group_class in REACH_MIN}
            for cell in reach_spares:
                if math.hypot(cell["cx"] - x, cell["cy"] - y) <= REACH_UM:
                    counts[cell["class"]] += 1
            reach[group_name] = counts
            reach_lines.append([group_name, len(flops), f"{x:.1f}", f"{y:.1f}", *counts.values()])
        for group_class, least in REACH_MIN.items():
            name = f"spare_reach_{unit}_{group_class}"
            if not reach:
                row(name, None, f">={least}", False, f"no {unit} registers")
                continue
            value, where = min((counts[group_class], group_name) for group_name, counts in reach.items())
            row(name, value, f">={least}", value >= least,
                f"at {where}, fewest within {REACH_UM:g} um over {len(reach)} register groups")

    # ties of the spare pins
    chains = None
    try:
        chains = read_chains(chains_path)
    except SpareError as error:
        progress(f"spare_flops_in_scan cannot be measured: {error}")
        chain_error = str(error)
    untied, connected, clocked, scanned = [], [], [], []
    for cell in spares:
        pins = data["pins"].get(cell["name"], [])
        if not pins:
            untied.append(f"{cell['name']} has no pins listed")
        for pin in pins:
            net = nets.get(pin["net"]) if pin["net"] else None
            where = f"{cell['name']}/{pin['pin']}"
            if pin["io"] == "INPUT":
                if net is None:
                    untied.append(f"{where} is on no net")
                elif not tie_driven(net):
                    untied.append(f"{where} is on {pin['net']}, driven by {', '.join(drivers(net)) or 'nothing'}")
                if cell.get("class") == "flop" and (pin["use"] == "CLOCK" or pin["pin"] == "CLK"):
                    if net is None or net["clock"] or not tie_driven(net):
                        clocked.append(f"{where} is on {pin['net'] or 'no net'}"
                                       + (", a clock net" if net and net["clock"] else ""))
            elif pin["net"]:
                connected.append(f"{where} is on {pin['net']}")
        if chains is not None and cell.get("class") == "flop" and cell["name"] in chains:
            scanned.append(cell["name"])
    for name, found, what in (("spare_inputs_untied", untied, "input pins off a tie net"),
                              ("spare_outputs_connected", connected, "output pins on a net"),
                              ("spare_flop_clocks_on_tree", clocked, "flop clock pins not on a tie net")):
        row(name, len(found) if spares else None, "<=0", not found,
            (f"{found[0]}" + (f" and {len(found) - 1} more" if len(found) > 1 else "")) if found
            else (f"no {what}" if spares else none_note))
        for text in found:
            progress(f"{name}: {text}")
    if chains is None:
        row("spare_flops_in_scan", None, "<=0", False, chain_error)
    else:
        row("spare_flops_in_scan", len(scanned) if spares else None, "<=0", not scanned,
            (f"{scanned[0]} is in {os.path.basename(chains_path)}" if scanned else
             f"none of {sum(1 for cell in spares if cell.get('class') == 'flop')} spare flops among "
             f"{len(chains)} chain flops") if spares else none_note)

    # metal-revision tie pairs
    revision = {}
    for name, cell in cells.items():
        match = METAL_REV.match(name)
        if match:
            revision.setdefault((int(match.group(2)), match.group(1)), []).append(cell)
    faults = []
    pair_lines = []
    largest = None
    for bit in range(METAL_REV_BITS):
        found = {}
        for side, prefix in (("low", "TIELO"), ("high", "TIEHI")):
            entries = revision.get((bit, side), [])
            if len(entries) != 1:
                faults.append(f"no axi_regs.metal_rev.{side}{bit}" if not entries
                              else f"{len(entries)} cells for axi_regs.metal_rev.{side}{bit}")
                continue
            cell = entries[0]
            if not cell["master"].startswith(prefix):
                faults.append(f"{cell['name']} is {cell['master']}, not {prefix}")
            outputs = [pin for pin in data["pins"].get(cell["name"], []) if pin["io"] == "OUTPUT"]
            loads = []
            for pin in outputs:
                if pin["net"] and pin["net"] in nets:
                    loads += [term for term in nets[pin["net"]]["terms"] if term["io"] == "INPUT"
                              and not SPARE.match(term["inst"])]
            if not outputs:
                faults.append(f"{cell['name']} has no output pin listed")
            elif side == "low" and not loads:
                faults.append(f"{cell['name']} drives no logic")
            elif side == "high" and any(pin["net"] for pin in outputs):
                faults.append(f"{cell['name']} output is on {outputs[0]['net']}")
            found[side] = (cell, len(loads))
        if len(found) == 2:
            low_cell, low_loads = found["low"]
            high_cell, high_loads = found["high"]
            distance = math.hypot(low_cell["cx"] - high_cell["cx"], low_cell["cy"] - high_cell["cy"])
            largest = distance if largest is None else max(largest, distance)
            pair_lines.append([bit, low_cell["name"], low_cell["master"], low_loads,
                               high_cell["name"], high_cell["master"], high_loads, f"{distance:.2f}"])
    row("metal_rev_faults", len(faults), "<=0", not faults,
        (faults[0] + (f" and {len(faults) - 1} more" if len(faults) > 1 else "")) if faults
        else f"{METAL_REV_BITS} low cells drive logic, their high cells are open")
    for text in faults:
        progress(f"metal_rev_faults: {text}")
    if largest is not None:
        info.append(("metal_rev_pair_distance_um", largest, "largest distance of a bit's low and high cells"))

    # summary tables
    summary += [f"Spare cells of {stage} against {mix_path}", "",
                "Plan of a group", *table(["type", "cell", "class", "base", "control"],
                                          [[kind, entry["cell"], entry["class"], entry["base"], entry["control"]]
                                           for kind, entry in plan.items()]),
                "", f"Groups ({kinds['base']} base, {kinds['control']} control, {kinds['off plan']} off plan), "
                "centres in um",
                *table(["group", "kind", *plan, "ties", "x", "y"], group_lines)]
    if off_plan:
        summary += ["", "Groups off plan", *off_plan]
    summary += ["", "Spares by type, in the DEF, placed as in the DEF in the GDS, and with their cell in the "
                "hand-off netlist",
                *table(["type", "class", "cell", "DEF", "GDS", "netlist", "plan"],
                       [[kind, entry["class"], entry["cell"], by_type[kind],
                         sum(1 for cell in spares if cell["type"] == kind and cell["name"] in gds_found),
                         sum(1 for cell in spares if cell["type"] == kind and cell["name"] in netlist_found),
                         f"{low[kind]}..{high[kind]}"] for kind, entry in plan.items()]),
                "", "Spares by class", *table(["class", "count"], [[key, value] for key, value in by_class.items()]),
                "", f"Area: spares {spare_area:.2f} um2, tie drivers {tie_area:.2f} um2, standard cells "
                f"{data['cell_area']:.2f} um2 (LEF area of every cell but macros, taps, fillers and decaps, "
                f"spares included)" + (f", share {share:.3f} %" if share is not None else ""), ""]
    summary += distance_lines or ["No distance to spare groups: " + (none_note if not centres else "no logic cells")]
    summary += ["", f"Spares within {REACH_UM:g} um of each register group centre",
                *table(["register group", "flops", "x", "y", *REACH_MIN], reach_lines)]
    summary += ["", "Tie faults"]
    summary += [f"{name}: {text}" for name, found in (("untied", untied), ("connected", connected),
                                                       ("clock", clocked), ("scan", scanned)) for text in found]
    if not (untied or connected or clocked or scanned):
        summary += ["none" if spares else none_note]
    summary += ["", "Metal-revision ties (loads are logic inputs on the output net, distance in um)",
                *table(["bit", "low", "cell", "loads", "high", "cell", "loads", "distance"], pair_lines)]
    summary += faults
    summary_path = os.path.join(out_dir, "spare_summary.txt")
    with open(summary_path, "w") as handle:
        handle.write("\n".join(summary) + "\n")
    progress(f"spare tables in {summary_path}")
    return rows, info


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True, help="GDS to look the cell references up in")
    parser.add_argument("--probes", required=True, help="references to look up: name, cell, rotation, mirror, x, y")
    args = parser.parse_args()
    gds_lookup(args.gds, args.probes)


if __name__ == "__main__":
    try:
        main()
    except SpareError as error:
        print(f"spare_report: FAIL: {error}", flush=True)
        sys.exit(1)
