# Design description of an ECO's patched copy

import argparse
import json
import os
import sys


def main():
    parser = argparse.ArgumentParser(description="Point a design description at a patched copy of the sources")
    parser.add_argument("--source", required=True, help="folder of the patched copy, from the project's root")
    parser.add_argument("--out", required=True)
    parser.add_argument("--period-ns", type=float, help="core clock period of another grade")
    parser.add_argument("--sdc", help="functional constraints of another grade")
    args = parser.parse_args()

    # the copy's own description, which a patch may change
    with open(os.path.join(args.source, "design.json")) as handle:
        design = json.load(handle)

    def moved(path):
        target = os.path.join(args.source, path)
        if not os.path.exists(target):
            sys.exit("eco_design: %s is not in the copy" % target)
        return target

    # RTL, bench, data and model come from the copy, the rest from the root
    design["files"] = [moved(path) for path in design["files"]]
    design["inc"] = [moved(path) for path in design["inc"]]
    bench = design["bench"]
    for key in ("files", "inc", "data"):
        bench[key] = [moved(path) for path in bench[key]]
    design["model"] = moved(design["model"])

    # another grade of the same sources
    if args.period_ns:
        for clock in design["clocks"]:
            if clock["port"] == "core_clk":
                clock["period_ns"] = args.period_ns
                clock["target_ns"] = args.period_ns
    if args.sdc:
        if not os.path.exists(args.sdc):
            sys.exit("eco_design: no constraints %s" % args.sdc)
        design["flow"]["sdc"] = [args.sdc]

    with open(args.out, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    print("eco_design: %s points at %s" % (args.out, args.source))
    return 0


if __name__ == "__main__":
    sys.exit(main())
