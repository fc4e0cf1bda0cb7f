#!/usr/bin/env python3
"""Hand-off views of ufd_tile."""

import argparse
import re
import sys

CLOCK_PORTS = {"core_clk", "axi_clk_out"}
SUPPLY_PINS = {"VDD", "VSS"}
SUPPLY_LAYER = "M9"
BLOCKED_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8"]

# clearance kept free of obstruction around each signal pin, in um
PIN_CLEARANCE_UM = 0.1

# a supply shape narrower than this is the end of a strap, not a pin, in um
SLIVER_UM = 1.0

# model and flat arcs may differ by the table interpolation, in ps
ARC_TOLERANCE_PS = 2.0

MACRO_GROUPS = ["message_banks", "edge_banks", "vertex_banks", "boundary_lists", "peel_bitmap"]
BRANCHES = [("ingest", "ingest"), ("bp", "BP"), ("backend", "back end"), ("free", "free"), ("axi", "divider"),
            ("config", "register storage")]


class ViewError(Exception):
    pass


def progress(text):
    print(f"handoff_views: {text}", file=sys.stderr, flush=True)


# Liberty

TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+', re.S)


def tokens(text):
    for match in TOKEN.finditer(text):
        token = match.group(0)
        if token[0].isspace() or token.startswith("/*") or token == "\\\n":
            continue
        yield token


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse_liberty(path):
    with open(path) as handle:
        stream = list(tokens(handle.read()))
    position = 0

    def take():
        nonlocal position
        if position >= len(stream):
            raise ViewError(f"{path}: unexpected end of file")
        position += 1
        return stream[position - 1]

    def arguments():
        values = []
        while True:
            token = take()
            if token == ")":
                return values
            if token != ",":
                values.append(token.strip('"'))

    def body(group):
        while True:
            name = take()
            if name == "}":
                return
            token = take()
            if token == ":":
                value = take()
                while stream[position] != ";":
                    value += " " + take()
                take()
                group.attributes[name] = value.strip('"')
            elif token == "(":
                values = arguments()
                token = take()
                if token == "{":
                    child = Group(name, values)
                    body(child)
                    group.groups.append(child)
                elif token == ";":
                    group.complex.setdefault(name, []).append(values)
                else:
                    raise ViewError(f"{path}: unexpected {token!r} after {name}(...)")
            else:
                raise ViewError(f"{path}: unexpected {token!r} after {name}")

    kind = take()
    if kind != "library" or take() != "(":
        raise ViewError(f"{path}: no library group")
    library = Group(kind, arguments())
    if take() != "{":
        raise ViewError(f"{path}: no library body")
    body(library)
    return library


def numbers(text):
    return [float(value) for value in text.replace('"', "").split(",")]


def model_pins(library, cell_name="ufd_tile"):
    cells = [cell for cell in library.find("cell") if cell.args == [cell_name]]
    if len(cells) != 1:
        raise ViewError(f"library {library.args} has no single cell {cell_name}")
    pins = {}
    for group in cells[0].groups:
        members = group.find("pin") if group.kind == "bus" else [group] if group.kind == "pin" else []
        for pin in members:
            pins[pin.args[0]] = pin
    return pins


def model_arc(pin, related, kind, load_ff, edge=None):
    """Worst value of one arc of a pin over rise and fall, or at one edge of the pin, or None."""
    tables = {"rise": ("rise_constraint", "cell_rise"), "fall": ("fall_constraint", "cell_fall")}
    wanted = tables[edge] if edge else tables["rise"] + tables["fall"]
    values = []
    for timing in pin.find("timing"):
        if timing.attributes.get("related_pin") != related or timing.attributes.get("timing_type") != kind:
            continue
        for table in timing.groups:
            if table.kind not in wanted:
                continue
            points = numbers(table.complex["values"][0][0])
            if "index_1" not in table.complex:
                values.append(points[0])
                continue
            index = numbers(table.complex["index_1"][0][0])
            if load_ff <= index[0]:
                low, high = 0, 1
            elif load_ff >= index[-1]:
                low, high = len(index) - 2, len(index) - 1
            else:
                high = next(position for position, value in enumerate(index) if value >= load_ff)
                low = high - 1
            share = (load_ff - index[low]) / (index[high] - index[low])
            values.append(points[low] + share * (points[high] - points[low]))
    return max(values) if values else None


