#!/usr/bin/env python3
# Layout picture by unit

import os
import re
import sys
import time

import klayout.db as db
import klayout.lay as lay

# cell classes in legend order
CLASSES = [
    ("ingest", "Ingest", "#4e79a7"),
    ("bp", "BP", "#f28e2b"),
    ("growth", "Growth", "#59a14f"),
    ("union_find", "Union-find", "#b07aa1"),
    ("peel", "Peeling", "#e15759"),
    ("control", "Sequencer", "#17becf"),
    ("register_port", "Register port", "#d4b000"),
    ("clock_reset", "Clocks and resets", "#000000"),
    ("top", "Top level", "#8c564b"),
    ("clock_tree", "Clock tree", "#6e6e6e"),
    ("buffer", "Repair cells", "#b4b4b4"),
    ("tap", "Taps, end caps", "#d2d2d2"),
    ("fill", "Fill", "#ededed"),
    ("eco", "ECO cells", "#ff00ff"),
    ("spare", "Spare cells", "#00c8c8"),
    ("unmatched", "Unmatched", "#00ff00"),
]

# instance name prefixes by class, first match wins
# Cells that a functional ECO creates are named eco_NAME_N, in their unit or
# at the top level, and are shown as one class.
# The flat names keep the hierarchy (bp.lanes[9].lane...), and the lattice
# instances count with the unit that holds them. Cells that synthesis
# names at the top level or inside the SRAM wrappers carry the tile's bank
# request merge, so they form the top-level class.
UNIT_PREFIXES = [
    (r"(\w+\.)*eco_[a-z]+_[a-z]*\d+$", "eco"),
    (r"spare_\d+_", "spare"),
    (r"ingest\.", "ingest"),
    (r"bp\.", "bp"),
    (r"grow\.uf\.", "union_find"),
    (r"grow\.", "growth"),
    (r"peel\.", "peel"),
    (r"ctrl\.", "control"),
    (r"axi_regs\.", "register_port"),
    (r"clkrst\.", "clock_reset"),
    (r"g_(message|edge|vertex|list)_bank\[\d+\]\.bank\.", "top"),
    (r"bitmap_bank\.", "top"),
    (r"gate_test_enable_or$", "top"),
    (r"_\d+_(_\d+)?$", "top"),
    (r"clkbuf_", "clock_tree"),
    (r"clkload\d+$", "clock_tree"),
    (r"(rebuffer|hold|input|output|load_slew|split|wire|remap|max_cap)\d+$", "buffer"),
    (r"\w+_port\d+$", "buffer"),
    (r"scan_out_turn\d+$", "buffer"),
    (r"TAP_", "tap"),
    (r"PHY_EDGE_", "tap"),
    (r"FILLER_", "fill"),
]
PREFIX_MATCH = re.compile("|".join(f"(?P<c{index}>{pattern})" for index, (pattern, _) in enumerate(UNIT_PREFIXES)))
PREFIX_CLASS = {f"c{index}": key for index, (_, key) in enumerate(UNIT_PREFIXES)}

# macro bank groups
MACRO_GROUPS = [
    (r"g_message_bank\[(\d+)\]\.bank\.macro$", "message", "Message banks", "#c05800"),
    (r"g_edge_bank\[(\d+)\]\.bank\.macro$", "edge", "Edge banks", "#2e7d32"),
    (r"g_vertex_bank\[(\d+)\]\.bank\.macro$", "vertex", "Vertex banks", "#6a3d9a"),
    (r"g_list_bank\[(\d+)\]\.bank\.macro$", "list", "Boundary lists", "#1f5fa8"),
    (r"bitmap_bank\.macro$", "peel bitmap", "Peel bitmap", "#b2182b"),
]

# root clock gates by branch
ROOT_GATES = {
    "clkrst.ingest_gate.gate_cell": "ingest gate",
    "clkrst.bp_gate.gate_cell": "BP gate",
    "clkrst.backend_gate.gate_cell": "back-end gate",
    "clkrst.axi_gate.gate_cell": "divider gate (axi_clk)",
    "clkrst.config_gate.gate_cell": "register storage gate",
}
GATE_MASTER = "ICGx2_ASAP7_75t_L"
CLOCK_PINS = ("core_clk", "axi_clk_out")

