#!/usr/bin/env python3
"""Spare list of a layout."""

import argparse
import re
import sys


def components(path):
    """Yield (name, cell, x, y, orientation) of the placed components of a DEF."""
    units = None
    inside = False
    text = ""
    with open(path) as source:
        for line in source:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            if line.startswith("COMPONENTS "):
                inside = True
                continue
            if not inside:
                continue
            if line.startswith("END COMPONENTS"):
                break
            text += line
            if not line.rstrip().endswith(";"):
                continue
            match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", text, re.S)
            text = ""
            if match:
                name, cell, x, y, orientation = match.groups()
                yield name.replace("\\", ""), cell, int(x) / units, int(y) / units, orientation
    if units is None or not inside:
        sys.exit(f"spare_list: {path} has no units or no components")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--layout", required=True, help="final DEF")
    parser.add_argument("--mix", required=True, help="spare mix of the release")
    parser.add_argument("--out", required=True, help="spare list")
    args = parser.parse_args()

    types = {}
    with open(args.mix) as mix:
        for line in mix:
            fields = line.split()
            if fields and not fields[0].startswith("#"):
                types[fields[0]] = fields[1]

    spares = []
    revision = []
    for name, cell, x, y, orientation in components(args.layout):
        match = re.match(r"spare_(\d+)_(\w+?)_(\d+)$", name)
        if match and match.group(2) in types:
            if types[match.group(2)] != cell:
                sys.exit(f"spare_list: {name} is a {cell}, the mix gives {types[match.group(2)]}")
            spares.append((name, cell, x, y, orientation))
        elif re.search(r"metal_rev\.(low|high)\d+$", name):
            revision.append((name, cell, x, y, orientation))
    if not spares:
        sys.exit(f"spare_list: {args.layout} holds no spare cell")

    with open(args.out, "w") as out:
        out.write(f"# Spare cells of {args.layout}, written by scripts/spare_list.py\n")
        out.write("# instance cell x_um y_um orientation (lower left corner)\n")
        for row in sorted(spares, key=lambda row: row[0]):
            out.write("%s %s %.3f %.3f %s\n" % row)
        out.write("# tie cells of the metal revision\n")
        for row in sorted(revision, key=lambda row: row[0]):
            out.write("%s %s %.3f %.3f %s\n" % row)
    print(f"spare_list: {len(spares)} spares and {len(revision)} revision tie cells in {args.out}")


if __name__ == "__main__":
    main()
