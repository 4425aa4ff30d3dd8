#!/usr/bin/env python3
"""Writes the bench vectors tests/cases/<case>.stim.hex and .expect.hex.

Every expected packet comes from replaying the stimulus through the
reference model, so the two files always agree with each other.
"""

import argparse
import collections
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import qru_model as model  # noqa: E402

OP_START = 0x10
OP_WAIT = 0x11
OP_END = 0xFF

# channel magnitudes in LSBs of 2^-14
DIAGONAL = (6554, 9830)
CROSSTALK = (819, 3277)
WEAK_DIAGONAL = (819, 1311)
WEAK_CROSSTALK = (328, 819)

WORKLOAD_LINES = [5, 2, 0, 6, 1, 3, 4]
WORKLOAD_JOIN = 7
ZERO_TONE = 37
ZERO_PIVOT_TONE = 74
TIE_TONE = 123
WEAK_TONES = [8, 9, 10, 11, 200, 201, 202, 203]
LARGE_TONES = [96, 97, 98, 99]
LARGE_DIAGONAL = 21000
LARGE_CROSSTALK = 14600
SPECIAL_TONES = ("zero", "zero_pivot", "tie", "weak", "large")

CHAINED_LINES = [3, 6, 1, 7, 0, 4, 2, 5]

TWO_JOINS_GROUP = [4, 1, 6]
TWO_JOINS_LINES = [2, 7]


class GenerationError(Exception):
    pass


class Case:
    def __init__(self, name, description):
        self.name = name
        self.description = description
        self.stim = []
        self.expect = []
        self.port = None
        self.saturation_allowed = False
        self.note = ""

    def op(self, op, arg=0, data=0):
        self.stim.append((op, arg, data))

    def beat(self, kind, tone, index, data):
        self.op(kind, tone << 6 | index, data)

    def load(self, states):
        for tone, state in enumerate(states):
            for kind, index, data in state.load_beats():
                self.beat(kind, tone, index, data)

    def start(self, n, line):
        self.op(OP_START, n << 3 | line)

    def join_beats(self, beats):
        for beat in beats:
            self.beat(*beat)

    def count(self, ops):
        return sum(1 for record in self.stim if record[0] in ops)


def stim_line(record):
    op, arg, data = record
    return f"{op:02x}{arg:06x}{data:016x}"


def expect_line(join, tone, kind, index, data, last):
    return f"{join:02x}{tone:02x}{kind:01x}{last:01x}{index:02x}{data:016x}"


def replay(case):
    """Runs the stimulus through the port model and fills case.expect."""
    port = model.QruPort()
    for op, arg, data in case.stim:
        if op <= model.KIND_R:
            port.beat(op, arg >> 6 & 0xFF, arg & 0x3F, data)
        elif op == OP_START:
            port.start(arg >> 3 & 7, arg & 7)
        elif op == OP_WAIT:
            if port.active or port.waiting:
                raise GenerationError(f"{case.name}: join not complete at a wait")
        elif op == OP_END:
            break
    case.port = port
    packets = sorted(port.packets, key=lambda item: (item[0], item[1]))
    case.expect = [(join, tone, kind, index, data, last)
                   for join, tone, packet in packets
                   for kind, index, data, last in packet]
    return port


# channels

def element(rng, bounds):
    low, high = bounds
    while True:
        value = (rng.randint(-high, high), rng.randint(-high, high))
        if low * low <= model.magnitude2(value) <= high * high:
            return value


def channel(rng, diagonal=DIAGONAL, crosstalk=CROSSTALK):
    """H(i, j): coupling from line j into line i, line order."""
    return [[element(rng, diagonal if i == j else crosstalk)
             for j in range(model.LINES)] for i in range(model.LINES)]


def join_vectors(h, group, line, junk=None):
    """Joining row and column for `line` joining `group` (lines)."""
    members = set(group) | {line}
    column = [h[i][line] if i in members else model.ZERO
              for i in range(model.LINES)]
    row = [h[line][i] if i in group else model.ZERO
           for i in range(model.LINES)]
    if junk is not None:
        row[line] = junk
    return row, column


