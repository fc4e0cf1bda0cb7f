#!/usr/bin/env python3
"""Read-back of the hand-off views of ufd_tile."""

import argparse
import hashlib
import os
import re
import subprocess
import sys
import tomllib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import handoff_views  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CORNERS = ["ss", "tt", "ff"]

# supply and temperature of the kit's corners, as the models must state them
CORNER_CONDITIONS = {"ss": (0.63, 100.0), "tt": (0.70, 25.0), "ff": (0.77, 0.0)}

# edge and layers of each port, from the specification's pin table
PIN_SIDES = [
    (r"^(core_clk|rst_n|syn_.*)$", "north", {"M5", "M7"}),
    (r"^corr_.*$", "south", {"M5", "M7"}),
    (r"^(s_axi_.*|axi_clk_out)$", "west", {"M6"}),
    (r"^(scan_.*|test_mode)$", "east", {"M6"}),
]

# inputs that need no setup and hold arc: the clock, the static test
# input, and the asynchronous resets, which have setup alone
STATIC_INPUTS = {"core_clk", "test_mode"}
RESET_INPUTS = {"rst_n", "s_axi_aresetn"}

INSERTION_ROWS = (["core_clk", "axi_clk"] + handoff_views.MACRO_GROUPS
                  + [f"branch_{label.replace(' ', '')}" for _, label in handoff_views.BRANCHES])


class CheckError(Exception):
    pass


def progress(text):
    print(f"check_views: {text}", flush=True)


def netlist_ports(path):
    with open(path) as handle:
        text = handle.read()
    module = re.search(r"^module ufd_tile\s*\((.*?)\);(.*?)^endmodule", text, re.M | re.S)
    if not module:
        raise CheckError(f"{path}: no module ufd_tile")
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\])?\s*([^;]+);",
                                              module.group(2), re.M):
        for name in (word.strip() for word in names.split(",")):
            if width:
                high, low = (int(value) for value in width[1:-1].split(":"))
                for index in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{index}]"] = direction
            else:
                ports[name] = direction
    instances = re.findall(r"^\s*([A-Za-z_]\w*)\s+(\S+)\s*\(", module.group(2), re.M)
    masters = {}
    for master, _ in instances:
        if master in ("input", "output", "inout", "wire"):
            continue
        masters[master] = masters.get(master, 0) + 1
    return ports, masters, text


def run_sta(part, **paths):
    env = dict(os.environ, CHECK_PART=part, **{key: value for key, value in paths.items()})
    result = subprocess.run(["sta", "-no_init", "-exit", os.path.join(ROOT, "scripts", "check_views.tcl")],
                            env=env, capture_output=True, text=True)
    text = result.stdout + result.stderr
    lines = re.findall(r"^CHECK (.*)$", text, re.M)
    for line in lines:
        progress(f"  {line}")
    if result.returncode != 0 or "done" not in lines:
        failed = [line for line in lines if line.startswith("FAIL")]
        raise CheckError(failed[0] if failed else f"the timer stopped: {text.strip()[-300:]}")
    return text


# each view

def check_gds(folder, views):
    import klayout.db as db
    path = os.path.join(folder, "ufd_tile.gds")
    layout = db.Layout()
    layout.read(path)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != ["ufd_tile"]:
        raise CheckError(f"top cells {tops}, not ufd_tile alone")
    top = layout.top_cell()
    width, height, _ = handoff_views.read_abstract(os.path.join(folder, "ufd_tile.lef"))
    box = top.dbbox()
    if box.left > 0 or box.bottom > 0 or box.right < width or box.top < height \
            or box.width() - width > 0.1 or box.height() - height > 0.1:
        raise CheckError(f"extent {box} does not match the outline {width} by {height} um")
    counts = {}
    for instance in top.each_inst():
        name = instance.cell.name
        if name.startswith("VIA"):
            continue
        counts[name] = counts.get(name, 0) + instance.cell_inst.size()
    # The kit has no layout of the SRAMs, so they stay empty cells of their own name.
    empty = sorted(name for name in counts if layout.cell(name).bbox().empty() and not name.startswith("fakeram"))
    if empty:
        raise CheckError(f"cells without layout: {', '.join(empty[:5])}")
    _, masters, _ = netlist_ports(os.path.join(folder, "ufd_tile_pg.v"))
    if counts != masters:
        differ = sorted(name for name in set(counts) | set(masters) if counts.get(name) != masters.get(name))
        raise CheckError(f"instances differ from the supply netlist for {', '.join(differ[:5])}")
    macros = sum(count for name, count in counts.items() if name.startswith("fakeram"))
    if macros != 19:
        raise CheckError(f"{macros} SRAM macros, not 19")
    return f"top ufd_tile, {sum(counts.values())} instances of {len(counts)} cells, {macros} SRAMs"


