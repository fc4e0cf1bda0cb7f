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

# targets of 400 windows a rate: cut or skipped, cut at step 0 or skipped, reduced
TARGETS = {"rate_0p1": (0, 0, 0), "rate_0p3": (4, 0, 20), "rate_0p5": None}


def run(command, log):
    with open(log, "w") as out:
        return subprocess.call(command, stdout=out, stderr=subprocess.STDOUT)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True, help="design description of the patched copy")
    parser.add_argument("--out", required=True, help="work folder")
    parser.add_argument("--period", default="1.111")
    parser.add_argument("--targets", help="JSON of tighter targets by case, for testing the check")
    args = parser.parse_args()
    targets = dict(TARGETS)
    if args.targets:
        targets.update({name: tuple(value) if value is not None else None
                        for name, value in json.loads(args.targets).items()})

    # build the bench of the patched copy
    design = json.load(open(args.design))
    os.makedirs(args.out, exist_ok=True)
    file_list = os.path.join(args.out, "bench.f")
    with open(file_list, "w") as out:
        out.write("\n".join(design["files"] + design["bench"]["files"]) + "\n")
    print("guard_outcomes: building the bench in %s" % args.out, flush=True)
    status = run(["verilator", "--binary", "--timing", "-Wno-fatal", "-j", "4", "--timescale",
                  design["bench"].get("timescale") or "1ns/1ps", "--top-module", design["bench"]["top"],
                  "-f", file_list, "-Mdir", os.path.join(args.out, "obj"), "-o", "bench"],
                 os.path.join(args.out, "build.log"))
    if status != 0:
        print("guard_outcomes: FAIL, the bench did not build (%s)" % os.path.join(args.out, "build.log"))
        return 1

    # run every rate at once
    binary = os.path.join(args.out, "obj", "bench")
    runs = {}
    for name in RATES:
        log = os.path.join(args.out, name + ".log")
        print("guard_outcomes: running %s, log in %s" % (name, log), flush=True)
        runs[name] = (subprocess.Popen([binary, "+test=" + name, "+period_ns=" + args.period],
                                       stdout=open(log, "w"), stderr=subprocess.STDOUT), log)

    failed = 0
    print("%-9s %8s %5s %10s %8s %8s  %s" % ("case", "windows", "cut", "at step 0", "reduced", "skipped", "verdict"))
    for name in RATES:
        process, log = runs[name]
        status = process.wait()
        text = open(log).read()
        # the simulator appends its own report lines, which begin with a dash
        lines = [line for line in text.splitlines() if line.strip() and not line.startswith("- ")]
        figures = dict(re.findall(r"^\s*FIGURE guard_(\w+) (\d+)\s*$", text, re.M))
        missing = [figure for figure in FIGURES if figure not in figures]
        if status != 0 or not lines or lines[-1].strip() != "BENCH PASS" or missing:
            failed += 1
            print("%-9s run failed: exit %d, last line '%s', missing %s" % (
                name, status, lines[-1] if lines else "", ", ".join(missing) or "none"))
            continue
        values = {figure: int(figures[figure]) for figure in FIGURES}
        verdict = "no target"
        if targets.get(name) is not None:
            cut_most, step0_most, reduced_most = targets[name]
            met = (values["cut"] + values["skipped"] <= cut_most
                   and values["cut_step0"] + values["skipped"] <= step0_most
                   and values["reduced"] <= reduced_most)
            verdict = "met" if met else "MISSED (cut or skipped <= %d, at step 0 or skipped <= %d, reduced <= %d)" % (
                cut_most, step0_most, reduced_most)
            failed += not met
        print("%-9s %8d %5d %10d %8d %8d  %s" % (name, values["windows"], values["cut"], values["cut_step0"],
                                                values["reduced"], values["skipped"], verdict))
    print("guard_outcomes: %s" % ("PASS" if failed == 0 else "FAIL, %d of %d cases" % (failed, len(RATES))))
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
