#!/usr/bin/env python3
"""Floorplan check of ufd_tile."""

import argparse
import glob
import math
import os
import re
import sys

import pin_map

UTILISATION_TOLERANCE = 0.01
ASPECT = 1.5
ASPECT_TOLERANCE = 0.01
# Placement, repair and the clock tree may add this much utilisation.
PLACED_GROWTH = 0.10
CLOCK_CENTRE_UM = 1.0
EDGE_UM = 0.2
TOP_SIGNAL_LAYER = "M7"
VERTICAL_PIN_LAYERS = {"M5", "M7"}
HORIZONTAL_PIN_LAYERS = {"M6"}
WIDE_MACRO = "fakeram_256x64"
NARROW_MACRO = "fakeram7_256x32"
TAP_MASTERS = re.compile(r"^TAPCELL_")
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]


class CheckError(Exception):
    pass


def progress(text):
    print(f"check_floorplan: {text}", flush=True)


def read_lef_sizes(lef_dir):
    sizes = {}
    files = sorted(glob.glob(os.path.join(lef_dir, "*.lef")))
    if not files:
        raise CheckError(f"no LEF files in {lef_dir}")
    for path in files:
        master = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    master = words[1]
                elif master and len(words) >= 4 and words[0] == "SIZE":
                    sizes[master] = (float(words[1]), float(words[3]))
                elif master and len(words) >= 2 and words[0] == "END" and words[1] == master:
                    master = None
    return sizes


def read_def(path):
    if not os.path.isfile(path):
        raise CheckError(f"{path} does not exist")
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not units or not die:
        raise CheckError(f"{path} has no UNITS or DIEAREA")
    scale = float(units.group(1))
    design = {
        "die": tuple(int(value) / scale for value in die.groups()),
        "components": [],
        "pins": [],
        "rows": [],
        "wire_layers": set(),
    }

    for row in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, _, count_x, count_y, step_x, _ = row.groups()
        design["rows"].append((int(x) / scale, int(y) / scale, int(count_x) * int(step_x) / scale))

    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise CheckError(f"{path} has no COMPONENTS section")
    for entry in section.group(1).split(";"):
        words = entry.split()
        if len(words) < 3 or words[0] != "-":
            continue
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        design["components"].append({
            "name": words[1],
            "master": words[2],
            "status": place.group(1) if place else "UNPLACED",
            "x": int(place.group(2)) / scale if place else None,
            "y": int(place.group(3)) / scale if place else None,
            "orient": place.group(4) if place else None,
        })

    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    if not section:
        raise CheckError(f"{path} has no PINS section")
    for entry in section.group(1).split(";"):
        words = entry.split()
        if len(words) < 2 or words[0] != "-":
            continue
        if re.search(r"\+ USE (POWER|GROUND)", entry):
            continue
        layer = re.search(r"\+ LAYER (\S+)", entry)
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", entry)
        design["pins"].append({
            "name": words[1].replace("\\", ""),
            "layer": layer.group(1) if layer else None,
            "x": int(place.group(2)) / scale if place else None,
            "y": int(place.group(3)) / scale if place else None,
        })

    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if section:
        for layer in re.findall(r"(?:ROUTED|NEW) (\S+)", section.group(1)):
            design["wire_layers"].add(layer)
    return design


def macro_box(component, sizes):
    width, height = sizes[component["master"]]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def pin_side(component):
    # the kit's SRAMs have every signal pin on the west edge in R0
    return "west" if component["orient"] in ("N", "FS") else "east"


