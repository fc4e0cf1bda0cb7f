# Lagginhorn-UFD tile model

import numpy as np

from bp import run_bp
from growth import grow, grown_slots, overload_iterations, skip_cost
from lattice import window_lattice
from params import (COMMIT_ROUNDS, DETECTORS, ITER_RESET, PLAQUETTES, PRIOR_RESET, ROUNDS, SLOTS)
from peel import boundary_flips, peel, round_masks

FIRST_BIT = 60
LAST_BIT = 61
DETECTOR_BITS = (1 << PLAQUETTES) - 1


class Window:
    """Inputs, figures and outputs of one decoded window."""

    def __init__(self, rounds, open_end):
        self.rounds = rounds
        self.rounds_held = len(rounds)
        self.open_end = open_end
        self.commit_rounds = COMMIT_ROUNDS if open_end else self.rounds_held
        self.events = 0
        self.iterations = 0
        self.reduced = False
        self.skipped = False
        self.cut = False
        self.cut_reason = None
        self.overflows = 0
        self.order_dependent = False
        self.largest_tree = 0
        self.largest_cluster = 0
        self.steps = 0
        self.clustered = 0
        self.reactivated = 0
        self.cost_bound = 0
        self.cost = 0
        self.unmatched = 0
        self.dropped = 0
        self.bitmap = None
        self.masks = []
        self.flips = 0
        self.growth = None


def event_vector(rounds):
    events = np.zeros(DETECTORS, dtype=np.int64)
    for round_index, bits in enumerate(rounds):
        for plaquette in range(PLAQUETTES):
            events[round_index * PLAQUETTES + plaquette] = (bits >> plaquette) & 1
    return events


def decode_window(rounds, open_end, priors, iterations):
    """Decode the held rounds (60-bit event words, oldest first) of one window."""
    window = Window(rounds, open_end)
    lattice = window_lattice(window.rounds_held, int(open_end))
    events = event_vector(rounds)
    window.events = int(events.sum())

    # choose the iterations from the event count, or skip the decode
    window.iterations = overload_iterations(window.events, window.rounds_held, iterations,
                                            window.commit_rounds)
    window.reduced = 0 < window.iterations < iterations
    if window.iterations == 0:
        window.skipped = True
        window.cost_bound = window.cost = skip_cost(window.commit_rounds)
        window.bitmap = np.zeros(SLOTS, dtype=np.int64)
        window.masks = [0] * window.commit_rounds
        return window

    # BP weights
    weights, _ = run_bp(events, window.rounds_held, int(open_end), priors, window.iterations)

    # growth under the guard
    growth = grow(lattice, weights, events, window.iterations, window.commit_rounds)
    window.growth = growth
    window.cut = growth.cut
    window.steps = growth.steps
    window.clustered = growth.clustered
    window.reactivated = growth.reactivated
    window.cost_bound = growth.bound
    window.cost = growth.cost
    window.largest_cluster = growth.largest
    window.cut_reason = growth.cut_reason
    window.overflows = growth.overflows
    window.order_dependent = growth.order_dependent

    # peeling, masks and commit-boundary flips
    peeled = peel(lattice, grown_slots(weights, growth.support), events)
    window.bitmap = peeled.bitmap
    window.unmatched = peeled.unmatched
    window.dropped = peeled.dropped
    window.largest_tree = peeled.largest_tree
    window.masks = round_masks(lattice, peeled.bitmap, window.commit_rounds)
    if open_end:
        window.flips = boundary_flips(lattice, peeled.bitmap, window.commit_rounds)
    return window


class Tile:
    """The tile at transaction level, taking syndrome rounds and giving committed masks."""

    def __init__(self, priors=None, iterations=ITER_RESET):
        self.priors = list(priors) if priors is not None else [PRIOR_RESET] * 16
        self.iterations = iterations
        self.reset()

    def reset(self):
        self.previous = 0
        self.held = []
        self.windows = []
        self.outputs = []

    def push_round(self, syn_data):
        """Accept one round and return the (mask, last) pairs of any window it completes."""
        syndrome = syn_data & DETECTOR_BITS
        if (syn_data >> FIRST_BIT) & 1:
            self.previous = 0
        self.held.append(syndrome ^ self.previous)
        self.previous = syndrome

        # trigger a window
        if (syn_data >> LAST_BIT) & 1:
            window = self.decode(open_end=False)
            self.held = []
        elif len(self.held) == ROUNDS:
            window = self.decode(open_end=True)
            self.held = self.held[COMMIT_ROUNDS:]
            self.held[0] ^= window.flips
        else:
            return []

        # emit the committed masks
        produced = []
        for index, mask in enumerate(window.masks):
            produced.append((mask, int(index == window.commit_rounds - 1)))
        self.outputs.extend(produced)
        return produced

    def decode(self, open_end):
        window = decode_window(list(self.held), open_end, self.priors, self.iterations)
        self.windows.append(window)
        return window

    def run(self, rounds):
        for syn_data in rounds:
            self.push_round(syn_data)
        return self.outputs

    def cut_count(self):
        return sum(1 for window in self.windows if window.cut)

    def skip_count(self):
        return sum(1 for window in self.windows if window.skipped)

    def reduced_count(self):
        return sum(1 for window in self.windows if window.reduced)

    def largest_cost_bound(self):
        return max((window.cost_bound for window in self.windows), default=0)