def check_netlist(folder, views):
    plain_ports, plain_masters, _ = netlist_ports(os.path.join(folder, "ufd_tile.v"))
    pg_ports, pg_masters, pg_text = netlist_ports(os.path.join(folder, "ufd_tile_pg.v"))
    physical = sorted(name for name in plain_masters if re.match(r"(TAPCELL|FILLER|DECAP)", name))
    if physical:
        raise CheckError(f"ufd_tile.v holds physical cells: {', '.join(physical)}")
    if not any(re.match(r"(TAPCELL|FILLER)", name) for name in pg_masters):
        raise CheckError("ufd_tile_pg.v holds no taps or fillers")
    for supply in ("VDD", "VSS"):
        if not re.search(rf"\.{supply}\({supply}\)", pg_text):
            raise CheckError(f"ufd_tile_pg.v connects no {supply} pin")
    logic = {name: count for name, count in pg_masters.items() if not re.match(r"(TAPCELL|FILLER|DECAP)", name)}
    if logic != plain_masters:
        raise CheckError("the two netlists differ in their logic cells")
    signal_pg = {name: direction for name, direction in pg_ports.items() if name not in ("VDD", "VSS")}
    if signal_pg != plain_ports:
        raise CheckError("the two netlists differ in their signal ports")
    run_sta("netlist", CHECK_NETLIST=os.path.join(folder, "ufd_tile.v"), CHECK_SDC="")
    return f"{sum(plain_masters.values())} logic instances, {len(plain_ports)} port bits"