def overlap(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def grow(box, margin):
    return (box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin)


def read_flow_settings(flow_dir, settings_path):
    settings = {}
    floorplan = os.path.join(flow_dir, "floorplan.tcl")
    place = os.path.join(flow_dir, "place.tcl")
    for path in (floorplan, place, settings_path):
        if not os.path.isfile(path):
            raise CheckError(f"{path} does not exist")
    sources = {"halo": floorplan, "width": settings_path, "height": settings_path,
               "island_rows": settings_path, "utilisation": settings_path}
    for name, path in sources.items():
        with open(path) as handle:
            match = re.search(rf"^set {name} (\S+)$", handle.read(), re.M)
        if not match:
            raise CheckError(f"{path} does not set {name}")
        settings[name] = float(match.group(1))
    settings["aspect"] = settings["height"] / settings["width"]
    with open(settings_path) as handle:
        match = re.search(r"^set pin_map (\S+)$", handle.read(), re.M)
    settings["pin_map"] = os.path.join(os.path.dirname(settings_path), match.group(1)) if match else None
    with open(place) as handle:
        text = handle.read()
    match = re.search(r"set_routing_layers -signal (\S+)-(\S+)(?: -clock (\S+)-(\S+))?", text)
    if not match:
        raise CheckError(f"{place} sets no signal routing layers")
    settings["signal_layers"] = (match.group(1), match.group(2))
    settings["clock_layers"] = (match.group(3), match.group(4)) if match.group(3) else None
    return settings


def check(args):
    failures = []

    def expect(condition, text):
        if not condition:
            failures.append(text)
        return condition

    lef_dir = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    sizes = read_lef_sizes(lef_dir)
    settings = read_flow_settings(args.flow, args.settings)
    progress(f"flow settings from {args.settings}: outline {settings['width']} x {settings['height']} um, "
             f"aspect {settings['aspect']:.4f}, utilisation {settings['utilisation']}, halo {settings['halo']} um, "
             f"island rows {settings['island_rows']} um, signal layers {'-'.join(settings['signal_layers'])}")
    utilisation = settings["utilisation"]
    island_rows = settings["island_rows"]

    # flow settings against the targets
    expect(abs(settings["aspect"] - ASPECT) <= ASPECT_TOLERANCE * ASPECT,
           f"flow outline aspect {settings['aspect']:.4f} is not {ASPECT}")
    top = settings["signal_layers"][1]
    expect(top == TOP_SIGNAL_LAYER, f"signal routing ends on {top}, not {TOP_SIGNAL_LAYER}")
    if settings["clock_layers"]:
        clock_top = settings["clock_layers"][1]
        expect(LAYER_ORDER.index(clock_top) <= LAYER_ORDER.index(TOP_SIGNAL_LAYER),
               f"clock routing reaches {clock_top}, above {TOP_SIGNAL_LAYER}")

    floorplan = read_def(args.floorplan)
    placed = read_def(args.placed)
    progress(f"read {args.floorplan} and {args.placed}")

    # outline
    x0, y0, x1, y1 = placed["die"]
    width, height = x1 - x0, y1 - y0
    ratio = height / width
    progress(f"outline {width:.3f} x {height:.3f} um, height over width {ratio:.4f}")
    expect(abs(ratio - ASPECT) <= ASPECT_TOLERANCE * ASPECT, f"height over width is {ratio:.4f}, not {ASPECT}")
    expect(floorplan["die"] == placed["die"], "the placed die differs from the floorplan's")
    core_area = width * height

    # utilisation at the floorplan, without taps
    missing = {c["master"] for c in floorplan["components"] + placed["components"]} - set(sizes)
    if missing:
        raise CheckError(f"no LEF size for {', '.join(sorted(missing))}")
    macros = [c for c in placed["components"] if c["master"] in (WIDE_MACRO, NARROW_MACRO)]
    macro_area = sum(sizes[c["master"]][0] * sizes[c["master"]][1] for c in macros)
    cell_area = sum(sizes[c["master"]][0] * sizes[c["master"]][1] for c in floorplan["components"]
                    if c["master"] not in (WIDE_MACRO, NARROW_MACRO) and not TAP_MASTERS.match(c["master"]))
    start = (cell_area + macro_area) / core_area
    progress(f"floorplan utilisation {100 * start:.2f}% ({cell_area:.1f} um2 cells, {macro_area:.1f} um2 macros)")
    expect(abs(start - utilisation) <= UTILISATION_TOLERANCE,
           f"floorplan utilisation {100 * start:.2f}% is outside {100 * utilisation:.0f} +/- "
           f"{100 * UTILISATION_TOLERANCE:.0f}%")
    placed_area = sum(sizes[c["master"]][0] * sizes[c["master"]][1] for c in placed["components"])
    final = placed_area / core_area
    progress(f"placed utilisation {100 * final:.2f}% with taps, buffers and scan flops")
    expect(start <= final <= utilisation + PLACED_GROWTH,
           f"placed utilisation {100 * final:.2f}% is outside {100 * start:.2f} to "
           f"{100 * (utilisation + PLACED_GROWTH):.0f}%")

    # every cell placed
    unplaced = [c["name"] for c in placed["components"] if c["status"] == "UNPLACED"]
    expect(not unplaced, f"{len(unplaced)} cells are unplaced, such as {unplaced[:3]}")

    # macros
    wide = [c for c in macros if c["master"] == WIDE_MACRO]
    narrow = [c for c in macros if c["master"] == NARROW_MACRO]
    progress(f"{len(wide)} {WIDE_MACRO} and {len(narrow)} {NARROW_MACRO} macros")
    if not expect(len(wide) == 16 and len(narrow) == 3, "expected 16 wide and 3 narrow macros"):
        raise CheckError("; ".join(failures))
    boxes = {c["name"]: macro_box(c, sizes) for c in macros}
    for component in macros:
        box = boxes[component["name"]]
        expect(component["status"] in ("FIXED", "FIRM"), f"macro {component['name']} is not fixed")
        expect(box[0] >= x0 - 1e-6 and box[1] >= y0 - 1e-6 and box[2] <= x1 + 1e-6 and box[3] <= y1 + 1e-6,
               f"macro {component['name']} leaves the die")
    names = list(boxes)
    for index, first in enumerate(names):
        for second in names[index + 1:]:
            expect(not overlap(boxes[first], boxes[second]), f"macros {first} and {second} overlap")

    # columns of the wide macros
    columns = sorted({round(boxes[c["name"]][0], 3) for c in wide})
    rows = sorted({round(boxes[c["name"]][1], 3) for c in wide})
    progress(f"wide macro columns at x {columns}, rows at y {rows}")
    expect(len(columns) == 4 and len(rows) == 4, "the wide macros do not form four columns of four rows")
    macro_width = sizes[WIDE_MACRO][0]
    centre = width / 2
    if len(columns) == 4:
        expect(abs(columns[0] - x0) <= EDGE_UM, "the west column is off the die edge")
        expect(abs(columns[3] + macro_width - x1) <= EDGE_UM, "the east column is off the die edge")
        expect(abs(columns[1] + macro_width - columns[2]) <= EDGE_UM, "the middle columns are not back to back")
        expect(abs(columns[2] - centre) <= CLOCK_CENTRE_UM, "the middle columns are off the centre line")
        channels = (columns[1] - columns[0] - macro_width, columns[3] - columns[2] - macro_width)
        progress(f"logic channels {channels[0]:.2f} and {channels[1]:.2f} um wide")
    expected_side = {0: "east", 1: "west", 2: "east", 3: "west"}
    for component in wide:
        column = columns.index(round(boxes[component["name"]][0], 3)) if len(columns) == 4 else None
        if column is not None:
            expect(pin_side(component) == expected_side[column],
                   f"macro {component['name']} ({component['orient']}) turns its pins {pin_side(component)}, "
                   f"not {expected_side[column]} towards its channel")

    # narrow macros as islands with rows on both sides
    halo = settings["halo"]
    for component in narrow:
        box = boxes[component["name"]]
        left = max([boxes[n][2] for n in names if boxes[n][2] <= box[0] + 1e-6
                    and boxes[n][1] < box[3] and box[1] < boxes[n][3]] + [x0])
        right = min([boxes[n][0] for n in names if boxes[n][0] >= box[2] - 1e-6
                     and boxes[n][1] < box[3] and box[1] < boxes[n][3]] + [x1])
        west_rows = box[0] - left - 2 * halo
        east_rows = right - box[2] - 2 * halo
        progress(f"island {component['name']}: {west_rows:.2f} um of rows west, {east_rows:.2f} um east")
        expect(min(west_rows, east_rows) >= island_rows - 1e-6,
               f"island {component['name']} has under {island_rows} um of rows on a side")

    # halos: no row and no cell within a macro's keep-out
    keepouts = [grow(box, halo - 1e-3) for box in boxes.values()]
    row_height = 0.27
    for x, y, length in placed["rows"]:
        row = (x, y, x + length, y + row_height)
        for keepout in keepouts:
            if overlap(row, keepout):
                failures.append(f"a row at ({x:.2f}, {y:.2f}) enters a macro keep-out")
                break
    intruders = 0
    for component in placed["components"]:
        if component["master"] in (WIDE_MACRO, NARROW_MACRO) or component["x"] is None:
            continue
        cell_width, cell_height = sizes[component["master"]]
        cell = (component["x"], component["y"], component["x"] + cell_width, component["y"] + cell_height)
        if any(overlap(cell, keepout) for keepout in keepouts):
            intruders += 1
    progress(f"{len(placed['rows'])} rows and {len(placed['components']) - len(macros)} cells against "
             f"{halo} um macro keep-outs, {intruders} cells inside")
    expect(intruders == 0, f"{intruders} cells lie inside macro keep-outs")

    # pins by interface
    wide_by_row = {}
    for component in wide:
        wide_by_row.setdefault(round(boxes[component["name"]][1], 3), []).append(component)
    top_rows = sorted(wide_by_row, reverse=True)[:2]
    message_rows = all(all("message" in c["name"] for c in wide_by_row[row]) for row in top_rows)
    expect(message_rows, "the two northmost rows do not hold the message banks")
    bp_bottom = min(top_rows) if top_rows else y0
    bp_top = max(top_rows) + sizes[WIDE_MACRO][1] if top_rows else y1
    rules = [
        (r"^core_clk$", "north", VERTICAL_PIN_LAYERS),
        (r"^(rst_n|syn_.*)$", "north", VERTICAL_PIN_LAYERS),
        (r"^corr_.*$", "south", VERTICAL_PIN_LAYERS),
        (r"^(s_axi_.*|axi_clk_out)$", "west", HORIZONTAL_PIN_LAYERS),
        (r"^(scan_.*|test_mode)$", "east", HORIZONTAL_PIN_LAYERS),
    ]
    sides_seen = {}
    for pin in placed["pins"]:
        if pin["x"] is None:
            failures.append(f"pin {pin['name']} is not placed")
            continue
        distances = {"west": pin["x"] - x0, "east": x1 - pin["x"], "south": pin["y"] - y0, "north": y1 - pin["y"]}
        side = min(distances, key=distances.get)
        sides_seen[side] = sides_seen.get(side, 0) + 1
        rule = next((r for r in rules if re.match(r[0], pin["name"])), None)
        if not expect(rule is not None, f"pin {pin['name']} belongs to no interface"):
            continue
        expect(side == rule[1] and distances[side] <= EDGE_UM,
               f"pin {pin['name']} is on the {side} edge, not {rule[1]}")
        expect(pin["layer"] in rule[2], f"pin {pin['name']} is on {pin['layer']}, not {sorted(rule[2])}")
        if rule[1] == "west":
            expect(bp_bottom <= pin["y"] <= bp_top,
                   f"pin {pin['name']} at y {pin['y']:.2f} is not level with the BP rows")
        if pin["name"] == "core_clk":
            expect(abs(pin["x"] - (x0 + x1) / 2) <= CLOCK_CENTRE_UM,
                   f"core_clk at x {pin['x']:.2f} is off the middle of the north edge")
    progress(f"{len(placed['pins'])} signal pins by edge: {sides_seen}")

    # pins of the pin map, shape for shape
    if settings["pin_map"]:
        try:
            expected = pin_map.read_map(settings["pin_map"])
        except ValueError as error:
            raise CheckError(str(error))
        _, found = pin_map.read_pins(args.placed)
        found = {pin[0]: pin[1:] for pin in found}
        for name in sorted(set(expected) | set(found)):
            if name not in found:
                expect(False, f"pin {name} of the pin map is not in the layout")
            elif name not in expected:
                expect(False, f"pin {name} is not in the pin map")
            else:
                expect(found[name] == expected[name],
                       f"pin {name} is {' '.join(map(str, found[name]))}, the pin map has {' '.join(map(str, expected[name]))}")
        progress(f"{len(found)} pins against the {len(expected)} of {settings['pin_map']}")

    # no signal wire above the top routing layer
    high = {layer for layer in placed["wire_layers"]
            if layer in LAYER_ORDER and LAYER_ORDER.index(layer) > LAYER_ORDER.index(TOP_SIGNAL_LAYER)}
    expect(not high, f"signal wires on {sorted(high)}")

    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--floorplan", required=True, help="DEF written after the floorplan")
    parser.add_argument("--placed", required=True, help="DEF written after placement")
    parser.add_argument("--flow", default="flow", help="folder of the layout scripts")
    parser.add_argument("--settings", default="flow/settings/release.tcl", help="floorplan settings of the build")
    args = parser.parse_args()
    try:
        failures = check(args)
    except CheckError as error:
        print(f"check_floorplan: FAIL: {error}", flush=True)
        return 1
    for failure in failures[:40]:
        print(f"check_floorplan: FAIL: {failure}", flush=True)
    if len(failures) > 40:
        print(f"check_floorplan: ... and {len(failures) - 40} more", flush=True)
    if failures:
        print(f"check_floorplan: FAIL, {len(failures)} faults", flush=True)
        return 1
    print("check_floorplan: PASS", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
