# Lagginhorn-UFD detector lattice

import functools
import sys
from collections import namedtuple

import numpy as np

from params import (BOUNDARY_VERTEX, CLASS_EAST, CLASS_OPEN_HOOK, CLASS_OPEN_TIME,
                    CLASS_WEST, DETECTORS, DIRECTIONS, DISTANCE, PLAQUETTES, ROWS, SLOTS)

Edge = namedtuple("Edge", "exists boundary neighbour edge_class has_qubit qubit "
                          "slot_dir slot_det owner")

NO_EDGE = Edge(0, 0, 0, 0, 0, 0, 0, 0, 0)

# Step in round, row and column, and the qubit offset from the plaquette (None for time edges)
STEPS = (
    (0, 1, 1, (0, 0)),
    (0, 1, -1, (0, -1)),
    (1, 0, 0, None),
    (1, 1, 1, (0, 0)),
    (1, 1, -1, (0, -1)),
    (1, -1, 1, (-1, 0)),
    (0, -1, -1, (-1, -1)),
    (0, -1, 1, (-1, 0)),
    (-1, 0, 0, None),
    (-1, -1, -1, (-1, -1)),
    (-1, -1, 1, (-1, 0)),
    (-1, 1, -1, (0, -1)),
)


def opposite(direction):
    return direction - 6 if direction >= 6 else direction + 6


def plaquette_position(plaquette):
    row, m = divmod(plaquette, 5)
    return row, 2 * m + 2 - (row % 2)


def plaquette_at(row, column):
    if not (0 <= row < ROWS and 1 <= column <= 10 and (row + column) % 2 == 0):
        return -1
    return 5 * row + (column - 2 + row % 2) // 2


def qubit_at(row, column):
    if 0 <= row < DISTANCE and 0 <= column < DISTANCE:
        return DISTANCE * row + column
    return -1


# Every field is 0 when the edge does not exist. A boundary edge reports the boundary
# vertex as its neighbour.
def edge(direction, detector, rounds_held, open_end):
    if direction >= DIRECTIONS or detector >= DETECTORS:
        return NO_EDGE
    round_index, plaquette = divmod(detector, PLAQUETTES)
    if round_index >= rounds_held:
        return NO_EDGE
    row, column = plaquette_position(plaquette)
    step_round, step_row, step_column, qubit_offset = STEPS[direction]
    target = plaquette_at(row + step_row, column + step_column)

    # data qubit
    qubit = -1
    if qubit_offset is not None:
        qubit = qubit_at(row + qubit_offset[0], column + qubit_offset[1])
        if qubit < 0:
            return NO_EDGE

    # other end and kind
    open_boundary = False
    if step_round == 0:
        boundary = target < 0
    else:
        if target < 0:
            return NO_EDGE
        target_round = round_index + step_round
        if target_round < 0:
            return NO_EDGE
        if target_round >= rounds_held:
            if not open_end or target_round > rounds_held:
                return NO_EDGE
            open_boundary = True
        boundary = open_boundary
    neighbour = BOUNDARY_VERTEX
    if not boundary:
        neighbour = (round_index + step_round) * PLAQUETTES + target

    # class
    pair = direction % 6
    if open_boundary:
        edge_class = CLASS_OPEN_TIME if qubit_offset is None else CLASS_OPEN_HOOK
    elif boundary:
        edge_class = CLASS_WEST if direction in (1, 6) else CLASS_EAST
    elif row in (0, ROWS - 1) or row + step_row in (0, ROWS - 1):
        edge_class = 6 + pair
    else:
        edge_class = pair

    # slot and owner
    if direction < 6:
        slot_dir, slot_det, owner = direction, detector, 1
    elif not boundary:
        slot_dir, slot_det, owner = opposite(direction), neighbour, 0
    elif direction == 6:
        slot_dir, slot_det, owner = 4, detector, 1
    else:
        slot_dir, slot_det, owner = 5, detector, 1

    has_qubit = 1 if qubit >= 0 else 0
    return Edge(1, int(boundary), neighbour, edge_class, has_qubit, max(qubit, 0),
                slot_dir, slot_det, owner)