# abstract clean-up

def read_abstract(path):
    with open(path) as handle:
        text = handle.read()
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M)
    if not size:
        raise ViewError(f"{path}: no SIZE")
    pins = {}
    for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1$", text, re.M | re.S):
        name, block = match.group(1), match.group(2)
        direction = re.search(r"DIRECTION (\S+) ;", block)
        use = re.search(r"USE (\S+) ;", block)
        shapes = []
        layer = None
        for line in block.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                shapes.append((layer, tuple(float(value) for value in words[1:5])))
        pins[name] = {"direction": direction.group(1) if direction else "INOUT",
                      "use": use.group(1) if use else "SIGNAL", "shapes": shapes}
    if not pins:
        raise ViewError(f"{path}: no pins")
    return float(size.group(1)), float(size.group(2)), pins


def obstruction_rectangles(width, height, keep_free):
    """Rectangles of the outline less the keep-free boxes, in um."""
    import klayout.db as db
    dbu = 0.001
    scale = lambda value: int(round(value / dbu))
    region = db.Region(db.Box(0, 0, scale(width), scale(height)))
    holes = db.Region()
    for left, bottom, right, top in keep_free:
        holes.insert(db.Box(scale(left), scale(bottom), scale(right), scale(top)))
    region -= holes
    boxes = []
    for polygon in region.each_merged():
        for piece in polygon.decompose_trapezoids(db.Polygon.TD_htrapezoids):
            box = piece.bbox()
            if not piece.is_box():
                raise ViewError("an obstruction piece is not a rectangle")
            boxes.append(tuple(value * dbu for value in (box.left, box.bottom, box.right, box.top)))
    return boxes


def clean_abstract(abstract, output):
    width, height, pins = read_abstract(abstract)
    progress(f"abstract {width} by {height} um with {len(pins)} pins")
    lines = ["VERSION 5.8 ;", 'BUSBITCHARS "[]" ;', 'DIVIDERCHAR "/" ;', "UNITS",
             "  DATABASE MICRONS 1000 ;", "END UNITS", "", "MACRO ufd_tile", "  CLASS BLOCK ;",
             "  ORIGIN 0 0 ;", "  FOREIGN ufd_tile 0 0 ;", f"  SIZE {width:g} BY {height:g} ;"]
    keep_free = {layer: [] for layer in BLOCKED_LAYERS}
    dropped = 0

    # signal pins as the layout has them
    for name in sorted(pins, key=lambda pin: pin not in SUPPLY_PINS):
        pin = pins[name]
        shapes = pin["shapes"]
        if name in SUPPLY_PINS:
            # keep the M9 straps, cut to the outline
            kept = []
            for layer, (left, bottom, right, top) in shapes:
                box = (max(left, 0.0), max(bottom, 0.0), min(right, width), min(top, height))
                if layer != SUPPLY_LAYER or min(box[2] - box[0], box[3] - box[1]) < SLIVER_UM:
                    dropped += 1
                    continue
                kept.append((layer, box))
            if not kept:
                raise ViewError(f"no {SUPPLY_LAYER} strap left on {name}")
            shapes = kept
            use = "POWER" if name == "VDD" else "GROUND"
        else:
            if not shapes:
                raise ViewError(f"pin {name} has no shape")
            for layer, box in shapes:
                if layer in keep_free:
                    left, bottom, right, top = box
                    keep_free[layer].append((left - PIN_CLEARANCE_UM, bottom - PIN_CLEARANCE_UM,
                                             right + PIN_CLEARANCE_UM, top + PIN_CLEARANCE_UM))
            use = "CLOCK" if name in CLOCK_PORTS else "SIGNAL"
        lines += [f"  PIN {name}", f"    DIRECTION {pin['direction']} ;", f"    USE {use} ;", "    PORT"]
        for layer in sorted({layer for layer, _ in shapes}):
            lines.append(f"      LAYER {layer} ;")
            for shape_layer, box in shapes:
                if shape_layer == layer:
                    lines.append("        RECT " + " ".join(f"{value:.3f}" for value in box) + " ;")
        lines += ["    END", f"  END {name}"]
    progress(f"dropped {dropped} supply shapes off {SUPPLY_LAYER} or at strap ends")

    # obstructions, with the pins cut out
    lines.append("  OBS")
    for layer in BLOCKED_LAYERS:
        boxes = obstruction_rectangles(width, height, keep_free[layer])
        lines.append(f"    LAYER {layer} ;")
        for box in boxes:
            lines.append("      RECT " + " ".join(f"{value:.3f}" for value in box) + " ;")
        progress(f"{layer}: {len(boxes)} obstruction rectangles around {len(keep_free[layer])} pins")
    lines += ["  END", "END ufd_tile", "", "END LIBRARY", ""]
    with open(output, "w") as handle:
        handle.write("\n".join(lines))
    progress(f"wrote {output}")