PIN_COLOURS = {"INPUT": "#1f3a93", "OUTPUT": "#c0392b", "INOUT": "#404040"}
PICTURE_HEIGHT = 900

COMPONENT_LINE = re.compile(
    r"^\s*-\s+(\S+)\s+(\S+)(?:\s+\+\s+SOURCE\s+\w+)?"
    r"(?:\s+\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)|\s+\+\s+(UNPLACED))?\s*;\s*$")
PIN_HEADER = re.compile(r"^\s*-\s+(\S+)\s+\+\s+NET\s+(\S+)((?:\s+\+\s+(?:SPECIAL|DIRECTION\s+\w+|USE\s+\w+))*)\s*(;)?\s*$")
PIN_PORT = re.compile(r"^\s*\+\s+PORT\s*$")
PIN_LAYER = re.compile(
    r"^\s*\+\s+LAYER\s+\S+(?:\s+MASK\s+\d+)?\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(;)?\s*$")
PIN_PLACEMENT = re.compile(r"^\s*\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)\s*(;)?\s*$")

# DEF orientations as rotation and mirror
ORIENTATIONS = {
    "N": (0, False), "W": (1, False), "S": (2, False), "E": (3, False),
    "FN": (2, True), "FS": (0, True), "FW": (1, True), "FE": (3, True),
}


class PictureError(Exception):
    pass


def progress(text):
    print(f"layout_image: {text}", flush=True)


def read_lef_sizes(paths):
    sizes = {}
    blocks = set()
    for path in paths:
        if not os.path.isfile(path):
            raise PictureError(f"missing LEF {path}")
        master = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    master = words[1]
                elif master and len(words) >= 4 and words[0] == "SIZE":
                    sizes[master] = (float(words[1]), float(words[3]))
                elif master and words[:2] == ["CLASS", "BLOCK"]:
                    blocks.add(master)
                elif master and words[:2] == ["END", master]:
                    master = None
    return sizes, blocks


def new_pin(match):
    attributes = match.group(3)
    direction = re.search(r"DIRECTION\s+(\w+)", attributes)
    use = re.search(r"USE\s+(\w+)", attributes)
    return {
        "name": match.group(1).replace("\\", ""),
        "direction": direction.group(1) if direction else "INPUT",
        "power": "SPECIAL" in attributes or (use is not None and use.group(1) in ("POWER", "GROUND")),
        "ports": [],
    }