def build_state(h, lines):
    """Factors of a group built by joining `lines` in turn from n = 0."""
    state = model.ToneState()
    work = []
    for n, line in enumerate(lines):
        row, column = join_vectors(h, lines[:n], line)
        work.append(model.join_state(state, n, line, row, column))
    return state, work


def tone_beats(tone, row, column):
    row_words = model.pack_vector(row)
    column_words = model.pack_vector(column)
    beats = [(model.KIND_ROW, tone, p, row_words[p]) for p in range(4)]
    beats += [(model.KIND_COLUMN, tone, p, column_words[p]) for p in range(4)]
    return beats


def group_join(rng, group, line, tones=model.TONES):
    """Starting states of `group` and the beats of `line` joining it."""
    states = []
    beats = []
    for tone in range(tones):
        h = channel(rng)
        state, _ = build_state(h, group)
        states.append(state)
        beats.extend(tone_beats(tone, *join_vectors(h, group, line)))
    return states, beats


# special tones

def tie_search(lines, line, seed=1):
    """Small integer channel whose join of `line` meets A == B + D, D > 0."""
    rng = random.Random(seed)
    for _ in range(20000):
        h = channel(rng, diagonal=(12, 24), crosstalk=(1, 5))
        state, _ = build_state(h, lines)
        start = state.copy()
        row, column = join_vectors(h, lines, line)
        work = model.join_state(state, len(lines), line, row, column)
        for j, big_a, big_b, big_d, swap in work.tests:
            if big_a == big_b + big_d and big_d > 0:
                return h, start, (j, big_a, big_b, big_d)
    raise GenerationError("no exact swap tie found")


def zero_pivot_channel(rng, lines, line):
    """Line lines[3] couples into the joining line only."""
    h = channel(rng)
    silent = lines[3]
    for i in range(model.LINES):
        if i != line:
            h[i][silent] = model.ZERO
    return h


def weak_channel(rng, line):
    h = channel(rng)
    for i in range(model.LINES):
        h[i][line] = element(rng, WEAK_DIAGONAL if i == line else WEAK_CROSSTALK)
    return h


def large_search(lines, line, seed):
    """Channel near full scale whose join has a rotation with X >= 2^60 (z <= 2)
    and no saturated value."""
    rng = random.Random(seed)
    shifts = []
    trace = model.rotation_trace

    def recorded(a, b):
        result = trace(a, b)
        if "z" in result:
            shifts.append(result["z"])
        return result

    model.rotation_trace = recorded
    try:
        for _ in range(2000):
            h = channel(rng)
            for i in range(model.LINES):
                h[i][i] = tuple(LARGE_DIAGONAL + rng.randint(-400, 400) for _ in range(2))
            h[line][lines[0]] = tuple(LARGE_CROSSTALK + rng.randint(-300, 300) for _ in range(2))
            state, work = build_state(h, lines)
            start = state.copy()
            shifts.clear()
            row, column = join_vectors(h, lines, line)
            join = model.join_state(state, len(lines), line, row, column)
            saturated = join.saturations + sum(w.saturations for w in work)
            if shifts and min(shifts) <= 2 and not saturated:
                return h, start, min(shifts)
    finally:
        model.rotation_trace = trace
    raise GenerationError("no full-scale channel with z <= 2 found")


def workload_channel(rng, line):
    h = channel(rng)
    h[line][line] = element(rng, (2458, DIAGONAL[1]))
    return h


# cases

def make_workload(specials=SPECIAL_TONES):
    rng = random.Random(7001)
    lines = WORKLOAD_LINES
    line = WORKLOAD_JOIN
    case = Case("workload", "7-to-8 join of line 7 on a group that joined as 5, 2, 0, 6, 1, 3, 4")
    case.specials = {}
    case.large_shift = {}
    states = []
    beats = []
    for tone in range(model.TONES):
        junk = None
        if "zero" in specials and tone == ZERO_TONE:
            state = model.ToneState()
            row = column = [model.ZERO] * model.LINES
            case.specials[tone] = "zero"
        elif "large" in specials and tone in LARGE_TONES:
            h, state, shift = large_search(lines, line, seed=tone)
            row, column = join_vectors(h, lines, line)
            case.specials[tone] = "large"
            case.large_shift[tone] = shift
        elif "tie" in specials and tone == TIE_TONE:
            h, state, tie = tie_search(lines, line)
            row, column = join_vectors(h, lines, line)
            case.specials[tone] = "tie"
            case.tie = tie
        else:
            if "zero_pivot" in specials and tone == ZERO_PIVOT_TONE:
                h = zero_pivot_channel(rng, lines, line)
                case.specials[tone] = "zero_pivot"
            elif "weak" in specials and tone in WEAK_TONES:
                h = weak_channel(rng, line)
                case.specials[tone] = "weak"
            else:
                h = workload_channel(rng, line)
                if tone % 3 == 1:
                    junk = element(rng, CROSSTALK)
            state, _ = build_state(h, lines)
            row, column = join_vectors(h, lines, line, junk)
        states.append(state)
        beats.extend(tone_beats(tone, row, column))
    case.states = states
    case.load(states)
    case.start(len(lines), line)
    case.join_beats(beats)
    case.op(OP_WAIT)
    case.op(OP_END)
    return case