# clock report

def read_results(path):
    with open(path, errors="replace") as handle:
        text = handle.read()
    if not re.search(r"^measure: done$", text, re.M):
        raise ViewError(f"{path}: the clock session did not finish")
    return dict(re.findall(r"^RESULT (\S+) (\S+)$", text, re.M))


def clock_report(logs, layout):
    results = {}
    for entry in logs:
        corner, path = entry.split("=", 1)
        results[corner] = read_results(path)
        for name in ("unclocked_sinks", "unknown_branch_sinks"):
            if results[corner].get(name) != "0":
                raise ViewError(f"{path}: {name} is {results[corner].get(name)}, not 0")
    corners = list(results)
    rows = [("core_clk", "clock_core_clk"), ("axi_clk", "clock_axi_clk")]
    rows += [(group, f"macro_{group}") for group in MACRO_GROUPS]
    rows += [(f"branch_{label.replace(' ', '')}", f"branch_{key}") for key, label in BRANCHES]
    header = f"{'insertion':30} {'sinks':>6}"
    for corner in corners:
        header += f" {corner.upper() + ' latest':>12} {corner.upper() + ' earliest':>12}"
    out = [f"Insertion delay of ufd_tile in ps, rising edge at the core_clk pin to each sink's clock pin,",
           f"with 5% OCV, on {layout}, corners {', '.join(c.upper() for c in corners)}", "", header]
    for label, key in rows:
        sinks = {results[corner].get(f"{key}_sinks") for corner in corners}
        if len(sinks) != 1 or None in sinks:
            raise ViewError(f"{key}: sink counts differ between corners or are missing: {sinks}")
        line = f"insertion_{label:20} {sinks.pop():>6}"
        for corner in corners:
            try:
                latest = float(results[corner][f"{key}_insertion_ps"])
                earliest = float(results[corner][f"{key}_earliest_ps"])
            except (KeyError, ValueError):
                raise ViewError(f"{key}: no insertion delay at {corner}")
            line += f" {latest:12.1f} {earliest:12.1f}"
        out.append(line)
    for group in MACRO_GROUPS:
        out.append(f"branch of {group}: {results[corners[0]].get(f'macro_{group}_branch', '?')}")
    print("\n".join(out))


# register-port arcs, model against flat timing

def flat_arcs(log):
    with open(log, errors="replace") as handle:
        text = handle.read()
    if not re.search(r"^handoff: done$", text, re.M):
        raise ViewError(f"{log}: the corner session did not finish")
    arcs = {}
    for label, port, arc, edge, value in re.findall(r"^FLAT (\S+) (\S+) (\S+) (\S+) (\S+)$", text, re.M):
        arcs[(label, port, arc, edge)] = float(value)
    if not arcs:
        raise ViewError(f"{log}: no flat register-port arcs")
    return arcs


MODEL_KIND = {"setup": "setup_rising", "hold": "hold_rising",
              "clock_to_output": "rising_edge", "clock_to_output_min": "rising_edge"}


