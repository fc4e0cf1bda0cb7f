# Lagginhorn-UFD peeling and correction masks

from collections import deque

import numpy as np

from lattice import opposite
from params import (BOUNDARY_VERTEX, DETECTORS, DIRECTIONS, PLAQUETTES, QUEUE_ENTRIES, SLOTS)


class PeelResult:
    def __init__(self):
        self.bitmap = np.zeros(SLOTS, dtype=np.int64)
        self.masks = []
        self.flips = 0
        self.dropped = 0
        self.unmatched = 0
        self.visits = 0
        self.largest_tree = 0


def peel(lattice, grown, events):
    """Build the BFS forest over grown edges, peel it and return the correction bitmap."""
    result = PeelResult()
    bitmap = result.bitmap
    visited = np.zeros(DETECTORS, dtype=bool)
    parent_direction = np.zeros(DETECTORS, dtype=np.int64)

    for seed in range(DETECTORS):
        if not events[seed] or visited[seed]:
            continue

        # breadth-first tree from the seed
        dropped_before = result.dropped
        visited[seed] = True
        queue = deque([seed])
        order = [seed]
        link = None
        while queue:
            vertex = queue.popleft()
            for direction in range(DIRECTIONS):
                if not lattice.exists[direction, vertex]:
                    continue
                slot = lattice.slot[direction, vertex]
                if not grown[slot]:
                    continue
                if lattice.boundary[direction, vertex]:
                    if link is None:
                        link = (vertex, direction)
                        bitmap[slot] = 1
                    continue
                other = lattice.neighbour[direction, vertex]
                if visited[other]:
                    continue
                visited[other] = True
                parent_direction[other] = opposite(direction)
                bitmap[slot] = 1
                if len(order) >= QUEUE_ENTRIES:
                    result.dropped += 1
                    continue
                queue.append(other)
                order.append(other)
        result.visits += len(order)
        result.largest_tree = max(result.largest_tree, len(order) + result.dropped - dropped_before)

        # peel from the leaves
        parity = {vertex: int(events[vertex]) for vertex in order}
        for vertex in reversed(order[1:]):
            direction = parent_direction[vertex]
            parent = lattice.neighbour[direction, vertex]
            if parity[vertex]:
                parity[parent] ^= 1
            else:
                bitmap[lattice.slot[direction, vertex]] = 0

        # close the seed through the boundary link
        if link is not None:
            if parity[seed]:
                vertex = link[0]
                while vertex != seed:
                    direction = parent_direction[vertex]
                    bitmap[lattice.slot[direction, vertex]] ^= 1
                    vertex = lattice.neighbour[direction, vertex]
            else:
                bitmap[lattice.slot[link[1], link[0]]] = 0
        elif parity[seed]:
            result.unmatched += 1
    return result


def round_masks(lattice, bitmap, commit_rounds):
    masks = []
    for round_index in range(commit_rounds):
        mask = 0
        for slot_dir in range(6):
            base = slot_dir * DETECTORS + round_index * PLAQUETTES
            for slot in range(base, base + PLAQUETTES):
                if bitmap[slot] and lattice.slot_used[slot] and lattice.slot_qubit[slot] >= 0:
                    mask ^= 1 << int(lattice.slot_qubit[slot])
        masks.append(mask)
    return masks


def boundary_flips(lattice, bitmap, commit_rounds):
    """Round-11 events flipped by corrections crossing the commit boundary, as a 60-bit vector."""
    flips = 0
    last_round = commit_rounds - 1
    for slot_dir in range(2, 6):
        base = slot_dir * DETECTORS + last_round * PLAQUETTES
        for slot in range(base, base + PLAQUETTES):
            if not bitmap[slot] or not lattice.slot_used[slot]:
                continue
            other = int(lattice.slot_other[slot])
            if other != BOUNDARY_VERTEX and other // PLAQUETTES == commit_rounds:
                flips ^= 1 << (other % PLAQUETTES)
    return flips
