# Lagginhorn-UFD circuit-level noise sampler

import functools

import numpy as np

from lattice import window_lattice
from params import BOUNDARY_VERTEX, PLAQUETTES

FIRST_BIT = 60
LAST_BIT = 61


class EdgeTemplate:
    """Edge mechanisms of one round, space edges and edges to the next round."""

    def __init__(self):
        lattice = window_lattice(2, 0)
        owned = np.nonzero(lattice.slot_used)[0]
        space = [slot for slot in owned
                 if lattice.slot_direction[slot] in (0, 1, 6, 7)
                 and lattice.slot_end[slot] < PLAQUETTES]
        upward = [slot for slot in owned
                  if lattice.slot_direction[slot] in (2, 3, 4, 5)
                  and lattice.slot_end[slot] < PLAQUETTES]
        self.space_first = lattice.slot_end[space]
        self.space_second = lattice.slot_other[space]
        self.space_qubit = lattice.slot_qubit[space]
        self.upward_first = lattice.slot_end[upward]
        self.upward_second = lattice.slot_other[upward] - PLAQUETTES
        self.upward_qubit = lattice.slot_qubit[upward]


@functools.lru_cache(maxsize=None)
def template():
    return EdgeTemplate()


@functools.lru_cache(maxsize=None)
def shot_edges(rounds):
    """Every edge mechanism of a shot as (first, second, qubit, round), second -1 for the boundary."""
    edges = template()
    first, second, qubit, owner_round = [], [], [], []
    for round_index in range(rounds):
        base = round_index * PLAQUETTES
        first.append(edges.space_first + base)
        second.append(np.where(edges.space_second == BOUNDARY_VERTEX, -1, edges.space_second + base))
        qubit.append(edges.space_qubit)
        owner_round.append(np.full(len(edges.space_first), round_index))
        if round_index + 1 < rounds:
            first.append(edges.upward_first + base)
            second.append(edges.upward_second + base + PLAQUETTES)
            qubit.append(edges.upward_qubit)
            owner_round.append(np.full(len(edges.upward_first), round_index))
    return (np.concatenate(first), np.concatenate(second), np.concatenate(qubit),
            np.concatenate(owner_round))


def events_of(fired, first, second, rounds):
    events = np.zeros(rounds * PLAQUETTES, dtype=np.int64)
    np.bitwise_xor.at(events, first[fired], 1)
    ends = second[fired]
    np.bitwise_xor.at(events, ends[ends >= 0], 1)
    return events


def syndromes_of(events, rounds):
    """Cumulative XOR of the detection events, one 60-bit word a round."""
    words = []
    syndrome = 0
    for round_index in range(rounds):
        word = 0
        for plaquette in range(PLAQUETTES):
            if events[round_index * PLAQUETTES + plaquette]:
                word |= 1 << plaquette
        syndrome ^= word
        words.append(syndrome)
    return words


def mark_shot(syndromes):
    """Add the first-round and last-round markers to a shot's syndrome words."""
    words = list(syndromes)
    words[0] |= 1 << FIRST_BIT
    words[-1] |= 1 << LAST_BIT
    return words


def sample_shot(rng, rounds, probability, dense=None):
    """Fire every edge mechanism of a shot with its probability and return marked syn_data words.

    dense = (first_round, last_round, probability) raises the rate for edges owned by those rounds.
    """
    first, second, _, owner_round = shot_edges(rounds)
    rate = np.full(len(first), probability)
    if dense is not None:
        low, high, dense_probability = dense
        rate[(owner_round >= low) & (owner_round <= high)] = dense_probability
    fired = rng.random(len(first)) < rate
    events = events_of(fired, first, second, rounds)
    return mark_shot(syndromes_of(events, rounds)), int(fired.sum())


def shot_from_edges(rounds, chosen):
    """Syn_data words of a shot whose fired mechanisms are given by index into shot_edges."""
    first, second, _, _ = shot_edges(rounds)
    fired = np.zeros(len(first), dtype=bool)
    for index in chosen:
        fired[index] ^= True
    return mark_shot(syndromes_of(events_of(fired, first, second, rounds), rounds))