def register_report(corners):
    rows = []
    failures = []
    for corner, log, library_path in corners:
        flat = flat_arcs(log)
        pins = model_pins(parse_liberty(library_path))
        ports = sorted({key[1] for key in flat} | {name for name in pins if name.startswith("s_axi_")},
                       key=lambda name: [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)])
        for port in ports:
            pin = pins.get(port)
            if pin is None:
                failures.append(f"{corner}: {port} is not in the model")
                continue
            output = pin.attributes.get("direction") == "output"
            load = float(pin.attributes.get("capacitance", 0)) if output else 0.0
            arcs = ("clock_to_output", "clock_to_output_min") if output else ("setup", "hold")
            for arc in arcs:
                # judge each edge, and show the worst of the two
                judged = arc != "clock_to_output_min"
                pick = min if arc == "clock_to_output_min" else max
                shown = []
                for edge in ("rise", "fall"):
                    model = model_arc(pin, "core_clk", MODEL_KIND[arc], load, edge)
                    plain = flat.get(("plain", port, arc, edge))
                    ocv = flat.get(("ocv", port, arc, edge))
                    if model is None and plain is None:
                        continue
                    if model is None or plain is None:
                        failures.append(f"{corner}: {port} {arc} {edge} only in the "
                                        f"{'flat timing' if model is None else 'model'}")
                    elif judged and abs(model - plain) > ARC_TOLERANCE_PS:
                        failures.append(f"{corner}: {port} {arc} {edge} model {model:.1f} against flat {plain:.1f} ps")
                    shown.append((model, plain, ocv))
                if shown:
                    worst = [pick(values) if values else None
                             for values in ([value for value in column if value is not None] for column in zip(*shown))]
                    rows.append((corner, port, arc, *worst, judged))
    out = [f"Register-port arcs of ufd_tile in ps, from the core_clk edge at which axi_clk_out rises,",
           f"worst of rise and fall, each judged alone; outputs at the load of their own wire, as the flat",
           f"session sees them.",
           f"'flat' is the block's own timing without derates, as the model writer takes it, and",
           f"'flat OCV' with the 5% derates of sign-off. The model has no minimum clock-to-output,",
           f"so its row compares the maximum and is not judged.", "",
           f"{'corner':6} {'port':18} {'arc':20} {'model':>8} {'flat':>8} {'flat OCV':>9} {'model-flat':>10}"]
    for corner, port, arc, model, plain, ocv, judged in rows:
        show = lambda value: "-" if value is None else f"{value:.1f}"
        delta = "-" if model is None or plain is None else f"{model - plain:+.1f}"
        out.append(f"{corner.upper():6} {port:18} {arc:20} {show(model):>8} {show(plain):>8} {show(ocv):>9} "
                   f"{delta:>10}{'' if judged else ' (not judged)'}")
    out.append("")
    if failures:
        out += [f"FAIL {line}" for line in failures]
    out.append(f"register-port arcs: {len(rows)} compared, {len(failures)} failed")
    print("\n".join(out))
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    lef = commands.add_parser("lef", help="clean up the abstract")
    lef.add_argument("abstract")
    lef.add_argument("output")
    clock = commands.add_parser("clock", help="insertion delay report")
    clock.add_argument("--log", action="append", required=True, help="CORNER=measurement log")
    clock.add_argument("--layout", required=True)
    register = commands.add_parser("register", help="register-port arcs against flat timing")
    register.add_argument("--corner", action="append", required=True, help="CORNER=session log=Liberty")
    args = parser.parse_args()

    if args.command == "lef":
        clean_abstract(args.abstract, args.output)
        return 0
    if args.command == "clock":
        clock_report(args.log, args.layout)
        return 0
    corners = [entry.split("=") for entry in args.corner]
    if any(len(entry) != 3 for entry in corners):
        raise ViewError("--corner takes CORNER=LOG=LIBERTY")
    return register_report(corners)


if __name__ == "__main__":
    try:
        sys.exit(main())
    except ViewError as error:
        print(f"handoff_views: FAIL: {error}", file=sys.stderr, flush=True)
        sys.exit(1)
