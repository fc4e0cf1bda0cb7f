#!/usr/bin/env python3
# Cost terms of the budget guard from the RTL cycle traces

import argparse
import glob
import json
import math
import os
import sys

import numpy as np

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))

from params import K0, K1, K2, K3, K4, PEEL0, PEEL1, RESERVE, SCAN, SNAPSHOT_CYCLES, SWEEP1  # noqa: E402


HELD_RUNS = ("iter4_backpressure",)

# Least cycles of K0 to K4 by the RTL's structure: a find of a root takes two cycles of the
# serial union-find, growth reads and writes back the twelve edge words of an active entry
# over four banks, and an append is a stamp write.
STEP_FLOORS = [0, 2, 6, 0, 1]


def pass_cycles(rounds):
    return 12 * ((15 * rounds + 3) // 4) + 14


def fields(words):
    values = {}
    for word in words:
        key, _, value = word.partition("=")
        values[key] = int(value)
    return values


# Read the trace lines of one run into windows
def read_trace(path):
    windows = {}
    for line in open(path):
        parts = line.split()
        if len(parts) < 4 or parts[0] != "CYCLE":
            raise ValueError("%s: unparsed line %r" % (path, line))
        cycle, index, event = int(parts[1]), int(parts[2]), parts[3]
        values = fields(parts[4:])
        if event == "decode_start":
            windows[index] = {"start": cycle, "steps": [], "masks": [], **values}
            continue
        window = windows.get(index)
        if window is None:
            continue
        steps = window["steps"]
        if event == "step_start":
            steps.append({"start": cycle, "step": values["step"], "n_class": values["n_class"]})
        elif event == "probe_start":
            steps[-1]["probe"] = cycle
        elif event == "gs_check":
            steps[-1].update(check=cycle, **{k: v for k, v in values.items() if k != "step"})
        elif event == "check_answer":
            steps[-1].update(answer=cycle, used=values["used"], estimate=values["time_estimate"],
                             cut=values["cut"], done=values["no_active"])
        elif event == "gs_step_done":
            # the next step starts in the same cycle and is printed first
            done = [step for step in steps if step["step"] == values["step"]][-1]
            done.update(end=cycle, n_grown=values["n_grown"], n_append=values["n_append"],
                        uf_busy=values["uf_busy"], q_after=values["q"])
        elif event == "mask":
            window["masks"].append(cycle)
        elif event == "snap_done":
            window.update(snap=cycle, E=values["E"], run=values["run"], skip=values["skip"])
        elif event == "scan_done":
            window.update(scan=cycle, scan_events=values["events"], scan_rows=values["rows"],
                          scan_stalls=values["stalls"], row_most=values["row_most"])
        elif event == "sweep_start":
            window.update(sweep=cycle, trees=values["trees"], visited=values["visited"],
                          bit_writes=values["bit_writes"], flushes=values["flushes"])
        elif event == "window_end":
            window.update(end=cycle, window_time=values["window_time"], sweep_bits=values["sweep_bits"],
                          sweep_retries=values["sweep_retries"])
        elif event in ("bp_start", "bp_done", "grow_start", "grow_done", "peel_start", "peel_begin"):
            window[event] = cycle
    return windows


# Keep windows that ran from decode start to their last mask without a reset
def complete(window):
    if "end" not in window or len(window["masks"]) != window["C"]:
        return False
    if window.get("skip"):
        return "sweep" in window
    if not all(key in window for key in ("grow_start", "scan", "grow_done", "peel_begin", "sweep")):
        return False
    steps = window["steps"]
    return bool(steps) and all("answer" in step for step in steps) and all("end" in step for step in steps[:-1])


def window_rows(window):
    """Real cycles of each part of a decoded window, beside the model's counts."""
    steps = window["steps"]
    passes = max(window["run"], 2)
    last = steps[-1]
    rows = {
        "before": window["grow_start"] - window["start"],
        "before_charge": SNAPSHOT_CYCLES + passes * pass_cycles(window["H"]),
        "scan": window["scan"] - window["grow_start"],
        "E": window["E"],
        "row_most": window["row_most"],
        "scan_stalls": window["scan_stalls"],
        "reserve": window["peel_begin"] - last["answer"],
        "reserve_from_check": window["peel_begin"] - last["check"],
        "peel": window["sweep"] - window["peel_begin"],
        "Q": last["q"],
        "visited": window["visited"],
        "trees": window["trees"],
        "bit_writes": window["bit_writes"],
        "sweep": window["end"] - window["sweep"],
        "C": window["C"],
        "H": window["H"],
        "sweep_bits": window["sweep_bits"],
        "tail": window["end"] - last["check"],
        "time": window["end"] - window["start"],
    }
    return rows


def step_rows(window):
    """Classify and probe, growth and gap of every step."""
    steps = window["steps"]
    rows = []
    for index, step in enumerate(steps):
        row = {key: step.get(key, 0) for key in ("n_class", "n_active", "n_list", "g", "q", "n_grown", "n_append",
                                                 "q_after")}
        row["step"] = step["step"]
        row["classify"] = step["check"] - step["start"]
        row["since_start"] = step["check"] - window["start"]
        row["used"] = step["used"]
        row["estimate"] = step["estimate"]
        row["grew"] = "end" in step
        if row["grew"]:
            row["grow"] = step["end"] - step["check"]
            following = steps[index + 1]["start"] if index + 1 < len(steps) else step["end"]
            row["gap"] = following - step["end"]
            row["whole"] = following - step["start"]
        else:
            row["gap"] = window["grow_done"] - step["answer"]
        rows.append(row)
    return rows


# Least total charge bound: minimise the summed charge over the samples with every sample covered
def cover_lp(features, cycles):
    """Smallest non-negative constants k with features @ k >= cycles, least total slack.

    Solved as the dual, maximise cycles . lam with features.T @ lam <= features.sum(0), by the
    simplex method from the slack basis, which is feasible because the sums are non-negative.
    The prices of the dual rows are the constants.
    """
    features = np.asarray(features, dtype=float)
    cycles = np.asarray(cycles, dtype=float)
    count, width = features.shape
    limits = features.sum(axis=0)
    matrix = np.hstack([features.T, np.eye(width)])
    gains = np.concatenate([cycles, np.zeros(width)])
    basis = list(range(count, count + width))
    for _ in range(10000):
        inverse = np.linalg.inv(matrix[:, basis])
        prices = gains[basis] @ inverse
        reduced = gains - prices @ matrix
        entering = int(np.argmax(reduced))
        if reduced[entering] <= 1e-9 * max(1.0, abs(gains).max()):
            values = inverse @ limits
            return prices, float(gains[basis] @ values)
        direction = inverse @ matrix[:, entering]
        values = inverse @ limits
        ratios = np.where(direction > 1e-12, values / np.where(direction > 1e-12, direction, 1), np.inf)
        leaving = int(np.argmin(ratios))
        if not math.isfinite(ratios[leaving]):
            raise RuntimeError("cover LP unbounded")
        basis[leaving] = entering
    raise RuntimeError("cover LP did not converge")


def fit(name, features, cycles, labels):
    constants, _ = cover_lp(features, cycles)
    constants = np.maximum(constants, 0.0)
    rounded = np.ceil(constants - 1e-6)
    slack = np.asarray(features) @ rounded - np.asarray(cycles)
    if slack.min() < 0:
        raise RuntimeError("%s: rounded constants miss a sample by %d" % (name, -slack.min()))
    return {"term": name, "labels": labels, "constants": [float(c) for c in constants],
            "rounded": [int(c) for c in rounded], "least_slack": int(slack.min()),
            "mean_slack": float(slack.mean()), "samples": len(cycles)}


def weighted_fit(name, features, cycles, weights, labels, floors=None):
    """Constants that cover every sample and give the least summed charge for the weights.

    floors holds the least value of each constant, which the RTL's structure sets.
    """
    features = np.asarray(features, dtype=float)
    weights = np.asarray(weights, dtype=float)
    floors = np.zeros(features.shape[1]) if floors is None else np.asarray(floors, dtype=float)
    cycles = np.asarray(cycles, dtype=float) - features @ floors
    # Scale the columns so that their sums equal the weights, solve, and scale back
    sums = features.sum(axis=0)
    scale = np.where(weights > 0, weights / np.where(sums > 0, sums, 1), 1.0)
    constants, _ = cover_lp(features / scale, cycles)
    constants = np.maximum(constants / scale, 0.0) + floors
    rounded = np.ceil(constants - 1e-6)
    slack = features @ rounded - (cycles + features @ floors)
    if slack.min() < 0:
        raise RuntimeError("%s: rounded constants miss a sample by %d" % (name, -slack.min()))
    return {"term": name, "labels": labels, "constants": [float(c) for c in constants],
            "rounded": [int(c) for c in rounded], "least_slack": int(slack.min()),
            "mean_slack": float(slack.mean()), "samples": len(cycles)}


def guard_fits(decoded, target):
    """Constants of the two candidate guards, cheapest at the checks of the target run.

    Every constant covers every observed step, and the objective is the sum of what the growth
    check charges for them at the target run's checks.
    """
    grown_rows, final_rows, tails = [], [], []
    checks = []
    for run, _, window in decoded:
        rows = step_rows(window)
        stalls = window["scan_stalls"]
        for row in rows:
            extra = stalls if row["step"] == 0 else 0
            if row["grew"]:
                grown_rows.append((row, extra))
            else:
                final_rows.append((row, extra))
            if run == target:
                checks.append(row)
        if run not in HELD_RUNS:
            tails.append(window_rows(window))

    fits = {}

    # A: the whole step against K0 to K4, with the scan's stalls charged to step 0
    features = ([[1, r["n_class"], r["n_active"], r["n_grown"], r["n_append"]] for r, _ in grown_rows]
                + [[1, r["n_class"], r["n_active"], 0, 0] for r, _ in final_rows])
    cycles = [r["whole"] + e for r, e in grown_rows] + [r["classify"] + e for r, e in final_rows]
    weights = [2 * len(checks)] + [sum(c[k] for c in checks) for k in ("n_class", "n_active")]
    weights = [weights[0], sum(c["n_class"] + c["n_list"] + c["g"] for c in checks),
               sum(c["n_active"] + c["n_list"] + c["g"] for c in checks), sum(c["g"] for c in checks),
               sum(c["n_list"] + c["g"] for c in checks)]
    fits["A_step_free"] = weighted_fit("A step", features, cycles, weights, ["K0", "K1", "K2", "K3", "K4"])
    fits["A_step"] = weighted_fit("A step", features, cycles, weights, ["K0", "K1", "K2", "K3", "K4"],
                                  STEP_FLOORS)

    # tail from the last check: drain, peeling and sweep
    features = [[1, t["Q"], t["C"]] for t in tails]
    cycles = [t["tail"] for t in tails]
    weights = [len(checks), sum(c["q"] + c["g"] for c in checks), 11 * len(checks)]
    fits["tail"] = weighted_fit("tail", features, cycles, weights, ["RESERVE+PEEL0", "PEEL1", "SWEEP1"])

    # B: classify and probe, and growth, each on its own
    everything = [r for r, _ in grown_rows] + [r for r, _ in final_rows]
    features = [[1, r["n_class"], r["n_active"]] for r in everything]
    cycles = [r["classify"] for r in everything]
    weights = [len(checks), sum(c["n_list"] + c["g"] for c in checks), sum(c["n_list"] + c["g"] for c in checks)]
    fits["B_classify"] = weighted_fit("B classify", features, cycles, weights, ["KC0", "K1", "K2"])
    features = [[1, r["n_active"], r["n_grown"], r["n_append"]] for r, _ in grown_rows]
    cycles = [r["grow"] + r["gap"] for r, _ in grown_rows]
    weights = [len(checks), sum(c["n_active"] for c in checks), sum(c["g"] for c in checks),
               sum(c["n_list"] + c["g"] for c in checks)]
    fits["B_grow_free"] = weighted_fit("B grow", features, cycles, weights, ["KG0", "KGA", "K3", "K4"])
    fits["B_grow"] = weighted_fit("B grow", features, cycles, weights, ["KG0", "KGA", "K3", "K4"],
                                  [0, STEP_FLOORS[2], STEP_FLOORS[3], STEP_FLOORS[4]])
    return fits


def overload_estimate(window):
    """The overload check's estimate for the iterations run, where the window bound starts."""
    rounds, commit, events = window["H"], window["C"], window["E"]
    fixed = SNAPSHOT_CYCLES + SCAN + max(window["run"], 2) * pass_cycles(rounds)
    return fixed + 2 * K0 + (2 * K1 + 2 * K2 + K4 + PEEL1) * events + RESERVE + PEEL0 + SWEEP1 * commit


def used_against_real(windows):
    """Cycles since decode start at each check against used, and window time against its bound."""
    checks = []
    through = []
    for window in windows:
        for row in step_rows(window):
            checks.append((row["step"], row["since_start"], row["used"], row["estimate"]))
            through.append(row["since_start"] / (row["used"] + K0 + K1 * row["n_class"] + K2 * row["n_active"]))
    ratios = [real / used for _, real, used, _ in checks]
    before_next = [used - real for _, real, used, _ in checks]
    times = [(window["end"] - window["start"],
              max([overload_estimate(window)] + [row["estimate"] for row in step_rows(window)[:-1]]))
             for window in windows]
    steps = [row for window in windows for row in step_rows(window)]
    first = [row for row in steps if row["step"] == 0 and row["grew"]]
    return {
        "checks": len(checks),
        "real_over_used_min": min(ratios), "real_over_used_max": max(ratios),
        "real_over_used_mean": float(np.mean(ratios)),
        "used_minus_real_min": min(before_next), "used_minus_real_max": max(before_next),
        "used_minus_real_step0_mean": float(np.mean([u - r for s, r, u, _ in checks if s == 0])),
        "used_minus_real_later_mean": float(np.mean([u - r for s, r, u, _ in checks if s > 0] or [0])),
        "real_over_charged_through_check_max": max(through),
        "real_over_charged_through_check_mean": float(np.mean(through)),
        "time_max": max(t for t, _ in times), "bound_max": max(b for _, b in times),
        "time_over_bound_max": max(t / b for t, b in times), "time_over_bound_mean": float(np.mean([t / b for t, b in times])),
        "bound_minus_time_min": min(b - t for t, b in times),
        "step0_grown_over_g": float(sum(r["n_grown"] for r in first) / max(1, sum(r["g"] for r in first))),
        "step0_append_over_list_g": float(sum(r["n_append"] for r in first)
                                          / max(1, sum(r["n_list"] + r["g"] for r in first))),
        "step0_new_vertices_over_g": float(sum(r["q_after"] - r["q"] for r in first) / max(1, sum(r["g"] for r in first))),
    }


def table(header, rows):
    lines = ["| " + " | ".join(header) + " |", "|" + "---|" * len(header)]
    for row in rows:
        lines.append("| " + " | ".join(str(cell) for cell in row) + " |")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--traces", default=os.path.join(ROOT, "build", "cycles"))
    parser.add_argument("--json", default=None, help="write the windows and fits here")
    args = parser.parse_args()

    # read every run
    runs = {}
    paths = sorted(glob.glob(os.path.join(args.traces, "*.trace")))
    if not paths:
        print("no trace in %s" % args.traces)
        return 1
    dropped = 0
    for path in paths:
        name = os.path.basename(path)[:-len(".trace")]
        windows = read_trace(path)
        kept = {index: window for index, window in windows.items() if complete(window)}
        dropped += len(windows) - len(kept)
        runs[name] = kept
        print("read %-20s %4d windows, %d incomplete" % (name, len(kept), len(windows) - len(kept)))
    print("dropped %d windows cut short by a reset" % dropped)

    decoded = [(run, index, window) for run, windows in runs.items() for index, window in sorted(windows.items())
               if not window["skip"]]
    skipped = [(run, index, window) for run, windows in runs.items() for index, window in sorted(windows.items())
               if window["skip"]]
    # The mask stream of the backpressure run waits on corr_ready, which the guard does not cover
    parts = [window_rows(window) for run, _, window in decoded if run not in HELD_RUNS]
    steps = [row for _, _, window in decoded for row in step_rows(window)]
    grown = [row for row in steps if row["grew"]]
    last = [row for row in steps if not row["grew"]]
    print("decoded windows %d, skipped %d, steps %d, grown %d" % (len(decoded), len(skipped), len(steps), len(grown)))

    report = {}

    # part before growth and the scan
    excess = [p["before"] - p["before_charge"] for p in parts]
    report["before"] = {"excess_min": min(excess), "excess_max": max(excess)}
    scans = [p["scan"] for p in parts]
    report["scan"] = {"min": min(scans), "max": max(scans),
                      "largest_over_165": max(s - 165 for s in scans),
                      "row_most": max(p["row_most"] for p in parts),
                      "stalls_max": max(p["scan_stalls"] for p in parts),
                      "scan_minus_stalls": sorted(set(p["scan"] - p["scan_stalls"] for p in parts)),
                      "E_max": max(p["E"] for p in parts)}
    report["scan"]["fit"] = fit("scan", [[1, p["E"]] for p in parts], scans, ["SCAN0", "per event"])
    report["scan"]["fit_stalls"] = fit("scan", [[1, p["scan_stalls"]] for p in parts], scans, ["SCAN0", "per stall"])

    # classify and probe
    classify = [(r["classify"], r["n_class"], r["n_active"], r["g"]) for r in steps]
    report["classify"] = {
        "max": max(c[0] for c in classify),
        "per_class_max": max(c[0] / c[1] for c in classify if c[1]),
        "per_active_max": max(c[0] / c[2] for c in classify if c[2]),
        "ratio_to_charge_max": max(c[0] / (K0 + K1 * c[1] + K2 * c[2]) for c in classify),
        "fit": fit("classify", [[1, c[1], c[2]] for c in classify], [c[0] for c in classify],
                   ["intercept", "n_class", "n_active"]),
    }

    # growth from the check to the step's end
    report["grow"] = {
        "max": max(r["grow"] for r in grown),
        "per_grown_max": max(r["grow"] / r["n_grown"] for r in grown if r["n_grown"]),
        "per_append_max": max(r["grow"] / r["n_append"] for r in grown if r["n_append"]),
        "excess_over_charge_max": max(r["grow"] - K3 * r["n_grown"] - K4 * r["n_append"] for r in grown),
        "fit": fit("grow", [[1, r["n_active"], r["n_list"] - r["n_active"], r["n_grown"], r["n_append"]] for r in grown],
                   [r["grow"] for r in grown], ["intercept", "n_active", "n_carry", "n_grown", "n_append"]),
        "gap_max": max(r["gap"] for r in grown),
    }

    # whole step against the model's step charge, and the joint fit of K0 to K4
    report["step"] = {
        "ratio_to_charge_max": max(r["whole"] / (K0 + K1 * r["n_class"] + K2 * r["n_active"] + K3 * r["n_grown"]
                                                  + K4 * r["n_append"]) for r in grown),
        "max": max(r["whole"] for r in grown),
    }
    features = ([[1, r["n_class"], r["n_active"], r["n_grown"], r["n_append"]] for r in grown]
                + [[1, r["n_class"], r["n_active"], 0, 0] for r in last])
    cycles = [r["whole"] for r in grown] + [r["classify"] for r in last]
    report["step"]["fit"] = fit("step", features, cycles, ["K0", "K1", "K2", "K3", "K4"])

    # end of growth, peeling and the sweep
    reserve = [p["reserve"] for p in parts]
    report["reserve"] = {"max": max(reserve), "min": min(reserve),
                         "from_check_max": max(p["reserve_from_check"] for p in parts)}
    report["peel"] = {
        "max": max(p["peel"] for p in parts),
        "per_Q_max": max(p["peel"] / p["Q"] for p in parts if p["Q"]),
        "ratio_to_charge_max": max(p["peel"] / (PEEL0 + PEEL1 * p["Q"]) for p in parts),
        "visited_equals_Q": sum(p["visited"] == p["Q"] for p in parts),
        "fit_Q": fit("peel", [[1, p["Q"]] for p in parts], [p["peel"] for p in parts], ["PEEL0", "PEEL1"]),
        "fit_rows": fit("peel", [[1, (60 * p["H"] + 7) // 8, p["Q"], p["trees"]] for p in parts],
                        [p["peel"] for p in parts], ["intercept", "rows", "per Q", "per tree"]),
    }
    report["sweep"] = {
        "max": max(p["sweep"] for p in parts),
        "per_round_max": max(p["sweep"] / p["C"] for p in parts),
        "ratio_to_charge_max": max(p["sweep"] / (SWEEP1 * p["C"]) for p in parts),
        "fit_C": fit("sweep", [[1, p["C"]] for p in parts], [p["sweep"] for p in parts], ["intercept", "per round"]),
        "fit_C_bits": fit("sweep", [[1, p["C"], p["sweep_bits"]] for p in parts], [p["sweep"] for p in parts],
                          ["intercept", "per round", "per bit"]),
    }
    report["tail"] = {
        "fit": fit("tail", [[1, p["Q"], p["C"]] for p in parts], [p["tail"] for p in parts],
                   ["RESERVE+PEEL0", "PEEL1", "SWEEP1"]),
        "ratio_to_charge_max": max(p["tail"] / (RESERVE + PEEL0 + PEEL1 * p["Q"] + SWEEP1 * p["C"]) for p in parts),
    }
    skip_time = [(w["end"] - w["start"], w["C"]) for _, _, w in skipped]
    if skip_time:
        report["skipped"] = {"max": max(t for t, _ in skip_time),
                             "ratio_to_charge_max": max(t / (SNAPSHOT_CYCLES + PEEL0 + SWEEP1 * c) for t, c in skip_time),
                             "fit": fit("skip", [[1, c] for _, c in skip_time], [t for t, _ in skip_time],
                                        ["intercept", "per round"])}

    report["guard"] = guard_fits(decoded, "rate_0p3")
    report["used_0p3"] = used_against_real([w for run, _, w in decoded if run == "rate_0p3"])

    for term, values in report.items():
        print("%s:" % term)
        for key, value in values.items():
            if isinstance(value, dict) and "constants" in value:
                print("  %-22s %s = %s (LP %s), least slack %d, mean slack %.1f over %d" % (
                    key, "+".join(value["labels"]), value["rounded"],
                    ", ".join("%.2f" % c for c in value["constants"]), value["least_slack"], value["mean_slack"],
                    value["samples"]))
            elif isinstance(value, float):
                print("  %-22s %.3f" % (key, value))
            else:
                print("  %-22s %s" % (key, value))

    if args.json:
        records = []
        for run, index, window in decoded + skipped:
            records.append({**window, "case": run, "window": index})
        with open(args.json, "w") as out:
            json.dump({"report": report, "windows": records}, out)
    return 0


if __name__ == "__main__":
    sys.exit(main())