def check_lef(folder, views):
    path = os.path.join(folder, "ufd_tile.lef")
    width, height, pins = handoff_views.read_abstract(path)
    ports, _, _ = netlist_ports(os.path.join(folder, "ufd_tile.v"))
    missing = sorted(set(ports) - set(pins))
    extra = sorted(set(pins) - set(ports) - handoff_views.SUPPLY_PINS)
    if missing or extra:
        raise CheckError(f"pins differ from the netlist: missing {missing[:3]}, extra {extra[:3]}")
    for name in ports:
        rule = next(((side, layers) for pattern, side, layers in PIN_SIDES if re.match(pattern, name)), None)
        if rule is None:
            raise CheckError(f"no side known for {name}")
        side, layers = rule
        for layer, (left, bottom, right, top) in pins[name]["shapes"]:
            touches = {"north": top >= height - 1e-6, "south": bottom <= 1e-6,
                       "west": left <= 1e-6, "east": right >= width - 1e-6}[side]
            if layer not in layers or not touches:
                raise CheckError(f"{name} on {layer} at ({left}, {bottom}) is not on the {side} edge in {sorted(layers)}")
    for supply in handoff_views.SUPPLY_PINS:
        shapes = pins.get(supply, {}).get("shapes", [])
        if not shapes:
            raise CheckError(f"no {supply} pin")
        for layer, (left, bottom, right, top) in shapes:
            if layer != handoff_views.SUPPLY_LAYER or min(right - left, top - bottom) < handoff_views.SLIVER_UM \
                    or left < 0 or bottom < 0 or right > width or top > height:
                raise CheckError(f"{supply} shape on {layer} at ({left}, {bottom}, {right}, {top}) is a sliver, "
                                 f"off {handoff_views.SUPPLY_LAYER} or outside the outline")
    with open(path) as handle:
        text = handle.read()
    obstruction = re.search(r"^  OBS\n(.*?)^  END$", text, re.M | re.S)
    if not obstruction:
        raise CheckError("no obstructions")
    areas = {}
    layer = None
    boxes = {}
    for line in obstruction.group(1).splitlines():
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"]:
            left, bottom, right, top = (float(value) for value in words[1:5])
            areas[layer] = areas.get(layer, 0.0) + (right - left) * (top - bottom)
            boxes.setdefault(layer, []).append((left, bottom, right, top))
    for layer in handoff_views.BLOCKED_LAYERS:
        share = areas.get(layer, 0.0) / (width * height)
        if share < 0.99:
            raise CheckError(f"obstructions cover {100 * share:.1f}% of {layer}, under 99%")
    for name, pin in pins.items():
        for layer, (left, bottom, right, top) in pin["shapes"]:
            for box in boxes.get(layer, []):
                if left < box[2] and box[0] < right and bottom < box[3] and box[1] < top:
                    raise CheckError(f"an obstruction on {layer} covers pin {name}")
    result = subprocess.run(["openroad", "-no_init", "-exit", "-threads", "1"], input=(
        f"read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef\n"
        f"read_lef {path}\n"
        f"set master [[ord::get_db] findMaster ufd_tile]\n"
        f"puts \"CHECK [llength [$master getMTerms]] pins\"\n"), capture_output=True, text=True)
    read = re.search(r"^CHECK (\d+) pins$", result.stdout, re.M)
    if result.returncode != 0 or not read or int(read.group(1)) != len(pins):
        raise CheckError(f"the layout tool did not read the abstract: {(result.stdout + result.stderr)[-300:]}")
    return (f"{width} by {height} um, {len(pins) - 2} signal pins on their edges, supplies on "
            f"{handoff_views.SUPPLY_LAYER}, obstructions on {handoff_views.BLOCKED_LAYERS[0]} to "
            f"{handoff_views.BLOCKED_LAYERS[-1]}")


def unread_inputs():
    with open(os.path.join(ROOT, "signoff", "ufd_tile.toml"), "rb") as handle:
        config = tomllib.load(handle)
    names = set()
    for entry in config.get("allow", []):
        if entry.get("what") == "unread_input":
            names.update(entry["names"])
    if not names:
        raise CheckError("no unread inputs listed in the sign-off configuration")
    return names


def is_unread(port, unread):
    return port in unread or port.split("[")[0] in unread


def check_liberty(folder, views):
    ports, _, _ = netlist_ports(os.path.join(folder, "ufd_tile.v"))
    unread = unread_inputs()
    models = [os.path.join(folder, f"ufd_tile_{corner}.lib") for corner in CORNERS]
    run_sta("models", CHECK_MODELS=" ".join(models))
    delays = {}
    for corner, path in zip(CORNERS, models):
        library = handoff_views.parse_liberty(path)
        voltage = float(library.attributes.get("nom_voltage", "nan"))
        temperature = float(library.attributes.get("nom_temperature", "nan"))
        if (voltage, temperature) != CORNER_CONDITIONS[corner]:
            raise CheckError(f"{os.path.basename(path)} states {voltage} V and {temperature} C, "
                             f"not the {corner.upper()} corner")
        pins = handoff_views.model_pins(library)
        if set(pins) - handoff_views.SUPPLY_PINS != set(ports):
            raise CheckError(f"{os.path.basename(path)} pins differ from the netlist")
        kinds = {timing.attributes.get("timing_type") for timing in pins["core_clk"].find("timing")}
        if "max_clock_tree_path" not in kinds:
            raise CheckError(f"{os.path.basename(path)} gives core_clk no clock tree path")
        for port, direction in sorted(ports.items()):
            pin = pins[port]
            if direction == "input":
                if port in STATIC_INPUTS or is_unread(port, unread):
                    continue
                needed = ["setup_rising"] if port in RESET_INPUTS else ["setup_rising", "hold_rising"]
            else:
                needed = ["rising_edge"]
            for kind in needed:
                value = handoff_views.model_arc(pin, "core_clk", kind, 5.0)
                if value is None:
                    raise CheckError(f"{os.path.basename(path)}: {port} has no {kind} arc to core_clk")
                if kind == "rising_edge":
                    delays.setdefault(port, {})[corner] = value
    # The slow view must be the slowest, which a session with several
    # corners loaded would break.
    for port, values in delays.items():
        if not values["ss"] > values["tt"] > values["ff"]:
            raise CheckError(f"{port} clock-to-output does not fall from SS to FF: {values}")
    return f"3 corners, arcs on every read port, clock-to-output falls from SS to FF on {len(delays)} outputs"


