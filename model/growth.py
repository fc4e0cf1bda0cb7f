# Lagginhorn-UFD cluster growth and union-find

import numpy as np

from bp import group_count
from params import (BOUNDARY_VERTEX, DETECTORS, DIRECTIONS, GUARD_MAX_STEP, K0, K1, K2, K3, K4,
                    LIST_ENTRIES, PEEL0, PEEL1, PROBE_ALLOWANCE, QUEUE_ENTRIES, RESERVE, SCAN, SLOTS,
                    SNAPSHOT_CYCLES, SWEEP1, VERTICES, WINDOW_BUDGET, WRITE_LAG)

DONE = "done"
GO = "go"
CUT_STEP = "step"
CUT_OVERFLOW = "overflow"
CUT_LIST = "list"
CUT_QUEUE = "queue"
CUT_COST = "cost"


def fixed_cost(rounds_held, iterations):
    pass_length = 12 * group_count(rounds_held) + WRITE_LAG
    extra = pass_length if iterations == 1 else 0
    return SNAPSHOT_CYCLES + SCAN + iterations * pass_length + extra


def step_cost(n_class, n_active, n_grown, n_append):
    return K0 + K1 * n_class + K2 * n_active + K3 * n_grown + K4 * n_append


def peel_cost(clustered, commit_rounds):
    return PEEL0 + PEEL1 * clustered + SWEEP1 * commit_rounds


def check_estimate(used, n_class, n_list, n_active, probed, clustered, commit_rounds):
    """Left-hand side of the cost check at step s.

    It covers the classify and probe just done, the grow of step s, the classify and probe of
    step s + 1 and peeling, with the probe count g (probed) bounding the edges, appends and
    new vertices. Every entry of the next list is charged as active, because its parity is
    not known at the check.
    """
    return (used + 2 * K0 + K1 * n_class + K2 * n_active + K3 * probed
            + (K1 + K2 + K4) * (n_list + probed) + RESERVE + peel_cost(clustered + probed, commit_rounds))


def guard_decision(step, n_class, n_list, n_active, probed, clustered, overflow, used, commit_rounds):
    """Answer of the guard at the check of step s: DONE, GO or the reason for a cut."""
    if n_active == 0:
        return DONE
    if step >= GUARD_MAX_STEP:
        return CUT_STEP
    if overflow:
        return CUT_OVERFLOW
    if n_list + probed > LIST_ENTRIES:
        return CUT_LIST
    if clustered + probed > QUEUE_ENTRIES:
        return CUT_QUEUE
    if check_estimate(used, n_class, n_list, n_active, probed, clustered, commit_rounds) > WINDOW_BUDGET:
        return CUT_COST
    return GO


def closing_estimate(used, n_class, n_active, clustered, commit_rounds):
    """Cycles of a window whose growth ends at this check: its classify and probe, then peeling."""
    return used + K0 + K1 * n_class + K2 * n_active + RESERVE + peel_cost(clustered, commit_rounds)


def overload_estimate(events, rounds_held, iterations, commit_rounds):
    """Growth estimate of step 0 with no probe count, the least that any window with these events can meet.

    At step 0 every event is a kept and active entry of its own cluster, so n_class, n_list,
    n_active and Q all equal the event count.
    """
    return check_estimate(fixed_cost(rounds_held, iterations), events, events, events, 0, events,
                          commit_rounds)


def likely_estimate(events, rounds_held, iterations, commit_rounds):
    """Overload estimate with the step-0 probe count that a window of this many events can be expected to have."""
    return overload_estimate(events, rounds_held, iterations, commit_rounds) + PROBE_ALLOWANCE * events


def overload_iterations(events, rounds_held, iterations, commit_rounds):
    """Iterations that the window runs after the overload check, or 0 when its decode is skipped.

    The largest count whose likely estimate fits is taken. When none fits, the window runs the
    fewest passes, one or two iterations, as long as step 0 can still be admitted at all.
    """
    for candidate in range(iterations, 0, -1):
        if likely_estimate(events, rounds_held, candidate, commit_rounds) <= WINDOW_BUDGET:
            return candidate
    fewest = min(iterations, 2)
    if overload_estimate(events, rounds_held, fewest, commit_rounds) <= WINDOW_BUDGET:
        return fewest
    return 0