def read_def(path):
    if not os.path.isfile(path):
        raise PictureError(f"{path} does not exist")
    design = {"name": None, "units": None, "die": None, "components": [], "pins": []}
    expected = {}
    done = set()
    section = None
    pin = None

    # read up to the end of COMPONENTS and PINS, and no further
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue

            if section is None:
                if words[0] == "DESIGN" and len(words) >= 2:
                    design["name"] = words[1]
                elif words[0] == "UNITS" and len(words) >= 4:
                    design["units"] = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                    if len(numbers) != 4:
                        raise PictureError(f"{path}:{number}: DIEAREA is not a rectangle")
                    design["die"] = db.Box(*numbers)
                elif words[0] in ("COMPONENTS", "PINS") and len(words) == 3:
                    section = words[0]
                    expected[section] = int(words[1])
                continue

            if words == ["END", section]:
                if pin is not None:
                    raise PictureError(f"{path}:{number}: pin {pin['name']} has no closing semicolon")
                found = len(design["components"] if section == "COMPONENTS" else design["pins"])
                if found != expected[section]:
                    raise PictureError(f"{path}:{number}: {section} declares {expected[section]} entries, {found} read")
                done.add(section)
                section = None
                if done == {"COMPONENTS", "PINS"}:
                    break
                continue

            # one component a line
            if section == "COMPONENTS":
                match = COMPONENT_LINE.match(line)
                if not match:
                    raise PictureError(f"{path}:{number}: unparsed COMPONENTS line: {line.strip()[:120]}")
                name, master, status, x, y, orientation, unplaced = match.groups()
                if status and orientation not in ORIENTATIONS:
                    raise PictureError(f"{path}:{number}: unknown orientation {orientation}")
                location = (int(x), int(y), orientation) if status else None
                design["components"].append((name.replace("\\", ""), master, location))
                continue

            # pins, a header line and then ports, shapes and placements
            closed = None
            header = PIN_HEADER.match(line)
            shape = PIN_LAYER.match(line)
            placement = PIN_PLACEMENT.match(line)
            if header and pin is None:
                pin = new_pin(header)
                closed = header.group(4)
            elif pin is not None and PIN_PORT.match(line):
                pin["ports"].append({"shapes": [], "placement": None})
            elif pin is not None and shape:
                if not pin["ports"]:
                    pin["ports"].append({"shapes": [], "placement": None})
                pin["ports"][-1]["shapes"].append(db.Box(*[int(value) for value in shape.groups()[:4]]))
                closed = shape.group(5)
            elif pin is not None and placement:
                if placement.group(3) not in ORIENTATIONS:
                    raise PictureError(f"{path}:{number}: unknown orientation {placement.group(3)}")
                if not pin["ports"]:
                    pin["ports"].append({"shapes": [], "placement": None})
                pin["ports"][-1]["placement"] = (int(placement.group(1)), int(placement.group(2)), placement.group(3))
                closed = placement.group(4)
            else:
                raise PictureError(f"{path}:{number}: unparsed PINS line: {line.strip()[:120]}")
            if closed:
                design["pins"].append(pin)
                pin = None

    for key, statement in (("units", "UNITS"), ("die", "DIEAREA")):
        if design[key] is None:
            raise PictureError(f"{path} has no {statement}")
    for statement in ("COMPONENTS", "PINS"):
        if statement not in expected:
            raise PictureError(f"{path} has no {statement} section")
        if statement not in done:
            raise PictureError(f"{path} ends inside its {statement} section")
    return design


def component_box(master, location, sizes, units):
    width, height = sizes[master]
    x, y, orientation = location
    if orientation in ("W", "E", "FW", "FE"):
        width, height = height, width
    return db.Box(x, y, x + round(width * units), y + round(height * units))


def pin_point(pin):
    for port in pin["ports"]:
        if port["placement"] and port["shapes"]:
            x, y, orientation = port["placement"]
            rotation, mirror = ORIENTATIONS[orientation]
            return db.Trans(rotation, mirror, x, y) * port["shapes"][0].center()
    raise PictureError(f"pin {pin['name']} has no placed shape")


class Picture:

    def __init__(self, units):
        self.layout = db.Layout()
        self.layout.dbu = 1.0 / units
        self.um = units
        self.cell = self.layout.create_cell("picture")
        self.styles = []
        self.taken = []
        self.font = db.TextGenerator.default_generator()

    def layer(self, fill, frame=None, width=1):
        index = self.layout.layer(len(self.styles) + 1, 0)
        self.styles.append((index, fill, frame or fill, width))
        return index

    def insert(self, layer, shape):
        self.cell.shapes(layer).insert(shape)

    def outline(self, layer, box, width_um):
        width = round(width_um * self.um)
        self.insert(layer, db.Region(box) - db.Region(box.enlarged(-width, -width)))

    def text(self, string, height_um, rotate=False):
        # KLayout's built-in font has capitals only and is 0.8 um high at magnification 1.
        region = self.font.text(string, self.layout.dbu, height_um / 0.8)
        if rotate:
            region = region.transformed(db.Trans(1, False, 0, 0))
        return region

    def put_text(self, layer, region, x, y, anchor="left"):
        box = region.bbox()
        offsets = {"left": box.left, "right": box.right, "centre": box.center().x}
        region = region.moved(round(x - offsets[anchor]), round(y - box.center().y))
        self.insert(layer, region)
        self.taken.append(region.bbox())
        return region.bbox()

    def free(self, box):
        return not any(box.overlaps(other) for other in self.taken)

    def render(self, path, target_um, height):
        view = lay.LayoutView()
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.set_config("text-visible", "false")
        index = view.show_layout(self.layout, False)
        for layer_index, fill, frame, width in self.styles:
            properties = lay.LayerPropertiesNode()
            properties.source_layer_index = layer_index
            properties.source_cellview = index
            properties.fill_color = int(fill[1:], 16) | 0xff000000
            properties.frame_color = int(frame[1:], 16) | 0xff000000
            properties.dither_pattern = 0
            properties.width = width
            view.insert_layer(view.end_layers(), properties)
        view.max_hier()
        width = round(height * target_um.width() / target_um.height())
        view.save_image_with_options(path, width, height, 0, 2, 0, target_um, False)
        return width


