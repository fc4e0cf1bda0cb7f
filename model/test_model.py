# Lagginhorn-UFD model self-checks

import os
import re
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import params
from bp import group_count, run_bp, signed_byte
from growth import (check_estimate, closing_estimate, fixed_cost, grow, guard_decision, likely_estimate,
                    overload_estimate, overload_iterations, skip_cost, step_cost)
from lattice import edge, opposite, window_lattice
from noise import sample_shot, shot_edges
from ufd_model import Tile, decode_window, event_vector

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SHAPES = [(22, 1), (22, 0), (12, 0), (1, 0)]


def slot_map(rounds_held, open_end):
    """Every owning end of the window as (slot, round, qubit, space)."""
    entries = []
    for direction in range(params.DIRECTIONS):
        for detector in range(rounds_held * params.PLAQUETTES):
            info = edge(direction, detector, rounds_held, open_end)
            if info.exists and info.owner:
                slot = info.slot_dir * params.DETECTORS + info.slot_det
                qubit = info.qubit if info.has_qubit else -1
                space = direction in (0, 1, 6, 7)
                entries.append((slot, detector // params.PLAQUETTES, qubit, space))
    return entries


def check_slot_map(entries, rounds_held):
    """Raise AssertionError unless every slot holds one edge and every qubit of every round one space slot."""
    slots = [slot for slot, _, _, _ in entries]
    duplicates = sorted({slot for slot in slots if slots.count(slot) > 1}) if len(set(slots)) != len(slots) else []
    assert not duplicates, "slots holding more than one edge: %s" % duplicates[:8]
    assert all(0 <= slot < params.SLOTS for slot in slots), "slot outside the edge banks"
    for round_index in range(rounds_held):
        owners = [qubit for slot, slot_round, qubit, space in entries
                  if space and slot_round == round_index]
        for qubit in range(params.QUBITS):
            count = owners.count(qubit)
            assert count == 1, "round %d qubit %d has %d space slots" % (round_index, qubit, count)
        assert len(owners) == params.QUBITS, "round %d has %d space slots" % (round_index, len(owners))


def test_slot_map():
    for rounds_held, open_end in SHAPES:
        entries = slot_map(rounds_held, open_end)
        check_slot_map(entries, rounds_held)
        mapped = sum(1 for slot, _, _, _ in entries if slot // params.DETECTORS in (4, 5)
                     and edge(6 if slot // params.DETECTORS == 4 else 7, slot % params.DETECTORS,
                              rounds_held, open_end).boundary)
        print("  H=%2d open_end=%d: %d owned slots, %d mapped, slot map ok" % (
            rounds_held, open_end, len(entries), mapped))


def test_slot_map_checker_fails():
    entries = slot_map(3, 0)

    # move a mapped boundary edge onto the plus slot of its own detector
    for index, (slot, round_index, qubit, space) in enumerate(entries):
        if slot // params.DETECTORS == 4 and space:
            corrupted = list(entries)
            corrupted[index] = (slot - 3 * params.DETECTORS, round_index, qubit, space)
            break
    try:
        check_slot_map(corrupted, 3)
    except AssertionError as error:
        print("  corrupted slot map rejected: %s" % error)
    else:
        raise AssertionError("checker passed a slot map with a shared slot")

    # drop one space edge
    dropped = [entry for entry in entries if not (entry[3] and entry[1] == 2 and entry[2] == 60)]
    try:
        check_slot_map(dropped, 3)
    except AssertionError as error:
        print("  slot map with a missing qubit rejected: %s" % error)
    else:
        raise AssertionError("checker passed a slot map with a missing qubit")


def test_round_counts():
    for rounds_held, open_end in SHAPES:
        for round_index in range(rounds_held):
            bulk = boundary = 0
            for direction in (0, 1, 6, 7):
                for plaquette in range(params.PLAQUETTES):
                    info = edge(direction, round_index * params.PLAQUETTES + plaquette,
                                rounds_held, open_end)
                    if info.exists and info.owner:
                        boundary += info.boundary
                        bulk += 1 - info.boundary
            assert (bulk, boundary) == (99, 22), (rounds_held, round_index, bulk, boundary)
    print("  every round: 99 bulk and 22 boundary space edges")


def test_edge_symmetry():
    for rounds_held, open_end in SHAPES:
        for direction in range(params.DIRECTIONS):
            for detector in range(params.DETECTORS + 8):
                info = edge(direction, detector, rounds_held, open_end)
                if not info.exists or info.boundary:
                    continue
                back = edge(opposite(direction), info.neighbour, rounds_held, open_end)
                assert back.exists and back.neighbour == detector
                assert (back.edge_class, back.qubit, back.has_qubit) == (
                    info.edge_class, info.qubit, info.has_qubit)
                assert (back.slot_dir, back.slot_det) == (info.slot_dir, info.slot_det)
                assert back.owner != info.owner
    print("  both ends of every bulk edge agree on class, qubit and slot")


def single_error_rounds(rounds_held, round_index, qubit):
    lattice = window_lattice(rounds_held, 0)
    rounds = [0] * rounds_held
    for direction in (0, 1, 6, 7):
        for plaquette in range(params.PLAQUETTES):
            detector = round_index * params.PLAQUETTES + plaquette
            info = edge(direction, detector, rounds_held, 0)
            if info.exists and info.owner and info.qubit == qubit and info.has_qubit:
                for end in (detector, info.neighbour):
                    if end < params.DETECTORS:
                        rounds[end // params.PLAQUETTES] ^= 1 << (end % params.PLAQUETTES)
                return rounds
    raise AssertionError("qubit %d has no space edge" % qubit)


def test_single_errors():
    """A single X error is corrected exactly, unless another qubit gives the same syndrome."""
    misses = []
    for rounds_held, open_end, round_index in ((22, 1, 5), (3, 0, 1)):
        syndrome_of = {}
        for qubit in range(params.QUBITS):
            syndrome_of[qubit] = tuple(single_error_rounds(rounds_held, round_index, qubit))
        exact = twins = 0
        for qubit in range(params.QUBITS):
            rounds = list(syndrome_of[qubit])
            window = decode_window(rounds, open_end, [params.PRIOR_RESET] * 16, params.ITER_RESET)
            expected = [0] * window.commit_rounds
            expected[round_index] = 1 << qubit
            if window.masks == expected:
                exact += 1
                continue
            twin = [other for other in range(params.QUBITS)
                    if other != qubit and syndrome_of[other] == syndrome_of[qubit]]
            twin_masks = [0] * window.commit_rounds
            if twin:
                twin_masks[round_index] = 1 << twin[0]
            if twin and window.masks == twin_masks:
                twins += 1
                print("    qubit %3d: corrected as qubit %3d, which has the same syndrome" % (qubit, twin[0]))
            else:
                misses.append((rounds_held, round_index, qubit))
        print("  H=%d round %d: %d exact, %d corrected as their same-syndrome twin, %d wrong" % (
            rounds_held, round_index, exact, twins, params.QUBITS - exact - twins))
    assert not misses, "single errors not corrected: %s" % misses


def test_two_error_chain():
    rounds = [0] * 3
    for qubit in (23, 34):
        for round_index, word in enumerate(single_error_rounds(3, 1, qubit)):
            rounds[round_index] ^= word
    window = decode_window(rounds, 0, [params.PRIOR_RESET] * 16, params.ITER_RESET)
    net = 0
    for mask in window.masks:
        net ^= mask
    assert net == (1 << 23) | (1 << 34), [hex(mask) for mask in window.masks]
    print("  errors on qubits (2,1) and (3,1) corrected, masks %s" % [hex(mask) for mask in window.masks])


def reference_bp(events, rounds_held, open_end, priors, iterations):
    """Group-ordered BP, in which a read sees the current pass's value if that write's cycle is earlier."""
    lattice = window_lattice(rounds_held, open_end)
    position = {direction: index for index, direction in enumerate(params.READ_ORDER)}
    held = rounds_held * params.PLAQUETTES
    span = min(group_count(rounds_held) * params.BP_LANES, params.DETECTORS)
    messages = [[0] * params.DETECTORS for _ in range(params.DIRECTIONS)]
    weights = [0] * params.SLOTS

    def incoming(direction, detector, current, previous):
        if not lattice.exists[direction, detector] or lattice.boundary[direction, detector]:
            return 0
        other = int(lattice.neighbour[direction, detector])
        back = opposite(direction)
        write_cycle = 12 * (other // 16) + position[back] + params.WRITE_LAG
        read_cycle = 12 * (detector // 16) + position[direction]
        return current[back][other] if write_cycle < read_cycle else previous[back][other]

    def v2c_of(direction, detector, partner):
        prior = signed_byte(priors[lattice.edge_class[direction, detector]])
        return max(-127, min(127, prior + partner))

    def weight(posterior):
        return max(1, min(15, posterior >> 3))

    for pass_index in range(iterations):
        previous = [row[:] for row in messages]
        for detector in range(span):
            live = [k for k in params.READ_ORDER if detector < held and lattice.exists[k, detector]]
            v2c = {}
            for k in live:
                partner = incoming(k, detector, messages, previous) if pass_index else 0
                v2c[k] = v2c_of(k, detector, partner)
            magnitudes = sorted((abs(v2c[k]), position[k], k) for k in live)
            minimum = magnitudes[0] if magnitudes else (127, 0, -1)
            second = magnitudes[1][0] if len(magnitudes) > 1 else 127
            parity = int(events[detector]) ^ (sum(1 for k in live if v2c[k] < 0) & 1)
            for k in range(params.DIRECTIONS):
                if k not in v2c:
                    messages[k][detector] = 0
                    continue
                magnitude = (3 * (second if k == minimum[2] else min(minimum[0], 127))) >> 2
                c2v = -magnitude if parity ^ (v2c[k] < 0) else magnitude
                messages[k][detector] = c2v
                if pass_index == iterations - 1 and iterations >= 2 and lattice.owner[k, detector]:
                    weights[lattice.slot[k, detector]] = weight(v2c[k] + c2v)

    # posterior sweep after a single pass
    if iterations == 1:
        for detector in range(held):
            for k in range(params.DIRECTIONS):
                if lattice.exists[k, detector] and lattice.owner[k, detector]:
                    partner = incoming(k, detector, messages, messages)
                    posterior = v2c_of(k, detector, partner) + messages[k][detector]
                    weights[lattice.slot[k, detector]] = weight(posterior)
    return np.array(weights), np.array(messages)


def test_bp_schedule():
    rng = np.random.default_rng(7)
    for rounds_held, open_end, iterations in ((22, 1, 3), (22, 0, 4), (5, 0, 1), (1, 0, 2), (12, 0, 3)):
        events = np.zeros(params.DETECTORS, dtype=np.int64)
        events[:rounds_held * params.PLAQUETTES] = rng.random(rounds_held * params.PLAQUETTES) < 0.05
        priors = [int(value) for value in rng.integers(-20, 120, size=16)]
        weights, messages = run_bp(events, rounds_held, open_end, priors, iterations)
        expected_weights, expected_messages = reference_bp(events, rounds_held, open_end, priors, iterations)
        assert np.array_equal(messages, expected_messages), (rounds_held, iterations, "messages")
        assert np.array_equal(weights, expected_weights), (rounds_held, iterations, "weights")
        lattice = window_lattice(rounds_held, open_end)
        assert np.all((weights > 0) == lattice.slot_used)
        print("  H=%2d N=%d: cycle simulation equals the group-ordered reference" % (rounds_held, iterations))


def test_correction_matches_events():
    """The corrected edges of a window that was not cut have exactly the window's events as ends."""
    rng = np.random.default_rng(11)
    checked = 0
    for trial in range(24):
        rounds_held = (22, 9, 3)[trial % 3]
        open_end = int(rounds_held == 22 and trial % 2 == 0)
        first, second, _, _ = shot_edges(rounds_held)
        rounds = [0] * rounds_held
        for index in rng.choice(len(first), size=int(rng.integers(1, 7)), replace=False):
            for end in (first[index], second[index]):
                if end >= 0:
                    rounds[end // params.PLAQUETTES] ^= 1 << int(end % params.PLAQUETTES)
        window = decode_window(rounds, open_end, [params.PRIOR_RESET] * 16, params.ITER_RESET)
        lattice = window_lattice(rounds_held, open_end)
        ends = np.zeros(params.VERTICES, dtype=np.int64)
        for slot in np.nonzero(window.bitmap)[0]:
            ends[lattice.slot_end[slot]] ^= 1
            ends[lattice.slot_other[slot]] ^= 1
        events = np.zeros(params.DETECTORS, dtype=np.int64)
        for round_index, word in enumerate(rounds):
            for plaquette in range(params.PLAQUETTES):
                events[round_index * params.PLAQUETTES + plaquette] = (word >> plaquette) & 1
        if window.cut:
            assert window.unmatched > 0 or np.array_equal(ends[:params.DETECTORS], events)
            continue
        assert window.unmatched == 0
        assert np.array_equal(ends[:params.DETECTORS], events), trial
        checked += 1
    print("  %d uncut windows: corrections end exactly on the events" % checked)


def test_commit_boundary():
    # a measurement fault between shot rounds 10 and 11 is corrected on a time edge and flipped away
    words = [0] * 33
    words[10] = 1 << 40
    words[0] |= 1 << 60
    words[-1] |= 1 << 61
    tile = Tile()
    outputs = tile.run(words)
    assert len(outputs) == 33 and all(mask == 0 for mask, _ in outputs)
    assert [last for _, last in outputs].count(1) == 2 and outputs[10][1] == 1 and outputs[32][1] == 1
    assert tile.windows[0].flips == 1 << 40 and tile.windows[1].events == 0
    print("  time-edge correction across rounds 10 and 11 flips the carried event")


def test_shot_lengths():
    for rounds in (1, 11, 12, 22, 23, 33):
        words = [0] * rounds
        words[0] |= 1 << 60
        words[-1] |= 1 << 61
        tile = Tile()
        outputs = tile.run(words)
        assert len(outputs) == rounds, (rounds, len(outputs))
        shapes = [(window.rounds_held, window.open_end) for window in tile.windows]
        print("  %2d rounds: windows %s" % (rounds, shapes))


def test_constants_match_package():
    path = os.path.join(ROOT, "rtl", "ufd_pkg.sv")
    assert os.path.exists(path), "rtl/ufd_pkg.sv is missing, constants cannot be compared"
    text = open(path).read()
    names = {"COST_STEP": "K0", "COST_CLASS": "K1", "COST_ACTIVE": "K2", "COST_GROWN": "K3",
             "COST_APPEND": "K4", "COST_RESERVE": "RESERVE", "COST_PEEL": "PEEL0",
             "COST_PEEL_VERTEX": "PEEL1", "COST_SWEEP_ROUND": "SWEEP1",
             "WINDOW_BUDGET": "WINDOW_BUDGET", "GUARD_MAX_STEP": "GUARD_MAX_STEP",
             "PRIOR_RESET": "PRIOR_RESET", "ITER_RESET": "ITER_RESET", "WRITE_LAG": "WRITE_LAG",
             "QUEUE_ENTRIES": "QUEUE_ENTRIES", "LIST_ENTRIES": "LIST_ENTRIES", "COST_SCAN": "SCAN",
             "COST_PROBE_ALLOWANCE": "PROBE_ALLOWANCE"}
    mismatches = []
    for package_name, model_name in names.items():
        found = re.search(r"localparam\s+int\s+%s\s*=\s*(\d+)\s*;" % package_name, text)
        if not found:
            mismatches.append("%s missing" % package_name)
        elif int(found.group(1)) != getattr(params, model_name):
            mismatches.append("%s = %s, model %s = %d" % (package_name, found.group(1), model_name,
                                                          getattr(params, model_name)))
    assert not mismatches, "package differs from the model: %s" % "; ".join(mismatches)
    print("  %d constants equal in the package and the model" % len(names))


def test_noise_template():
    first, second, qubits, _ = shot_edges(2)
    space = (second < 0) | (second // params.PLAQUETTES == first // params.PLAQUETTES)
    assert space.sum() == 2 * params.QUBITS
    assert ((second < 0) & space).sum() == 2 * 22
    print("  noise sampler: %d mechanisms for a 2-round shot" % len(first))


def test_guard_formula():
    """Guard answers and costs against values worked out by hand."""
    assert fixed_cost(22, 3) == 166 + 170 + 3 * 1010
    assert fixed_cost(22, 1) == 166 + 170 + 2 * 1010
    assert fixed_cost(12, 2) == 166 + 170 + 2 * 554
    assert fixed_cost(1, 4) == 166 + 170 + 4 * 62
    assert step_cost(10, 4, 7, 9) == 40 + 60 + 48 + 84 + 18
    assert check_estimate(5000, 100, 80, 40, 60, 150, 22) == (
        5000 + 80 + 600 + 480 + 720 + 20 * 140 + 100 + 200 + 24 * 210 + 440)
    assert closing_estimate(5000, 100, 30, 150, 11) == 5000 + 40 + 600 + 360 + 100 + 200 + 3600 + 220
    assert overload_estimate(92, 22, 3, 22) == 3366 + 80 + 62 * 92 + 100 + 200 + 440 == 9890
    assert overload_estimate(112, 22, 2, 11) == 2356 + 80 + 62 * 112 + 100 + 200 + 220 == 9900
    assert likely_estimate(44, 22, 3, 11) == 3366 + 80 + 132 * 44 + 100 + 200 + 220 == 9774
    assert skip_cost(22) == 166 + 200 + 440 and skip_cost(11) == 166 + 200 + 220

    # (step, n_class, n_list, n_active, g, Q, overflow, used, C) and the expected answer
    cases = [
        ((0, 10, 10, 10, 20, 10, False, 3366, 11), "go"),         # 5706
        ((4, 10, 10, 10, 20, 10, False, 7560, 11), "go"),         # 9900 exactly
        ((4, 10, 10, 10, 20, 10, False, 7561, 11), "cost"),       # 9901
        ((4, 10, 10, 10, 21, 10, False, 7504, 11), "go"),         # 9900, g = 21
        ((4, 10, 10, 10, 22, 10, False, 7504, 11), "cost"),       # 9956, g = 22 decides
        ((4, 12, 8, 10, 20, 10, False, 7588, 11), "go"),          # 9900, dropped entries
        ((4, 10, 10, 11, 20, 10, False, 7560, 11), "cost"),       # 9912, one more active
        ((4, 10, 11, 10, 20, 10, False, 7560, 11), "cost"),       # 9920, one more next entry
        ((1, 300, 300, 30, 212, 300, False, 0, 11), "cost"),      # n_list + g = 512 passes
        ((1, 300, 300, 30, 213, 300, False, 0, 11), "list"),      # 513 cuts
        ((1, 20, 20, 5, 29, 995, False, 0, 11), "cost"),          # Q + g = 1024 passes
        ((1, 20, 20, 5, 30, 995, False, 0, 11), "queue"),         # 1025 cuts
        ((200, 600, 600, 0, 0, 2000, True, 20000, 11), "done"),
        ((126, 5, 5, 5, 10, 5, False, 3000, 11), "step"),
        ((125, 5, 5, 5, 10, 5, False, 3000, 11), "go"),           # 4470
        ((1, 512, 500, 3, 30, 600, True, 4000, 11), "overflow"),
    ]

    # (events, H, N, C) and the iterations left, 0 for a skipped decode
    overloads = [
        ((44, 22, 3, 11), 3), ((45, 22, 3, 11), 2), ((112, 22, 3, 11), 2), ((113, 22, 3, 11), 0),
        ((37, 22, 4, 11), 4), ((38, 22, 4, 11), 3), ((44, 22, 4, 11), 3), ((45, 22, 4, 11), 2),
        ((43, 22, 3, 22), 3), ((44, 22, 3, 22), 2), ((108, 22, 3, 22), 2), ((109, 22, 3, 22), 0),
        ((35, 22, 4, 22), 4), ((36, 22, 4, 22), 3), ((108, 22, 1, 22), 1), ((109, 22, 1, 22), 0),
        ((1320, 22, 4, 22), 0), ((120, 2, 4, 2), 2), ((180, 3, 4, 3), 0), ((0, 1, 4, 1), 4),
    ]
    for arguments, expected in overloads:
        answer = overload_iterations(*arguments)
        assert answer == expected, "overload%s gives %d, expected %d" % (arguments, answer, expected)
    for arguments, expected in cases:
        answer = guard_decision(*arguments)
        assert answer == expected, "guard%s gives %s, expected %s" % (arguments, answer, expected)
    print("  %d hand-worked guard checks, %d overload checks and the cost helpers agree" % (
        len(cases), len(overloads)))


def check_guard_log(growth, rounds_held, iterations, commit_rounds):
    """Raise AssertionError unless every logged step cost, guard answer, the bound and the cost follow the cost model."""
    used = 166 + 170 + (iterations + (iterations == 1)) * (12 * group_count(rounds_held) + 14)
    events = growth.checks[0][5]
    bound = used + 80 + 62 * events + 100 + 200 + 20 * commit_rounds
    assert len(growth.step_costs) == len(growth.checks) - 1, "a step ran without a check"
    for index, (step, n_class, n_list, n_active, probed, clustered, overflow, logged_used,
                decision) in enumerate(growth.checks):
        assert step == index and logged_used == used, (
            "check %d logs used %d, expected %d" % (index, logged_used, used))
        estimate = (used + 2 * 40 + 6 * n_class + 12 * n_active + 12 * probed + 20 * (n_list + probed)
                    + 100 + 200 + 24 * (clustered + probed) + 20 * commit_rounds)
        if n_active == 0:
            expected = "done"
        elif (step >= 126 or overflow or n_list + probed > 512 or clustered + probed > 1024
              or estimate > 9900):
            expected = "cut"
        else:
            expected = "go"
        answer = decision if decision in ("done", "go") else "cut"
        assert answer == expected, "check %d answers %s, the formula %s (estimate %d)" % (
            index, decision, expected, estimate)
        if decision != "go":
            closing = (used + 40 + 6 * n_class + 12 * n_active + 100 + 200 + 24 * clustered
                       + 20 * commit_rounds)
            assert growth.cost == closing, "growth reports cost %d, the last check gives %d" % (
                growth.cost, closing)
            assert closing <= bound, "last classify, probe and peeling take %d, above the bound %d" % (
                closing, bound)
            break
        bound = max(bound, estimate)

        # the probe count must bound what the step does
        entries, active, grown, appended, cost = growth.step_costs[index]
        assert (entries, active) == (n_class, n_active), "step %d counts differ from its check" % index
        assert grown <= probed and appended <= n_list + probed, (
            "step %d grew %d edges and appended %d entries, probe %d" % (index, grown, appended, probed))
        following = growth.checks[index + 1]
        assert following[1] == appended and following[5] - clustered <= probed, (
            "step %d adds %d vertices, probe %d" % (index, following[5] - clustered, probed))
        assert cost == 40 + 6 * entries + 12 * active + 12 * grown + 2 * appended, (
            "step %d charged %d for counts %s" % (index, cost, growth.step_costs[index][:4]))
        used += cost
    assert growth.used == used, "growth ends at %d cycles, the steps add up to %d" % (growth.used, used)
    assert growth.bound == bound, "growth reports bound %d, the checks give %d" % (growth.bound, bound)
    assert growth.cut == (growth.checks[-1][-1] not in ("done", "go"))


def guard_window(events_at, priors, iterations=3):
    rounds = [0] * 22
    for round_index, plaquette in events_at:
        rounds[round_index] ^= 1 << plaquette
    events = event_vector(rounds)
    weights, _ = run_bp(events, 22, 0, priors, iterations)
    return grow(window_lattice(22, 0), weights, events, iterations, 22)


LOW_PRIORS = [2] * 12 + [127, 127, params.PRIOR_RESET, params.PRIOR_RESET]


def test_guard_log():
    """Logged guard decisions of real windows follow the formula, and a wrong cost is caught."""
    windows = [("one event, low weights", 3, guard_window([(11, 27)], LOW_PRIORS)),
               ("two pairs, reset priors", 3, guard_window([(5, 27), (5, 32), (5, 16), (5, 18)],
                                                           [params.PRIOR_RESET] * 16)),
               ("one event, one iteration", 1, guard_window([(3, 40)], LOW_PRIORS, iterations=1)),
               ("one event, reset priors", 3, guard_window([(11, 27)], [params.PRIOR_RESET] * 16))]
    for label, iterations, growth in windows:
        check_guard_log(growth, 22, iterations, 22)
        print("  %s: %d checks, last answer %s, %d cycles used, bound %d" % (
            label, len(growth.checks), growth.checks[-1][-1], growth.used, growth.bound))
    assert windows[0][2].cut_reason == "cost", "the low-weight event is not cut by cost"

    # charge one cycle too many in the first step
    growth = windows[0][2]
    entries, active, grown, appended, cost = growth.step_costs[0]
    growth.step_costs[0] = (entries, active, grown, appended, cost + 1)
    try:
        check_guard_log(growth, 22, 3, 22)
    except AssertionError as error:
        print("  wrong step cost rejected: %s" % error)
    else:
        raise AssertionError("checker passed a step cost one cycle too high")

    # report a window cost one cycle short
    growth = windows[1][2]
    growth.cost -= 1
    try:
        check_guard_log(growth, 22, 3, 22)
    except AssertionError as error:
        print("  wrong window cost rejected: %s" % error)
    else:
        raise AssertionError("checker passed a window cost one cycle too low")


def test_list_overflow():
    """More than a list of events skips the decode, and a dense burst is cut before a list fills."""
    rounds = [0] * 22
    for detector in range(0, 1320, 2):
        rounds[detector // params.PLAQUETTES] ^= 1 << (detector % params.PLAQUETTES)
    window = decode_window(rounds, 0, [params.PRIOR_RESET] * 16, params.ITER_RESET)
    assert window.events == 660 and window.skipped and window.iterations == 0, (window.events, window.iterations)
    assert window.masks == [0] * 22 and window.cost_bound == skip_cost(22), window.cost_bound
    print("  660 events: decode skipped, 22 zero masks, cost bound %d" % window.cost_bound)

    # The guard still cuts an overflowed first list when growth is run without the overload check.
    events = event_vector(rounds)
    weights, _ = run_bp(events, 22, 0, [params.PRIOR_RESET] * 16, 3)
    growth = grow(window_lattice(22, 0), weights, events, 3, 22)
    assert growth.overflows == 1 and growth.cut_reason == "overflow" and growth.steps == 0, growth.cut_reason
    assert growth.cost == closing_estimate(fixed_cost(22, 3), 512, 512, 660, 22), growth.cost
    print("  660 events without the overload check: first list overflowed, cut at step 0, cost %d" %
          growth.cost)

    # a 1% burst on weight-1 edges is cut by the probe before any list can overflow
    tile = Tile(LOW_PRIORS, 3)
    tile.run(sample_shot(np.random.default_rng(1012), 33, 0.01)[0])
    events = event_vector(tile.windows[0].rounds)
    weights, _ = run_bp(events, 22, 1, LOW_PRIORS, 3)
    growth = grow(window_lattice(22, 1), weights, events, 3, 11)
    check_guard_log(growth, 22, 3, 11)
    step, n_class, n_list, n_active, probed = growth.checks[-1][:5]
    assert growth.cut_reason == "list" and growth.overflows == 0, (growth.cut_reason, growth.overflows)
    assert n_list + probed > params.LIST_ENTRIES, (n_list, probed)
    free = grow(window_lattice(22, 1), weights, events, 3, 11, guarded=False)
    assert free.largest > params.QUEUE_ENTRIES, free.largest
    print("  1%% burst on weight-1 edges: %d entries and probe %d cut at step %d, bound %d; "
          "unguarded, one cluster reaches %d vertices" % (n_list, probed, step, growth.bound, free.largest))


def test_bound_any_priors():
    """Windows under random priors keep their cost within the bound and the budget and never overflow a list."""
    rng = np.random.default_rng(2026)
    windows = 0
    cut = 0
    reduced = 0
    skipped = 0
    largest = 0
    for trial in range(40):
        priors = [int(value) for value in rng.integers(-128, 128, size=16)]
        if trial % 4 == 0:
            priors = [int(value) for value in rng.integers(1, 6, size=12)] + [127, 127, 127, 127]
        rate = (0.001, 0.003, 0.01)[trial % 3]
        open_end = trial % 2
        iterations = int(rng.integers(1, 5))
        syndromes = [word & ((1 << 60) - 1) for word in sample_shot(rng, 22, rate)[0]]
        events = event_vector([word ^ previous for word, previous in zip(syndromes, [0] + syndromes)])
        commit_rounds = 11 if open_end else 22
        windows += 1
        used_iterations = overload_iterations(int(events.sum()), 22, iterations, commit_rounds)
        if used_iterations == 0:
            skipped += 1
            continue
        reduced += used_iterations < iterations
        lattice = window_lattice(22, open_end)
        weights, _ = run_bp(events, 22, open_end, priors, used_iterations)
        growth = grow(lattice, weights, events, used_iterations, commit_rounds)
        check_guard_log(growth, 22, used_iterations, commit_rounds)
        assert growth.cost <= growth.bound <= params.WINDOW_BUDGET, (trial, growth.cost, growth.bound)
        assert growth.overflows == 0, (trial, growth.overflows)
        assert growth.clustered <= params.QUEUE_ENTRIES, (trial, growth.clustered)
        cut += growth.cut
        largest = max(largest, growth.cost)
    print("  %d windows under random priors: %d cut, %d with fewer iterations, %d skipped, largest cost %d" % (
        windows, cut, reduced, skipped, largest))


def event_limits(rounds_held, iterations, commit_rounds):
    """Likely and skip limits on the event count at the given iterations, worked out from the constants."""
    passes = max(iterations, 2)
    room = 9900 - (166 + 170 + passes * (12 * group_count(rounds_held) + 14)) - 80 - 100 - 200 - 20 * commit_rounds
    return room // (62 + 70), room // 62


def expected_iterations(events, rounds_held, iterations, commit_rounds):
    for candidate in range(iterations, 0, -1):
        if events <= event_limits(rounds_held, candidate, commit_rounds)[0]:
            return candidate
    if events <= event_limits(rounds_held, 2, commit_rounds)[1]:
        return min(iterations, 2)
    return 0


def check_window_cost(window, iterations):
    """Raise AssertionError unless a decoded window followed the overload rule and kept within its bound."""
    expected = expected_iterations(window.events, window.rounds_held, iterations, window.commit_rounds)
    assert window.iterations == expected, "%d events at H=%d C=%d N=%d ran %d iterations, expected %d" % (
        window.events, window.rounds_held, window.commit_rounds, iterations, window.iterations, expected)
    assert window.skipped == (expected == 0) and window.reduced == (0 < expected < iterations)
    if window.skipped:
        assert window.masks == [0] * window.commit_rounds and window.flips == 0
        assert window.cost == window.cost_bound == 166 + 200 + 20 * window.commit_rounds
        return
    check_guard_log(window.growth, window.rounds_held, window.iterations, window.commit_rounds)
    assert window.cost <= window.cost_bound <= params.WINDOW_BUDGET, (window.cost, window.cost_bound)

    # step 0 is admitted whenever the events fit the likely limit and the probe count its allowance
    probed = window.growth.checks[0][4]
    likely = event_limits(window.rounds_held, window.iterations, window.commit_rounds)[0]
    if window.events and window.events <= likely and 56 * probed <= 70 * window.events:
        assert window.growth.checks[0][-1] in ("go", "done"), (
            "%d events within the likely limit %d and probe %d, but step 0 answers %s" % (
                window.events, likely, probed, window.growth.checks[0][-1]))


def events_rounds(rng, rounds_held, count):
    """Event words of a window with count events on random detectors."""
    rounds = [0] * rounds_held
    for detector in rng.choice(rounds_held * params.PLAQUETTES, count, replace=False):
        rounds[int(detector) // params.PLAQUETTES] ^= 1 << (int(detector) % params.PLAQUETTES)
    return rounds


def test_overload_every_detector():
    """Closing windows with every detector set keep within the budget at one to four iterations."""
    for iterations in range(1, 5):
        decoded = []
        worst = 0
        for rounds_held in range(1, 23):
            rounds = [(1 << params.PLAQUETTES) - 1] * rounds_held
            window = decode_window(rounds, 0, [params.PRIOR_RESET] * 16, iterations)
            check_window_cost(window, iterations)
            worst = max(worst, window.cost)
            if not window.skipped:
                decoded.append(rounds_held)
        print("  N=%d: decoded H=%s, skipped H=%d to 22, largest cost %d, margin %d" % (
            iterations, decoded, max(decoded) + 1, worst, params.WINDOW_BUDGET - worst))
        assert decoded == [1, 2], decoded


def test_overload_thresholds():
    """Windows on both sides of every event threshold take the expected iterations or skip."""
    rng = np.random.default_rng(4242)
    for rounds_held, open_end in ((22, 1), (22, 0), (12, 0)):
        commit_rounds = 11 if open_end else rounds_held
        limits = sorted({event_limits(rounds_held, passes, commit_rounds)[0] for passes in (2, 3, 4)}
                        | {event_limits(rounds_held, 2, commit_rounds)[1]})
        answers = []
        for count in [value + offset for value in limits for offset in (0, 1)]:
            rounds = events_rounds(rng, rounds_held, count)
            row = []
            for iterations in range(1, 5):
                window = decode_window(rounds, open_end, [params.PRIOR_RESET] * 16, iterations)
                check_window_cost(window, iterations)
                row.append(window.iterations)

                # a reduced decode gives exactly the masks of the smaller iteration count
                if window.reduced:
                    direct = decode_window(rounds, open_end, [params.PRIOR_RESET] * 16, window.iterations)
                    assert direct.masks == window.masks and direct.flips == window.flips
            answers.append("E=%d %s" % (count, row))
        print("  H=%d open_end=%d thresholds %s: iterations run for N=1..4: %s" % (
            rounds_held, open_end, limits, ", ".join(answers)))

    # a skipped open window commits zero masks and carries its later rounds on
    words = [0] * 33
    for detector in rng.choice(22 * params.PLAQUETTES, 120, replace=False):
        words[int(detector) // params.PLAQUETTES] ^= 1 << (int(detector) % params.PLAQUETTES)
    syndromes = []
    syndrome = 0
    for word in words:
        syndrome ^= word
        syndromes.append(syndrome)
    syndromes[0] |= 1 << 60
    syndromes[-1] |= 1 << 61
    tile = Tile()
    outputs = tile.run(syndromes)
    first = tile.windows[0]
    assert first.skipped and [mask for mask, _ in outputs[:11]] == [0] * 11 and outputs[10][1] == 1
    assert len(outputs) == 33 and tile.skip_count() == 1 + tile.windows[1].skipped

    print("  shot of 33 rounds, 120 events in the first window: skipped with 11 zero masks, "
          "next window %d events, %s; SKIPPED %d, REDUCED %d" % (
              tile.windows[1].events, "skipped" if tile.windows[1].skipped else
              "%d iterations" % tile.windows[1].iterations, tile.skip_count(), tile.reduced_count()))

    # a window that ran more iterations than the rule allows is rejected
    tile.windows[1].iterations += 1
    try:
        check_window_cost(tile.windows[1], params.ITER_RESET)
    except AssertionError as error:
        print("  wrong iteration count rejected: %s" % error)
    else:
        raise AssertionError("checker passed a window with the wrong iteration count")


def test_window_cost_sweep():
    """Seeded windows of every size under random priors never cost more than the budget."""
    rng = np.random.default_rng(9900)
    trials = 240
    worst = 0
    worst_case = None
    tally = {"cut": 0, "reduced": 0, "skipped": 0}
    for trial in range(trials):
        priors = [int(value) for value in rng.integers(-128, 128, size=16)]
        if trial % 4 == 0:
            priors = [int(value) for value in rng.integers(1, 6, size=12)] + [127, 127, 127, 127]
        rate = (0.001, 0.003, 0.01, 0.015, 0.02)[trial % 5]
        open_end = int(rng.random() < 0.5)
        rounds_held = 22 if open_end else int(rng.integers(1, 23))
        iterations = int(rng.integers(1, 5))
        syndromes = [word & ((1 << 60) - 1) for word in sample_shot(rng, rounds_held, rate)[0]]
        rounds = [word ^ previous for word, previous in zip(syndromes, [0] + syndromes)]
        window = decode_window(rounds, open_end, priors, iterations)
        check_window_cost(window, iterations)
        tally["cut"] += window.cut
        tally["reduced"] += window.reduced
        tally["skipped"] += window.skipped
        if window.cost > worst:
            worst = window.cost
            worst_case = (trial, rounds_held, open_end, iterations, window.iterations, window.events)
        if trial % 60 == 59:
            print("  %d windows, largest cost so far %d" % (trial + 1, worst))
    print("  %d windows: %d cut, %d with fewer iterations, %d skipped" % (
        trials, tally["cut"], tally["reduced"], tally["skipped"]))
    print("  largest cost %d in trial %d (H=%d open_end=%d N=%d ran %d, %d events), worst margin %d cycles" % (
        (worst,) + worst_case + (params.WINDOW_BUDGET - worst,)))
    assert worst <= params.WINDOW_BUDGET


TESTS = [test_round_counts, test_slot_map, test_slot_map_checker_fails, test_edge_symmetry,
         test_constants_match_package, test_noise_template, test_bp_schedule, test_two_error_chain,
         test_correction_matches_events, test_commit_boundary, test_shot_lengths,
         test_single_errors, test_guard_formula, test_guard_log, test_list_overflow, test_bound_any_priors,
         test_overload_every_detector, test_overload_thresholds, test_window_cost_sweep]


def main():
    failed = []
    for test in TESTS:
        print("%s" % test.__name__)
        try:
            test()
        except AssertionError as error:
            print("  FAIL: %s" % error)
            failed.append(test.__name__)
    print("%d of %d checks passed" % (len(TESTS) - len(failed), len(TESTS)))
    if failed:
        print("failed: %s" % ", ".join(failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