def slot_index(slot_dir, slot_det):
    return slot_dir * DETECTORS + slot_det


class WindowLattice:
    """Tables of every (direction, detector) edge of one window shape."""

    def __init__(self, rounds_held, open_end):
        self.rounds_held = rounds_held
        self.open_end = open_end
        shape = (DIRECTIONS, DETECTORS)
        self.exists = np.zeros(shape, dtype=bool)
        self.boundary = np.zeros(shape, dtype=bool)
        self.neighbour = np.zeros(shape, dtype=np.int64)
        self.edge_class = np.zeros(shape, dtype=np.int64)
        self.qubit = np.full(shape, -1, dtype=np.int64)
        self.slot = np.full(shape, -1, dtype=np.int64)
        self.owner = np.zeros(shape, dtype=bool)

        # per direction and detector
        for direction in range(DIRECTIONS):
            for detector in range(rounds_held * PLAQUETTES):
                info = edge(direction, detector, rounds_held, open_end)
                if not info.exists:
                    continue
                self.exists[direction, detector] = True
                self.boundary[direction, detector] = bool(info.boundary)
                self.neighbour[direction, detector] = info.neighbour
                self.edge_class[direction, detector] = info.edge_class
                if info.has_qubit:
                    self.qubit[direction, detector] = info.qubit
                self.slot[direction, detector] = slot_index(info.slot_dir, info.slot_det)
                self.owner[direction, detector] = bool(info.owner)

        # per slot, from the owning end
        self.slot_used = np.zeros(SLOTS, dtype=bool)
        self.slot_end = np.zeros(SLOTS, dtype=np.int64)
        self.slot_other = np.zeros(SLOTS, dtype=np.int64)
        self.slot_direction = np.zeros(SLOTS, dtype=np.int64)
        self.slot_qubit = np.full(SLOTS, -1, dtype=np.int64)
        self.slot_class = np.zeros(SLOTS, dtype=np.int64)
        directions, detectors = np.nonzero(self.owner)
        slots = self.slot[directions, detectors]
        self.slot_used[slots] = True
        self.slot_end[slots] = detectors
        self.slot_other[slots] = self.neighbour[directions, detectors]
        self.slot_direction[slots] = directions
        self.slot_qubit[slots] = self.qubit[directions, detectors]
        self.slot_class[slots] = self.edge_class[directions, detectors]


@functools.lru_cache(maxsize=None)
def window_lattice(rounds_held, open_end):
    return WindowLattice(rounds_held, int(bool(open_end)))


# Pack one edge as a 40-bit vector word
# {exists, boundary, neighbour[10:0], class[3:0], has_qubit, qubit[6:0], slot_dir[2:0], slot_det[10:0], owner}
def pack(info):
    word = info.exists
    for value, width in ((info.boundary, 1), (info.neighbour, 11), (info.edge_class, 4),
                         (info.has_qubit, 1), (info.qubit, 7), (info.slot_dir, 3),
                         (info.slot_det, 11), (info.owner, 1)):
        word = (word << width) | value
    return word


# Write the unit test vectors of one window shape, a line per (dir, det), dir 0..15, det 0..2047
def write_vectors(path, rounds_held, open_end):
    with open(path, "w") as out:
        out.write("// generated by model/lattice.py, do not edit\n")
        for direction in range(16):
            for detector in range(2048):
                out.write("%010x\n" % pack(edge(direction, detector, rounds_held, open_end)))


if __name__ == "__main__":
    if len(sys.argv) != 4:
        sys.exit("usage: lattice.py ROUNDS_HELD OPEN_END OUTPUT")
    write_vectors(sys.argv[3], int(sys.argv[1]), int(sys.argv[2]))
    print("wrote", sys.argv[3])