def check_workload(case):
    replay(case)
    work = case.port.join_work[0]
    problems = []

    partitions = {tone % 4 for tone in range(model.TONES) if work[tone].swaps == 7}
    if partitions != {0, 1, 2, 3}:
        problems.append(f"7-swap tones only in partitions {sorted(partitions)}")

    zero = [tone for tone, kind in case.specials.items() if kind == "zero"]
    if not zero:
        problems.append("no all-zero tone")
    for tone in zero:
        loads = case.states[tone].load_beats()
        joins = [r for r in case.stim if r[0] in (0, 1) and r[1] >> 6 == tone]
        if any(data for _, _, data in loads) or any(r[2] for r in joins):
            problems.append(f"tone {tone} is not all zero")
        if work[tone].identity != 7:
            problems.append(f"tone {tone} made {work[tone].identity} identity rotations")

    if not any(test[1] == test[2] + test[3] and test[3] > 0 and not test[4]
               for w in work for test in w.tests):
        problems.append("no swap test with A == B + D and D > 0")

    large = {tone % 4 for tone, shift in case.large_shift.items() if shift <= 2}
    if large != {0, 1, 2, 3}:
        problems.append(f"rotations with z <= 2 only in partitions {sorted(large)}")

    if not any(w.zero_pivot for w in work):
        problems.append("no zero-pivot rotation")

    identity = model.order_word(range(7))
    for tone, state in enumerate(case.states):
        if tone not in case.specials and state.order == identity:
            problems.append(f"tone {tone} starts from the identity order")

    if problems:
        raise GenerationError("workload: " + "; ".join(problems))


def make_chained():
    rng = random.Random(7002)
    case = Case("chained", "joins from n = 0 to 7 as lines 3, 6, 1, 7, 0, 4, 2, 5")
    channels = [channel(rng, diagonal=(3277, 9830)) for _ in range(model.TONES)]
    case.load([model.ToneState() for _ in range(model.TONES)])
    for n, line in enumerate(CHAINED_LINES):
        case.start(n, line)
        for tone, h in enumerate(channels):
            case.join_beats(tone_beats(tone, *join_vectors(h, CHAINED_LINES[:n], line)))
        case.op(OP_WAIT)
    case.op(OP_END)
    return case


def make_backpressure():
    rng = random.Random(7003)
    case = Case("backpressure", "3-to-4 join of line 2 on group 4, 1, 6")
    states, beats = group_join(rng, [4, 1, 6], 2)
    case.load(states)
    case.start(3, 2)
    case.join_beats(beats)
    case.op(OP_WAIT)
    case.op(OP_END)
    return case


def clean_packets(states, n, line, beats):
    port = model.QruPort()
    for tone, state in enumerate(states):
        port.model.load_state(tone, state)
    port.start(n, line)
    for beat in beats:
        port.beat(*beat)
    return sorted((tone, packet) for _, tone, packet in port.packets)


