#!/usr/bin/env python3
"""Guard outcomes of the patched RTL at the three rates of the specification."""

import argparse
import json
import os
import re
import subprocess
import sys

RATES = ("rate_0p1", "rate_0p3", "rate_0p5")
FIGURES = ("windows", "cut", "cut_step0", "reduced", "skipped")

# targets of 400 windows a rate: cut or skipped, cut at step 0 or skipped, reduced, ended by the
# deadline
TARGETS = {"rate_0p1": (0, 0, 0, 0), "rate_0p3": (4, 0, 20, 0), "rate_0p5": None}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True, help="design description of the patched copy")
    parser.add_argument("--internal", required=True, help="the bench's checks on internal signals")
    parser.add_argument("--out", required=True, help="work folder")
    parser.add_argument("--targets", help="JSON of tighter targets by case, for testing the check")
    parser.add_argument("--deadline", choices=("auto", "required", "absent"), default="auto",
                        help="whether the bench reports the deadline's count; auto takes it from the design's "
                             "run list, which has a run deadline exactly when the RTL has the deadline")
    args = parser.parse_args()
    targets = dict(TARGETS)
    if args.targets:
        targets.update({name: tuple(value) if value is not None else None
                        for name, value in json.loads(args.targets).items()})

    # run the patched copy's bench through the project's runner, which judges each run
    design = json.load(open(args.design))
    deadline = args.deadline == "required" or (
        args.deadline == "auto" and any(word in ("+test=deadline", "+then=deadline")
                                        for run in design["bench"]["plusargs"] for word in run.split()))
    figures_needed = FIGURES + (("deadline",) if deadline else ())
    os.makedirs(args.out, exist_ok=True)
    # a list of its own name, since the runner rewrites bench.f from the release's design.json
    file_list = os.path.join(args.out, "patched.f")
    with open(file_list, "w") as out:
        out.write("\n".join(design["files"] + design["bench"]["files"] + [args.internal]) + "\n")
    environment = dict(os.environ, BUILD_DIR=args.out, FILE_LIST=file_list)
    runner = subprocess.call(["bash", "tb/run_bench.sh"] + list(RATES), env=environment)

    failed = 0
    print("%-9s %8s %5s %10s %8s %8s %9s  %s" % ("case", "windows", "cut", "at step 0", "reduced", "skipped", "deadline",
                                                 "verdict"))
    for name in RATES:
        log = os.path.join(args.out, name + ".log")
        text = open(log).read() if os.path.exists(log) else ""
        figures = dict(re.findall(r"^\s*FIGURE guard_(\w+) (\d+)\s*$", text, re.M))
        missing = [figure for figure in figures_needed if figure not in figures]
        if missing:
            failed += 1
            print("%-9s no figures %s in %s" % (name, ", ".join(missing), log))
            continue
        values = {figure: int(figures[figure]) for figure in figures_needed}
        verdict = "no target"
        if targets.get(name) is not None:
            cut_most, step0_most, reduced_most, deadline_most = targets[name]
            met = (values["cut"] + values["skipped"] <= cut_most
                   and values["cut_step0"] + values["skipped"] <= step0_most
                   and values["reduced"] <= reduced_most
                   and (not deadline or values["deadline"] <= deadline_most))
            verdict = "met" if met else "MISSED (cut or skipped <= %d, at step 0 or skipped <= %d, reduced <= %d%s)" % (
                cut_most, step0_most, reduced_most, ", deadline <= %d" % deadline_most if deadline else "")
            failed += not met
        print("%-9s %8d %5d %10d %8d %8d %9s  %s" % (name, values["windows"], values["cut"], values["cut_step0"],
                                                     values["reduced"], values["skipped"],
                                                     values["deadline"] if deadline else "none", verdict))
    if not deadline:
        print("guard_outcomes: the design's bench has no run deadline, so no deadline count is read")
    if runner != 0:
        print("guard_outcomes: the bench runner failed a run")
    print("guard_outcomes: %s" % ("PASS" if failed == 0 and runner == 0 else "FAIL"))
    return 0 if failed == 0 and runner == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