def spef_summary(path):
    nets = ends = 0
    header = {}
    with open(path) as handle:
        for number, line in enumerate(handle):
            if number < 30:
                found = re.match(r"^\*(SPEF|DESIGN|T_UNIT|C_UNIT|R_UNIT)\s+(.*)$", line)
                if found:
                    header[found.group(1)] = found.group(2).strip()
            if line.startswith("*D_NET"):
                nets += 1
            elif line.startswith("*END"):
                ends += 1
    return header, nets, ends


def check_spef(folder, views):
    digests = set()
    counts = set()
    for corner in CORNERS:
        path = os.path.join(folder, f"ufd_tile_{corner}.spef")
        header, nets, ends = spef_summary(path)
        if header.get("DESIGN", "").strip('"') != "ufd_tile" or "SPEF" not in header or "C_UNIT" not in header:
            raise CheckError(f"{os.path.basename(path)} has no SPEF header for ufd_tile")
        if nets < 1000 or nets != ends:
            raise CheckError(f"{os.path.basename(path)}: {nets} nets and {ends} ends")
        with open(path, "rb") as handle:
            digests.add(hashlib.sha256(handle.read()).hexdigest())
        counts.add(nets)
    if len(digests) != 1:
        raise CheckError("the corners' parasitics differ, though the kit has one set of RC rules")
    return f"3 corners, equal, {counts.pop()} nets each"


def check_sdc(folder, views):
    texts = {}
    for mode in ("func", "shift", "func_model"):
        with open(os.path.join(folder, f"ufd_tile_{mode}.sdc")) as handle:
            texts[mode] = handle.read()
    for mode in ("func", "shift"):
        if re.search(r"^\s*source\b", texts[mode], re.M):
            raise CheckError(f"ufd_tile_{mode}.sdc sources another file")
    expected = {"func": "axi_clk axi_clk_out core_clk", "shift": "core_clk", "func_model": "core_clk"}
    # The model variant is read on top of func, as the models were written.
    texts = [run_sta("sdc", CHECK_NETLIST=os.path.join(folder, "ufd_tile.v"),
                     CHECK_SDC=" ".join(os.path.join(folder, f"ufd_tile_{mode}.sdc") for mode in ("func", "func_model"))),
             run_sta("sdc", CHECK_NETLIST=os.path.join(folder, "ufd_tile.v"),
                     CHECK_SDC=os.path.join(folder, "ufd_tile_shift.sdc"))]
    text = "\n".join(texts)
    for mode, clocks in expected.items():
        if not re.search(rf"^CHECK constraints ufd_tile_{mode}\.sdc read, clocks {clocks}$", text, re.M):
            raise CheckError(f"ufd_tile_{mode}.sdc does not give the clocks {clocks}")

    # The kit's Liberty files warn about timing groups on outputs (1212).
    warnings = [line for line in re.findall(r"^Warning\b.*$", text, re.M) if " 1212:" not in line]
    if warnings:
        raise CheckError(f"the timer warned: {warnings[0]}")
    return "func, shift and the model variant read on the netlist"