def make_out_of_order():
    rng = random.Random(7004)
    case = Case("out_of_order", "2-to-3 join of line 0 on group 7, 3, beats scrambled")
    states, beats = group_join(rng, [7, 3], 0)
    case.clean = clean_packets(states, 2, 0, beats)

    # junk goes before the last beat, which ends the join
    rng.shuffle(beats)
    stream = [[beat] for beat in beats]
    for position in rng.sample(range(len(beats) - 1), 40):
        kind, tone, index, data = beats[position]
        later = rng.randrange(position, len(beats) - 1)
        stream[later].append((kind, tone, index, data ^ (rng.getrandbits(63) << 1 | 1)))
    for _ in range(40):
        later = rng.randrange(len(beats) - 1)
        bad = (rng.randrange(2), rng.randrange(model.TONES), rng.randint(4, 63),
               rng.getrandbits(64))
        stream[later].insert(rng.randrange(len(stream[later]) + 1), bad)

    # every tone also meets a bad index before its first beat, so a slot
    # marked by a dropped beat shows as a lost beat of that tone
    first = {}
    for position, beat in enumerate(beats):
        first.setdefault(beat[1], position)
    for tone, position in sorted(first.items()):
        bad = (rng.randrange(2), tone, rng.randint(4, 63), rng.getrandbits(64))
        stream[position].insert(0, bad)

    case.load(states)
    case.start(2, 0)
    for group in stream:
        case.join_beats(group)
    case.op(OP_WAIT)
    case.op(OP_END)
    case.note = junk_note(case)
    return case


def junk_note(case):
    received = {}
    duplicates = late = bad = 0
    for op, arg, _ in case.stim:
        if op not in (model.KIND_ROW, model.KIND_COLUMN):
            continue
        tone, index = arg >> 6, arg & 0x3F
        if index > 3:
            bad += 1
        elif (op, index) in received.setdefault(tone, set()):
            duplicates += 1
            late += len(received[tone]) == 8
        else:
            received[tone].add((op, index))
    return f"{duplicates} duplicates ({late} after their tone is complete), {bad} bad indices"


def make_load_in_join():
    rng = random.Random(7005)
    case = Case("load_in_join", "2-to-3 join of line 5 on group 6, 2, with factor loads mixed in")
    states, beats = group_join(rng, [6, 2], 5)
    case.clean = clean_packets(states, 2, 5, beats)

    # loads aim at tones still to come, so a load taken by mistake shows
    stream = [[beat] for beat in beats]
    for position in sorted(rng.sample(range(8, len(beats) - 1), 48)):
        tone = beats[position][1]
        target = rng.randrange(tone + 1, model.TONES) if tone < model.TONES - 1 else tone
        if rng.randrange(4) == 0:
            load = (model.KIND_R, target, model.ORDER_INDEX, rng.getrandbits(24))
        elif rng.randrange(2):
            load = (model.KIND_Q, target, rng.randrange(32), rng.getrandbits(64))
        else:
            load = (model.KIND_R, target, rng.choice(model.R_WORDS), rng.getrandbits(64))
        stream[position].append(load)

    case.load(states)
    case.start(2, 5)
    for group in stream:
        case.join_beats(group)
    case.op(OP_WAIT)
    case.op(OP_END)
    return case


def make_small():
    rng = random.Random(7006)
    case = Case("small", "1-to-2 join of line 6 on group 3")
    states, beats = group_join(rng, [3], 6)
    case.load(states)
    case.start(1, 6)
    case.join_beats(beats)
    case.op(OP_WAIT)
    case.op(OP_END)
    return case


def make_two_joins():
    rng = random.Random(7007)
    case = Case("two_joins", "line 2 and then line 7 into the group 4, 1, 6")
    channels = [channel(rng) for _ in range(model.TONES)]
    case.load([build_state(h, TWO_JOINS_GROUP)[0] for h in channels])
    group = list(TWO_JOINS_GROUP)
    for line in TWO_JOINS_LINES:
        case.start(len(group), line)
        for tone, h in enumerate(channels):
            case.join_beats(tone_beats(tone, *join_vectors(h, group, line)))
        case.op(OP_WAIT)
        group.append(line)
    case.op(OP_END)
    return case


