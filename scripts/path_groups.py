# Path groups below a slack bound

import argparse
import collections
import csv
import sys

# classes of register groups, first match wins
CLASSES = [
    ("corr_ready to peeling", lambda start, end: start == "corr_ready"),
    ("syn_valid to the ingest gate", lambda start, end: start == "syn_valid" and end.startswith("clkrst")),
    ("syndrome inputs to ingest", lambda start, end: start.startswith("syn_") and end.startswith("ingest")),
    ("core reset", lambda start, end: start.startswith("clkrst.core_reset_sync")),
    ("crossbar", lambda start, end: "xbar" in start or "xbar" in end),
    ("edge bank read-modify-write", lambda start, end: "g_edge_bank" in start or "g_edge_bank" in end),
    ("find hop", lambda start, end: any(key in name for name in (start, end)
                                         for key in ("g_vertex_bank", "grow.uf."))),
    ("sequencer cost and estimates", lambda start, end: start.startswith("ctrl.") and end.startswith("ctrl.")),
    ("sequencer to growth and peeling", lambda start, end: start.startswith("ctrl.")),
    ("ingest to the sequencer", lambda start, end: start.startswith("ingest.") and end.startswith("ctrl.")),
    ("BP lanes", lambda start, end: start.startswith("bp.") and end.startswith("bp.")),
    ("growth lanes", lambda start, end: start.startswith("grow.") and end.startswith("grow.")),
    ("peeling", lambda start, end: start.startswith("peel.") and end.startswith("peel.")),
    ("boundary lists", lambda start, end: "g_list_bank" in start or "g_list_bank" in end),
    ("ingest", lambda start, end: start.startswith("ingest.") and end.startswith("ingest.")),
    ("scan outputs", lambda start, end: end.startswith("scan_out")),
]


def main():
    parser = argparse.ArgumentParser(description="Sum the endpoints of path_groups.tcl by class")
    parser.add_argument("table", help="tab-separated endpoints from scripts/path_groups.tcl")
    args = parser.parse_args()

    with open(args.table) as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    groups = collections.defaultdict(list)
    for row in rows:
        name = next((label for label, match in CLASSES if match(row["start_group"], row["end_group"])), None)
        if name is None:
            name = "other: %s to %s" % (row["start_group"], row["end_group"])
        groups[name].append(row)

    print("%-34s %9s %10s %6s %8s  %s" % ("class", "endpoints", "worst ps", "depth", "wire um", "worst path"))
    for name, members in sorted(groups.items(), key=lambda item: min(float(row["slack_ps"]) for row in item[1])):
        worst = min(members, key=lambda row: float(row["slack_ps"]))
        print("%-34s %9d %10.1f %6d %8.1f  %s to %s" % (
            name, len(members), float(worst["slack_ps"]), max(int(row["depth"]) for row in members),
            max(float(row["wire_um"]) for row in members), worst["start"], worst["end"]))
    print("path_groups: %d endpoints in %d classes" % (len(rows), len(groups)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