def check_clock(folder, views):
    path = os.path.join(folder, "ufd_tile_clock_report.txt")
    with open(path) as handle:
        text = handle.read()
    header = re.search(r"^insertion\s+sinks\s+(.*)$", text, re.M)
    if not header:
        raise CheckError("no table header")
    columns = re.findall(r"(\w+) (latest|earliest)", header.group(1))
    if [corner for corner, kind in columns if kind == "latest"] != ["SS", "FF"]:
        raise CheckError(f"columns {header.group(1)} are not SS and FF")
    rows = {}
    for line in text.splitlines():
        if line.startswith("insertion_"):
            words = line.split()
            try:
                rows[words[0][len("insertion_"):]] = [float(value) for value in words[1:]]
            except ValueError:
                raise CheckError(f"unreadable row: {line}")
    for name in INSERTION_ROWS:
        values = rows.get(name)
        if values is None or len(values) != 1 + len(columns):
            raise CheckError(f"no full row for {name}")
        sinks, ss_latest, ss_earliest, ff_latest, ff_earliest = values
        if sinks < 1 or not 0 < ss_earliest <= ss_latest or not 0 < ff_earliest <= ff_latest \
                or ff_latest >= ss_latest:
            raise CheckError(f"row {name} is not a plausible insertion delay: {values}")
    return f"{len(rows)} rows at SS and FF"


def check_register(folder, views):
    path = os.path.join(folder, "ufd_tile_register_port.txt")
    with open(path) as handle:
        text = handle.read()
    verdict = re.search(r"^register-port arcs: (\d+) compared, (\d+) failed$", text, re.M)
    if not verdict or int(verdict.group(2)) != 0 or re.search(r"^FAIL", text, re.M):
        raise CheckError("the comparison failed or has no verdict")
    ports, _, _ = netlist_ports(os.path.join(folder, "ufd_tile.v"))
    unread = unread_inputs()
    rows = re.findall(r"^(SS|TT|FF)\s+(s_axi_\S+)\s+(\S+)\s", text, re.M)
    for port in ports:
        if port.startswith("s_axi_") and port != "s_axi_aresetn" and not is_unread(port, unread):
            for corner in ("SS", "TT", "FF"):
                if not any(row[0] == corner and row[1] == port for row in rows):
                    raise CheckError(f"no arc of {port} at {corner}")
    return f"{verdict.group(1)} arcs within {handoff_views.ARC_TOLERANCE_PS:g} ps of flat timing"


CHECKS = {
    "gds": check_gds,
    "netlist": check_netlist,
    "lef": check_lef,
    "liberty": check_liberty,
    "spef": check_spef,
    "sdc": check_sdc,
    "clock": check_clock,
    "register": check_register,
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dir", default="build/handoff", help="folder of the views")
    parser.add_argument("--views", default="", help="view files that must exist, space separated")
    parser.add_argument("--only", default=",".join(CHECKS), help="comma list of " + ", ".join(CHECKS))
    args = parser.parse_args()
    only = args.only.split(",")
    if set(only) - set(CHECKS):
        raise CheckError(f"unknown checks in {args.only}")

    failed = []
    for view in args.views.split():
        path = os.path.join(args.dir, view)
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            progress(f"{view} is missing or empty")
            failed.append(view)
        else:
            progress(f"{view} {os.path.getsize(path):,} bytes")
    for name in only:
        progress(f"reading back {name}")
        try:
            summary = CHECKS[name](args.dir, args.views)
            progress(f"PASS {name}: {summary}")
        except (CheckError, handoff_views.ViewError, OSError, ValueError, KeyError) as error:
            progress(f"FAIL {name}: {error}")
            failed.append(name)
    progress(f"{len(only) - len([name for name in failed if name in CHECKS])} of {len(only)} read-backs passed"
             + (f", failed: {', '.join(failed)}" if failed else ""))
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"check_views: FAIL: {error}", flush=True)
        sys.exit(1)
