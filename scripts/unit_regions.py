# Unit placement by region

import argparse
import collections
import os
import re
import sys

import check_floorplan

# the regions of the compact floorplan, from the macro columns and rows
# (specification, section Compact floorplan), in um
CHANNELS = {"west": (16.72, 51.59), "east": (85.03, 119.90)}
ROW_SPLIT = 102.672
NORTH_EDGE = 187.2
SOUTH_EDGE = 17.568
REGIONS = ["North band", "West channel, rows 1 and 2", "East channel, rows 1 and 2",
           "West channel, rows 3 and 4", "East channel, rows 3 and 4", "South band"]
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def region_of(x, y):
    if y >= NORTH_EDGE:
        return "North band"
    if y < SOUTH_EDGE:
        return "South band"
    rows = "rows 1 and 2" if y >= ROW_SPLIT else "rows 3 and 4"
    for side, (left, right) in CHANNELS.items():
        if left <= x < right:
            return f"{side.capitalize()} channel, {rows}"
    return None


def unit_of(name):
    match = re.match(r"^([A-Za-z_]+[A-Za-z])(\\?\[[0-9]+\\?\])?\.", name)
    if match:
        return match.group(1)
    for pattern, label in ((r"^clkbuf|^clkload|^clknet", "clock tree"), (r"^hold", "hold buffers"),
                           (r"^(rebuffer|load_slew|split|wire)", "repair buffers"),
                           (r"^(input|output|.*_port\d*$|scan_)", "port buffers")):
        if re.match(pattern, name):
            return label
    return "top logic"


def main():
    parser = argparse.ArgumentParser(description="Write where each unit's cells lie, by region")
    parser.add_argument("def_file")
    parser.add_argument("--run", required=True, help="the run that made the layout, for the table's title")
    args = parser.parse_args()

    lef_dir = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    sizes = check_floorplan.read_lef_sizes(lef_dir)
    design = check_floorplan.read_def(args.def_file)
    area = collections.defaultdict(lambda: collections.defaultdict(float))
    outside = 0
    for component in design["components"]:
        master = component["master"]
        if PHYSICAL.match(master) or master.startswith("fakeram"):
            continue
        if master not in sizes:
            sys.exit(f"unit_regions: no LEF size for {master}")
        if component["x"] is None:
            sys.exit(f"unit_regions: {component['name']} is not placed")
        width, height = sizes[master]
        region = region_of(component["x"] + width / 2, component["y"] + height / 2)
        if region is None:
            outside += 1
            region = "Beside a macro column"
        area[unit_of(component["name"])][region] += width * height
    print(f"unit_regions: {sum(len(units) for units in area.values())} unit and region pairs from {args.def_file}",
          file=sys.stderr)

    columns = REGIONS + (["Beside a macro column"] if outside else [])
    totals = {region: sum(units.get(region, 0.0) for units in area.values()) for region in columns}
    units = sorted(area, key=lambda unit: -sum(area[unit].values()))
    print(f".. list-table:: Standard-cell area by unit and region, {args.run} (um2)")
    print("   :header-rows: 1\n")
    print("   * - Unit")
    for region in columns:
        print(f"     - {region}")
    print("     - All")
    for unit in units + ["All"]:
        row = totals if unit == "All" else area[unit]
        print(f"   * - {unit}")
        for region in columns:
            value = row.get(region, 0.0)
            print(f"     - {value:,.0f}" if value >= 0.5 else "     -")
        print(f"     - {sum(row.values()):,.0f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