def main():
    if len(sys.argv) != 3:
        raise PictureError("usage: layout_image.py DESIGN.def OUT.png")
    def_path, png_path = sys.argv[1], sys.argv[2]
    started = time.time()

    # read the cell and macro sizes
    if "FLOW_HOME" not in os.environ:
        raise PictureError("FLOW_HOME is not set")
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
    lef_files = [os.path.join(platform, f"asap7sc7p5t_28_{flavour}_1x_220121a.lef") for flavour in ("L", "R", "SL")]
    lef_files += [os.path.join(platform, name) for name in ("fakeram_256x64.lef", "fakeram7_256x32.lef")]
    sizes, blocks = read_lef_sizes(lef_files)

    # read the design
    progress(f"reading {def_path}")
    design = read_def(def_path)
    units = design["units"]
    die = design["die"]
    progress(f"{len(design['components'])} components and {len(design['pins'])} pins read in {time.time() - started:.1f} s")
    missing = sorted({master for _, master, _ in design["components"] if master not in sizes})
    if missing:
        raise PictureError(f"no LEF size for {', '.join(missing[:5])}")

    picture = Picture(units)
    um = units

    # standard cells by class
    # Fill and taps take the first layers, so that every other layer covers them.
    class_layers = {key: picture.layer(colour) for key, _, colour in reversed(CLASSES)}
    counts = {key: 0 for key, _, _ in CLASSES}
    unmatched = []
    unplaced = 0
    macros = []
    gates = {}
    inner_gates = []
    spare_groups = {}
    revision_ties = []
    for name, master, location in design["components"]:
        if location is None:
            unplaced += 1
            continue
        box = component_box(master, location, sizes, units)
        if master in blocks:
            macros.append((name, box))
            continue
        if master == GATE_MASTER:
            if name in ROOT_GATES:
                gates[name] = box
            else:
                inner_gates.append(box)
        group = re.match(r"spare_(\d+)_([a-z0-9]+)_\d+$", name)
        if group:
            spare_groups.setdefault(group.group(1), []).append((group.group(2), box))
        if re.search(r"metal_rev\.(low|high)\d+$", name.replace("\\", "")):
            revision_ties.append(box)
        match = PREFIX_MATCH.match(name)
        key = PREFIX_CLASS[match.lastgroup] if match else "unmatched"
        if not match:
            unmatched.append(name)
        counts[key] += 1
        picture.insert(class_layers[key], box)
    progress(f"{sum(counts.values())} placed cells, {unplaced} unplaced, {len(macros)} macros")
    for key, label, _ in CLASSES:
        progress(f"  {label:18s} {counts[key]:7d}")
    progress(f"unmatched cells: {counts['unmatched']}")
    for name in unmatched[:10]:
        progress(f"  unmatched: {name}")

    # macros outlined by bank group
    macro_fill = picture.layer("#f7f7f7")
    group_layers = {short: picture.layer(colour) for _, short, _, colour in MACRO_GROUPS}
    group_layers["unmatched"] = picture.layer("#ff00ff")
    group_counts = {short: 0 for short in group_layers}
    macro_text = picture.layer("#202020")
    for name, box in macros:
        picture.insert(macro_fill, box)
        caption, group = name, "unmatched"
        for pattern, short, _, _ in MACRO_GROUPS:
            match = re.match(pattern, name)
            if match:
                caption = f"{short} {match.group(1)}" if match.groups() else short
                group = short
                break
        group_counts[group] += 1
        picture.outline(group_layers[group], box, 0.8)
        picture.put_text(macro_text, picture.text(caption, 3.2, rotate=True), box.center().x, box.center().y, "centre")
    progress("macros: " + ", ".join(f"{short} {count}" for short, count in group_counts.items()))
    if group_counts["unmatched"]:
        progress(f"unmatched macros: {group_counts['unmatched']}")

    # die outline, title and size
    die_layer = picture.layer("#000000")
    picture.outline(die_layer, die, 0.5)
    label_layer = picture.layer("#000000")
    picture.put_text(label_layer, picture.text(f"die {die.width() / um:.3f} x {die.height() / um:.3f} um", 4.0),
                     die.center().x, die.bottom - 7 * um, "centre")
    picture.put_text(label_layer, picture.text(f"{design['name'] or 'design'}  {os.path.basename(def_path)}", 4.5),
                     die.left, die.top + 9 * um)

    # signal pins as ticks outside their side
    pin_layers = {direction: picture.layer(colour) for direction, colour in PIN_COLOURS.items()}
    sides = {"north": 0, "south": 0, "west": 0, "east": 0}
    directions = {direction: 0 for direction in PIN_COLOURS}
    clock_points = {}
    tick = round(2.5 * um)
    half = round(0.3 * um)
    for pin in design["pins"]:
        if pin["power"]:
            continue
        point = pin_point(pin)
        distances = {"west": point.x - die.left, "east": die.right - point.x,
                     "south": point.y - die.bottom, "north": die.top - point.y}
        side = min(distances, key=distances.get)
        sides[side] += 1
        direction = pin["direction"] if pin["direction"] in PIN_COLOURS else "INOUT"
        directions[direction] += 1
        ticks = {
            "north": db.Box(point.x - half, die.top, point.x + half, die.top + tick),
            "south": db.Box(point.x - half, die.bottom - tick, point.x + half, die.bottom),
            "west": db.Box(die.left - tick, point.y - half, die.left, point.y + half),
            "east": db.Box(die.right, point.y - half, die.right + tick, point.y + half),
        }
        picture.insert(pin_layers[direction], ticks[side])
        if pin["name"] in CLOCK_PINS:
            clock_points[pin["name"]] = (point, side)
    progress("signal pins: " + ", ".join(f"{side} {count}" for side, count in sides.items()))
    for name in CLOCK_PINS:
        if name not in clock_points:
            raise PictureError(f"no clock pin {name}")

    # clock pins, an arrow and a label each
    clock_layer = picture.layer("#000000")
    label_back = picture.layer("#ffffff", "#000000")
    label_front = picture.layer("#000000")
    size = round(2.0 * um)
    for name, (point, side) in clock_points.items():
        outward = {"north": (0, 1), "south": (0, -1), "west": (-1, 0), "east": (1, 0)}[side]
        edge = db.Point(die.left if side == "west" else die.right if side == "east" else point.x,
                        die.top if side == "north" else die.bottom if side == "south" else point.y)
        base = db.Point(edge.x + outward[0] * 2 * size, edge.y + outward[1] * 2 * size)
        across = db.Vector(outward[1] * size, outward[0] * size)
        picture.insert(clock_layer, db.Polygon([edge, base + across, base - across]))
        region = picture.text(name, 3.4)
        if side in ("north", "south"):
            bounds = picture.put_text(label_front, region, point.x + 3 * size, base.y, "left")
        elif side == "west":
            bounds = picture.put_text(label_front, region, die.left + 2 * um, point.y, "left")
        else:
            bounds = picture.put_text(label_front, region, die.right - 2 * um, point.y, "right")
        picture.insert(label_back, bounds.enlarged(round(0.8 * um), round(0.8 * um)))

    # root clock gates, labels placed clear of the others
    missing = sorted(set(ROOT_GATES) - set(gates))
    if missing:
        raise PictureError(f"no root clock gate {', '.join(missing)}")
    gate_layer = picture.layer("#000000", "#ffffff", 2)
    size = round(2.2 * um)
    gap = round(1.5 * um)
    for name, box in sorted(gates.items()):
        centre = box.center()
        diamond = db.Polygon([centre + db.Vector(-size, 0), centre + db.Vector(0, size),
                              centre + db.Vector(size, 0), centre + db.Vector(0, -size)])
        picture.insert(gate_layer, diamond)
        picture.taken.append(diamond.bbox())
    for name, box in sorted(gates.items()):
        centre = box.center()
        region = picture.text(ROOT_GATES[name], 3.2)
        candidates = []
        for shift in (0, 5, -5, 10, -10, 15, -15):
            y = centre.y + round(shift * um)
            candidates.append((centre.x + size + gap, y, "left"))
            candidates.append((centre.x - size - gap, y, "right"))
        for x, y, anchor in candidates:
            trial = region.moved(round(x - (region.bbox().left if anchor == "left" else region.bbox().right)),
                                 round(y - region.bbox().center().y)).bbox()
            if die.contains(trial.p1) and die.contains(trial.p2) and picture.free(trial.enlarged(round(1.2 * um), round(1.2 * um))):
                break
        else:
            x, y, anchor = candidates[0]
        bounds = picture.put_text(label_front, region, x, y, anchor)
        picture.insert(label_back, bounds.enlarged(round(0.8 * um), round(0.8 * um)))
        if y != centre.y:
            leader_x = bounds.left if anchor == "left" else bounds.right
            picture.insert(label_front, db.Path([centre, db.Point(leader_x, y)], round(0.3 * um)))
        progress(f"root {ROOT_GATES[name]} at ({centre.x / um:.1f}, {centre.y / um:.1f}) um")

    # inferred clock gates below the root gates, as small squares
    inner_layer = picture.layer("#000000")
    mark = round(0.9 * um)
    for box in inner_gates:
        centre = box.center()
        picture.insert(inner_layer, db.Box(centre.x - mark, centre.y - mark, centre.x + mark, centre.y + mark))
    if inner_gates:
        progress(f"{len(inner_gates)} clock gates below the root gates marked")

    # spare groups as rings round their centres, control groups (two
    # flops) as filled squares, and the metal revision's tie cells as
    # filled triangles
    spare_layer = picture.layer("#007070")
    ring_outer = round(2.2 * um)

    def spare_ring(centre, width_um):
        outer = db.Box(centre.x - ring_outer, centre.y - ring_outer, centre.x + ring_outer, centre.y + ring_outer)
        if width_um is None:
            return db.Region(outer)
        return db.Region(outer) - db.Region(outer.enlarged(-round(width_um * um), -round(width_um * um)))

    control_groups = 0
    for number, cells in sorted(spare_groups.items()):
        boxes = [box for _, box in cells]
        centre = db.Point(sum(box.center().x for box in boxes) // len(boxes), sum(box.center().y for box in boxes) // len(boxes))
        flops = sum(1 for kind, _ in cells if kind == "flop")
        control_groups += flops > 1
        picture.insert(spare_layer, spare_ring(centre, None if flops > 1 else 0.45))
    if spare_groups:
        progress(f"{len(spare_groups)} spare groups marked, {control_groups} of them control groups")
    revision_layer = picture.layer("#d40000", "#ffffff", 1)
    tip = round(2.0 * um)

    def triangle(centre):
        return db.Polygon([db.Point(centre.x - tip, centre.y - tip), db.Point(centre.x + tip, centre.y - tip),
                           db.Point(centre.x, centre.y + tip)])

    for box in revision_ties:
        picture.insert(revision_layer, triangle(box.center()))
    if revision_ties:
        progress(f"{len(revision_ties)} metal revision tie cells marked")

    # legend right of the die
    legend_x = die.right + round(12 * um)
    row = round(5.2 * um)
    swatch = round(3.2 * um)
    legend = {"y": die.top - round(2 * um), "right": legend_x}

    def legend_text(string, height, x):
        bounds = picture.put_text(label_layer, picture.text(string, height), x, legend["y"])
        legend["right"] = max(legend["right"], bounds.right)
        legend["y"] -= row

    def legend_entry(layer, shape, string):
        picture.insert(layer, shape)
        legend_text(string, 3.2, legend_x + swatch + round(2 * um))

    def swatch_box():
        return db.Box(legend_x, legend["y"] - swatch // 2, legend_x + swatch, legend["y"] + swatch // 2)

    legend_text("Standard cells", 3.8, legend_x)
    for key, label, _ in CLASSES:
        if key != "unmatched" or counts[key]:
            legend_entry(class_layers[key], swatch_box(), f"{label}  {counts[key]:,}")
    legend["y"] -= row // 2
    legend_text("Macros", 3.8, legend_x)
    for short, label in [(short, label) for _, short, label, _ in MACRO_GROUPS] + [("unmatched", "Unmatched")]:
        if short == "unmatched" and not group_counts[short]:
            continue
        box = swatch_box()
        picture.insert(macro_fill, box)
        ring = db.Region(box) - db.Region(box.enlarged(-round(0.6 * um), -round(0.6 * um)))
        legend_entry(group_layers[short], ring, f"{label}  {group_counts[short]}")
    legend["y"] -= row // 2
    legend_text("Clock", 3.8, legend_x)
    box = swatch_box()
    legend_entry(gate_layer, db.Polygon([db.Point(box.left, box.center().y), db.Point(box.center().x, box.top),
                                         db.Point(box.right, box.center().y), db.Point(box.center().x, box.bottom)]),
                 "root clock gate")
    if inner_gates:
        box = swatch_box()
        centre = box.center()
        legend_entry(inner_layer, db.Box(centre.x - mark, centre.y - mark, centre.x + mark, centre.y + mark),
                     f"clock gate below a root gate  {len(inner_gates):,}")
    box = swatch_box()
    legend_entry(clock_layer, db.Polygon([db.Point(box.center().x, box.bottom), box.p1 + db.Vector(0, box.height()), box.p2]),
                 "clock pin")
    if spare_groups:
        legend["y"] -= row // 2
        legend_text("Spares", 3.8, legend_x)
        legend_entry(spare_layer, spare_ring(swatch_box().center(), 0.45),
                     f"base group  {len(spare_groups) - control_groups}")
        legend_entry(spare_layer, spare_ring(swatch_box().center(), None), f"control group  {control_groups}")
    if revision_ties:
        legend_entry(revision_layer, triangle(swatch_box().center()), f"metal revision tie  {len(revision_ties)}")
    legend["y"] -= row // 2
    legend_text("Signal pins", 3.8, legend_x)
    for direction, label in (("INPUT", "input"), ("OUTPUT", "output")):
        box = swatch_box()
        legend_entry(pin_layers[direction], db.Box(box.center().x - half, box.bottom, box.center().x + half, box.top),
                     f"{label}  {directions[direction]}")
    for side in ("north", "south", "west", "east"):
        legend_text(f"{side}  {sides[side]}", 3.2, legend_x + swatch + round(2 * um))

    # render
    target = db.Box(die.left - round(8 * um), min(die.bottom - round(12 * um), legend["y"]),
                    legend["right"] + round(4 * um), die.top + round(13 * um))
    width = picture.render(png_path, target.to_dtype(1.0 / units), PICTURE_HEIGHT)
    progress(f"wrote {png_path}, {width} x {PICTURE_HEIGHT} px, in {time.time() - started:.1f} s")


if __name__ == "__main__":
    try:
        main()
    except PictureError as error:
        print(f"layout_image: error: {error}", file=sys.stderr, flush=True)
        sys.exit(1)
