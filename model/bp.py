# Lagginhorn-UFD belief propagation

import numpy as np

from lattice import opposite, window_lattice
from params import (BP_LANES, DETECTORS, DIRECTIONS, MESSAGE_LIMIT, PLAQUETTES, READ_ORDER,
                    SLOTS, WEIGHT_MAX, WEIGHT_MIN, WRITE_LAG)


def group_count(rounds_held):
    return -(-rounds_held * PLAQUETTES // BP_LANES)


def pass_cycles(rounds_held):
    return 12 * group_count(rounds_held) + WRITE_LAG


def signed_byte(value):
    value &= 0xFF
    return value - 256 if value >= 128 else value


def saturate(values):
    return np.minimum(np.maximum(values, -MESSAGE_LIMIT), MESSAGE_LIMIT)


def weight_of(posterior):
    return np.clip(posterior >> 3, WEIGHT_MIN, WEIGHT_MAX)


class LaneGroup:
    """Lane state of one group between its reads and its writes."""

    def __init__(self, detectors):
        lanes = len(detectors)
        self.detectors = detectors
        self.v2c = np.zeros((DIRECTIONS, lanes), dtype=np.int64)
        self.c2v = np.zeros((DIRECTIONS, lanes), dtype=np.int64)


def min_sum(v2c, exists, events):
    # Keep the earlier of two equal minima, as the lanes compare strictly in read order
    lanes = v2c.shape[1]
    min1 = np.full(lanes, MESSAGE_LIMIT, dtype=np.int64)
    min2 = np.full(lanes, MESSAGE_LIMIT, dtype=np.int64)
    index = np.full(lanes, -1, dtype=np.int64)
    parity = events.astype(np.int64).copy()
    for direction in READ_ORDER:
        live = exists[direction]
        magnitude = np.abs(v2c[direction])
        lower = live & (magnitude < min1)
        second = live & ~lower & (magnitude < min2)
        min2 = np.where(lower, min1, np.where(second, magnitude, min2))
        min1 = np.where(lower, magnitude, min1)
        index = np.where(lower, direction, index)
        parity ^= (live & (v2c[direction] < 0)).astype(np.int64)

    # Outgoing messages
    c2v = np.zeros_like(v2c)
    for direction in range(DIRECTIONS):
        chosen = np.where(index == direction, min2, min1)
        magnitude = (3 * chosen) >> 2
        negative = parity ^ (v2c[direction] < 0).astype(np.int64)
        c2v[direction] = np.where(exists[direction], np.where(negative == 1, -magnitude, magnitude), 0)
    return c2v


def run_bp(events, rounds_held, open_end, priors, iterations):
    """Return the 7920 edge weights of one window and the message arrays."""
    lattice = window_lattice(rounds_held, open_end)
    groups = group_count(rounds_held)
    span = groups * BP_LANES
    prior_values = np.array([signed_byte(value) for value in priors], dtype=np.int64)

    # Lane tables padded to whole groups
    held = min(span, DETECTORS)
    exists = np.zeros((DIRECTIONS, span), dtype=bool)
    exists[:, :held] = lattice.exists[:, :held]
    reads = exists.copy()
    reads[:, :held] &= ~lattice.boundary[:, :held]
    neighbour = np.zeros((DIRECTIONS, span), dtype=np.int64)
    neighbour[:, :held] = np.where(reads[:, :held], lattice.neighbour[:, :held], 0)
    prior = np.zeros((DIRECTIONS, span), dtype=np.int64)
    prior[:, :held] = prior_values[lattice.edge_class[:, :held]]
    owner = np.zeros((DIRECTIONS, span), dtype=bool)
    owner[:, :held] = lattice.owner[:, :held]
    lane_events = np.zeros(span, dtype=np.int64)
    lane_events[:held] = np.asarray(events, dtype=np.int64)[:held]

    messages = np.zeros((DIRECTIONS, DETECTORS), dtype=np.int64)
    weights = np.zeros(SLOTS, dtype=np.int64)
    passes = max(iterations, 1)
    cycles = 12 * groups + WRITE_LAG

    # Message passes, simulated a cycle at a time
    for pass_index in range(passes):
        last = pass_index == passes - 1 and iterations >= 2
        in_flight = {}
        for cycle in range(cycles):
            group, position = divmod(cycle, 12)

            # read one direction for the 16 lanes of the group
            if group < groups:
                lanes = np.arange(group * BP_LANES, (group + 1) * BP_LANES)
                if position == 0:
                    in_flight[group] = LaneGroup(lanes)
                state = in_flight[group]
                direction = READ_ORDER[position]
                partner = np.zeros(BP_LANES, dtype=np.int64)
                if pass_index > 0:
                    live = reads[direction, lanes]
                    partner[live] = messages[opposite(direction), neighbour[direction, lanes][live]]
                state.v2c[direction] = np.where(exists[direction, lanes],
                                                saturate(prior[direction, lanes] + partner), 0)
                if position == 11:
                    state.c2v = min_sum(state.v2c, exists[:, lanes], lane_events[lanes])

            # write the direction read 14 cycles earlier
            write_cycle = cycle - WRITE_LAG
            if write_cycle < 0 or write_cycle // 12 >= groups:
                continue
            group, position = divmod(write_cycle, 12)
            state = in_flight[group]
            direction = READ_ORDER[position]
            kept = state.detectors < DETECTORS
            detectors = state.detectors[kept]
            messages[direction, detectors] = state.c2v[direction][kept]
            if last:
                store_weights(weights, lattice, direction, detectors,
                              state.v2c[direction][kept] + state.c2v[direction][kept],
                              owner[direction, detectors])
            if position == 11:
                del in_flight[group]

    # Form the weights of a single iteration in a posterior sweep, which writes no messages
    if iterations == 1:
        for direction in range(DIRECTIONS):
            detectors = np.arange(held)
            live = reads[direction, detectors]
            partner = np.zeros(len(detectors), dtype=np.int64)
            partner[live] = messages[opposite(direction), neighbour[direction, detectors][live]]
            v2c = np.where(exists[direction, detectors],
                           saturate(prior[direction, detectors] + partner), 0)
            store_weights(weights, lattice, direction, detectors,
                          v2c + messages[direction, detectors], owner[direction, detectors])
    return weights, messages


def store_weights(weights, lattice, direction, detectors, posterior, owned):
    detectors = detectors[owned]
    slots = lattice.slot[direction, detectors]
    weights[slots] = weight_of(posterior[owned])