def make_swap_b_zero():
    """Joining line with no direct gain and no row, so B = 0 at the swap test."""
    rng = random.Random(7008)
    case = Case("swap_b_zero", "1-to-2 join of line 1 on group 0 with c(1) = 0 and r(0) = 0")
    states = []
    beats = []
    for tone in range(model.TONES):
        if tone == 0:
            diagonal, coupling = (8192, 0), (4096, 0)
        else:
            diagonal = element(rng, (6000, 9000))
            coupling = element(rng, (1000, 5000))
        state = model.ToneState()
        state.q[0][0] = (model.ONE, 0)
        state.r[0][0] = diagonal
        states.append(state)
        column = [model.ZERO] * model.LINES
        column[0] = coupling
        beats.extend(tone_beats(tone, [model.ZERO] * model.LINES, column))
    case.load(states)
    case.start(1, 1)
    case.join_beats(beats)
    case.op(OP_WAIT)
    case.op(OP_END)
    return case


def check_no_swap(case):
    replay(case)
    for work in case.port.join_work[0]:
        if work.swaps or not any(big_b == 0 and big_d > 0 and big_a > big_d
                                 for _, big_a, big_b, big_d, _ in work.tests):
            raise GenerationError(f"{case.name}: a tone swaps or misses B = 0")


def check_unchanged(case):
    replay(case)
    got = [(tone, packet) for _, tone, packet in sorted(case.port.packets, key=lambda p: p[1])]
    if got != case.clean:
        raise GenerationError(f"{case.name}: bad beats changed the packets")


def check_saturation(case):
    total = sum(w.saturations for join in case.port.join_work for w in join)
    if total and not case.saturation_allowed:
        raise GenerationError(f"{case.name}: {total} saturated values")


EXPECTED_ERRORS = {
    "workload": 0,
    "chained": 0,
    "backpressure": 0,
    "out_of_order": model.ERROR_DUPLICATE | model.ERROR_BAD_INDEX,
    "load_in_join": model.ERROR_LOAD_IN_JOIN,
    "small": 0,
    "two_joins": 0,
    "swap_b_zero": 0,
}


def check_errors(case):
    if case.port.errors != EXPECTED_ERRORS[case.name]:
        raise GenerationError(f"{case.name}: error bits {case.port.errors:#x}")


def make_cases():
    cases = []

    case = make_workload()
    check_workload(case)
    cases.append(case)

    cases.append(make_chained())
    cases.append(make_backpressure())

    case = make_out_of_order()
    check_unchanged(case)
    cases.append(case)

    case = make_load_in_join()
    check_unchanged(case)
    cases.append(case)

    cases.append(make_small())
    cases.append(make_two_joins())

    case = make_swap_b_zero()
    check_no_swap(case)
    cases.append(case)

    for case in cases:
        if case.port is None:
            replay(case)
        check_saturation(case)
        check_errors(case)
    return cases


def write_case(case, directory):
    with open(os.path.join(directory, case.name + ".stim.hex"), "w") as stim:
        stim.writelines(stim_line(record) + "\n" for record in case.stim)
    with open(os.path.join(directory, case.name + ".expect.hex"), "w") as expect:
        expect.writelines(expect_line(*record) + "\n" for record in case.expect)


def summary(case):
    loads = case.count((model.KIND_Q, model.KIND_R))
    joining = case.count((model.KIND_ROW, model.KIND_COLUMN))
    joins = case.count((OP_START,))
    histogram = collections.Counter(w.swaps for join in case.port.join_work for w in join)
    swaps = " ".join(f"{k}:{histogram[k]}" for k in sorted(histogram))
    return (f"{case.name:13s} joins {joins}  load beats {loads:6d}  joining beats {joining:6d}  "
            f"packet beats {len(case.expect):6d}  total {loads + joining + len(case.expect):6d}  "
            f"errors {case.port.errors:#04x}  swaps {swaps}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("directory", nargs="?", default=os.path.join(
        os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases"))
    args = parser.parse_args()

    try:
        cases = make_cases()
    except GenerationError as error:
        print(f"gen_cases: {error}", file=sys.stderr)
        return 1

    os.makedirs(args.directory, exist_ok=True)
    for case in cases:
        write_case(case, args.directory)
        print(summary(case))
        if case.note:
            print(f"{case.name:13s} {case.note}")

    workload = cases[0]
    j, big_a, big_b, big_d = workload.tie
    print(f"workload tie at tone {TIE_TONE}, position {j}: A {big_a} = B {big_b} + D {big_d}")
    for tone, kind in sorted(workload.specials.items()):
        print(f"workload tone {tone:3d} {kind:10s} {workload.port.join_work[0][tone]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
