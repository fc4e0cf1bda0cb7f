# Lagginhorn-UFD guard outcomes at the target error rates

import sys
from multiprocessing import Pool

import numpy as np

from noise import sample_shot
from params import ITER_RESET
from ufd_model import Tile

RATES = (0.001, 0.003)
SHOTS = 200
SHOT_ROUNDS = 33
SEED = 9911


def tally_rate(rate):
    """Decode seeded 33-round shots, each an open and a closing window of 22 rounds, and count the outcomes."""
    rng = np.random.default_rng([SEED, int(rate * 1e6)])
    counts = {kind: {"windows": 0, "cut": 0, "cut at step 0": 0, "reduced": 0, "skipped": 0, "events": 0,
                     "probed": 0, "probed events": 0}
              for kind in ("open", "closing")}
    for _ in range(SHOTS):
        tile = Tile(iterations=ITER_RESET)
        tile.run(sample_shot(rng, SHOT_ROUNDS, rate)[0])
        for window in tile.windows:
            row = counts["open" if window.open_end else "closing"]
            row["windows"] += 1
            row["cut"] += window.cut
            row["cut at step 0"] += window.cut and window.steps == 0
            row["reduced"] += window.reduced
            row["skipped"] += window.skipped
            row["events"] += window.events
            if window.growth is not None:
                row["probed"] += window.growth.checks[0][4]
                row["probed events"] += window.events
    return rate, counts


def main():
    print("guard outcomes: reset priors, ITER %d, %d shots of %d rounds a rate, seed %d" % (
        ITER_RESET, SHOTS, SHOT_ROUNDS, SEED))
    with Pool(min(4, len(RATES))) as pool:
        results = pool.map(tally_rate, RATES)
    for rate, counts in results:
        for kind, row in counts.items():
            print("  rate %.1f%% %-7s windows %3d  mean events %5.1f  step-0 probes an event %4.2f  "
                  "cut %3d (at step 0 %3d)  reduced %3d  skipped %3d" % (
                      100 * rate, kind, row["windows"], row["events"] / row["windows"],
                      row["probed"] / max(row["probed events"], 1), row["cut"], row["cut at step 0"],
                      row["reduced"], row["skipped"]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