def skip_cost(commit_rounds):
    """Cost of a skipped decode: the snapshot, then a mask of zeros for every committed round."""
    return SNAPSHOT_CYCLES + PEEL0 + SWEEP1 * commit_rounds


class Clusters:
    """Union-find over the window's vertices with cluster parity and boundary flag."""

    def __init__(self, events):
        self.parent = list(range(VERTICES))
        self.size = [1] * VERTICES
        self.parity = [0] * VERTICES
        self.bounded = [0] * VERTICES
        for vertex in range(DETECTORS):
            self.parity[vertex] = int(events[vertex])
        self.bounded[BOUNDARY_VERTEX] = 1

    def find(self, vertex):
        root = vertex
        while self.parent[root] != root:
            root = self.parent[root]

        # compress the path
        while vertex != root:
            following = self.parent[vertex]
            self.parent[vertex] = root
            vertex = following
        return root

    def union(self, first, second):
        first, second = self.find(first), self.find(second)
        if first == second:
            return
        if (self.size[first], -first) < (self.size[second], -second):
            first, second = second, first
        self.parent[second] = first
        self.size[first] += self.size[second]
        self.parity[first] ^= self.parity[second]
        self.bounded[first] |= self.bounded[second]


class GrowthResult:
    def __init__(self):
        self.support = None
        self.steps = 0
        self.cut = False
        self.used = 0
        self.bound = 0
        self.cost = 0
        self.clustered = 0
        self.reactivated = 0
        self.step_costs = []
        self.checks = []
        self.cut_reason = None
        self.overflows = 0
        self.order_dependent = False
        self.largest = 0


def vertex_edges(lattice, vertex):
    edges = []
    for direction in range(DIRECTIONS):
        if lattice.exists[direction, vertex]:
            edges.append((int(lattice.slot[direction, vertex]), int(lattice.neighbour[direction, vertex])))
    return edges


def grow(lattice, weights, events, iterations, commit_rounds, guarded=True):
    """Grow clusters until every unbounded cluster is even or the guard stops growth.

    Every check is logged in result.checks as (step, n_class, n_list, n_active, g, Q, overflow,
    used, decision), and result.step_costs holds (n_class, n_active, n_grown, n_append, cost) of
    every step that ran. With guarded False the guard and the list limit are left out, which
    shows how far growth would go on its own. The bound starts at the overload estimate, so the
    caller applies the overload check first and passes the iterations that it leaves.
    """
    result = GrowthResult()
    support = np.zeros(SLOTS, dtype=np.int64)
    clusters = Clusters(events)
    edges_of = {}
    list_limit = LIST_ENTRIES if guarded else VERTICES
    stamp = [None] * VERTICES
    event_vertices = [vertex for vertex in range(DETECTORS) if events[vertex]]
    for vertex in event_vertices:
        stamp[vertex] = 0

    # fill the first list, which can overflow too
    entries = event_vertices[:list_limit]
    unwritten = event_vertices[list_limit:]
    clustered = len(event_vertices)
    used = fixed_cost(lattice.rounds_held, iterations)
    bound = overload_estimate(clustered, lattice.rounds_held, iterations, commit_rounds)
    window_cost = 0
    was_active = {}
    step = 0

    while True:
        # classify the list
        kept = []
        active = {}
        for vertex in entries:
            root = clusters.find(vertex)
            if clusters.bounded[root]:
                continue
            kept.append(vertex)
            active[vertex] = clusters.parity[root] == 1
            if active[vertex] and was_active.get(vertex) is False:
                result.reactivated += 1
        was_active = dict(active)
        active_entries = [vertex for vertex in kept if active[vertex]]
        n_active = len(active_entries)
        overflow = bool(unwritten)
        if overflow:
            result.overflows += 1
            if order_dependent(clusters, entries + unwritten):
                result.order_dependent = True

        # probe the edges that can grow in this step
        probed = 0
        for vertex in active_entries:
            if vertex not in edges_of:
                edges_of[vertex] = vertex_edges(lattice, vertex)
            for slot, _ in edges_of[vertex]:
                if support[slot] < weights[slot] and weights[slot] - support[slot] <= 2:
                    probed += 1

        # check the guard
        if guarded:
            decision = guard_decision(step, len(entries), len(kept), n_active, probed, clustered,
                                      overflow, used, commit_rounds)
        else:
            decision = DONE if n_active == 0 else GO
        result.checks.append((step, len(entries), len(kept), n_active, probed, clustered, overflow,
                              used, decision))

        # Keep as the window bound the largest estimate admitted, the overload check included,
        # and as the cost the classify and probe of the last check followed by peeling.
        if decision == GO:
            bound = max(bound, check_estimate(used, len(entries), len(kept), n_active, probed,
                                              clustered, commit_rounds))
        else:
            window_cost = closing_estimate(used, len(entries), n_active, clustered, commit_rounds)
        if decision == DONE:
            break
        if decision != GO:
            result.cut = True
            result.cut_reason = decision
            break

        # add half-edges from every active entry
        increments = {}
        for vertex in active_entries:
            for slot, _ in edges_of[vertex]:
                if support[slot] < weights[slot]:
                    increments[slot] = increments.get(slot, 0) + 1
        grown_now = []
        for slot, increment in increments.items():
            support[slot] = min(support[slot] + increment, weights[slot])
            if support[slot] >= weights[slot]:
                grown_now.append(slot)

        # unite the ends of newly grown edges
        for slot in grown_now:
            clusters.union(int(lattice.slot_end[slot]), int(lattice.slot_other[slot]))

        # form the next list
        candidates = []
        for vertex in kept:
            if active[vertex] and all(support[slot] >= weights[slot] for slot, _ in edges_of[vertex]):
                continue
            candidates.append(vertex)
        for slot in sorted(grown_now):
            for vertex in (int(lattice.slot_end[slot]), int(lattice.slot_other[slot])):
                if vertex != BOUNDARY_VERTEX:
                    candidates.append(vertex)

        # stamp every distinct entry, write up to a full list
        # Keep stamps as whole step numbers, so unguarded growth may run past 127 steps. The
        # guard cuts at step 126, where they equal the 7-bit stamps of the RTL.
        next_entries = []
        unwritten = []
        next_stamp = step + 1
        for vertex in candidates:
            if stamp[vertex] == next_stamp:
                continue
            if stamp[vertex] is None:
                clustered += 1
            stamp[vertex] = next_stamp
            if len(next_entries) == list_limit:
                unwritten.append(vertex)
            else:
                next_entries.append(vertex)

        # charge the step
        cost = step_cost(len(entries), n_active, len(grown_now), len(next_entries))
        result.step_costs.append((len(entries), n_active, len(grown_now), len(next_entries), cost))
        used += cost
        entries = next_entries
        step += 1

    result.support = support
    result.steps = step
    result.used = used
    result.bound = bound
    result.cost = window_cost
    result.clustered = clustered
    members = {}
    for vertex in range(DETECTORS):
        root = clusters.find(vertex)
        members[root] = members.get(root, 0) + 1
    result.largest = max(members.values())
    return result


def order_dependent(clusters, due):
    """True when the entries written to an overflowed list decide between done and cut.

    The list order of the RTL picks which 512 of the due entries are written. The check ends
    growth normally only if none of them is active, so the answer depends on that order
    when the due entries hold an active one and at least a full list of others.
    """
    active = 0
    for vertex in due:
        root = clusters.find(vertex)
        if not clusters.bounded[root] and clusters.parity[root] == 1:
            active += 1
    return active > 0 and len(due) - active >= LIST_ENTRIES


def grown_slots(weights, support):
    return (weights > 0) & (support >= weights)
