#!/usr/bin/env python3
"""Checks of the reference model and the vector generator.

pytest is not installed, so the tests run as a plain script and the last
line reads 'N passed, N failed'.
"""

import os
import random
import sys
import traceback

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import gen_cases  # noqa: E402
import qru_model as model  # noqa: E402

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..")

UNITARY_LIMIT = 4e-3
RESIDUAL_LIMIT = 1e-2


def to_complex(value):
    return complex(value[0], value[1]) / model.ONE


def factor_errors(state, h, group_lines):
    """Largest errors of Q^H Q = I, H P = Q R and |R| against an exact QR."""
    n = len(group_lines)
    q = [[to_complex(v) for v in row] for row in state.q]
    r = [[to_complex(v) for v in row] for row in state.r]
    hf = [[to_complex(v) for v in row] for row in h]
    order = model.order_list(state.order, n)
    if sorted(order) != sorted(group_lines):
        return float("inf"), float("inf"), float("inf")

    unitary = 0.0
    for a in range(n):
        for b in range(n):
            dot = sum(q[i][a].conjugate() * q[i][b] for i in range(model.LINES))
            unitary = max(unitary, abs(dot - (1 if a == b else 0)))

    residual = 0.0
    for i in range(model.LINES):
        for j in range(n):
            target = hf[i][order[j]] if i in group_lines else 0
            product = sum(q[i][k] * r[k][j] for k in range(j + 1))
            residual = max(residual, abs(target - product))

    # modified Gram-Schmidt on H P, unique up to row phases of R
    columns = [[hf[i][order[j]] if i in group_lines else 0 for i in range(model.LINES)]
               for j in range(n)]
    exact = [[0.0] * n for _ in range(n)]
    for j in range(n):
        v = list(columns[j])
        for k in range(j):
            basis = columns[k]
            dot = sum(basis[i].conjugate() * v[i] for i in range(model.LINES))
            exact[k][j] = abs(dot)
            v = [v[i] - dot * basis[i] for i in range(model.LINES)]
        norm = sum(abs(x) ** 2 for x in v) ** 0.5
        exact[j][j] = norm
        columns[j] = [x / norm for x in v]
    magnitude = max(abs(abs(r[i][j]) - exact[i][j]) for j in range(n) for i in range(j + 1))
    return unitary, residual, magnitude


def chained_errors(seed, lines, trials):
    """Worst errors over joins of `lines` in turn, after every join."""
    rng = random.Random(seed)
    worst = [0.0, 0.0, 0.0]
    for _ in range(trials):
        h = gen_cases.channel(rng, diagonal=(3277, 9830))
        state = model.ToneState()
        for n, line in enumerate(lines):
            row, column = gen_cases.join_vectors(h, lines[:n], line)
            model.join_state(state, n, line, row, column)
            errors = factor_errors(state, h, lines[:n + 1])
            worst = [max(a, b) for a, b in zip(worst, errors)]
    return worst


def factors_good(worst):
    return worst[0] < UNITARY_LIMIT and worst[1] < RESIDUAL_LIMIT and worst[2] < RESIDUAL_LIMIT


# arithmetic units

def test_rshift_and_sat16():
    assert model.rshift(3 << 13, 14) == 2
    assert model.rshift(1 << 13, 14) == 1
    assert model.rshift(-(1 << 13), 14) == 0
    assert model.rshift(-(3 << 13), 14) == -1
    assert model.sat16(40000) == 32767
    assert model.sat16(-40000) == -32768
    assert model.weight((-32768, -32768), model.W_NEG) == (32767, 32767)


def test_seed_table():
    assert model.SEED_TABLE[16] == 64535
    assert model.SEED_TABLE[63] == 32897
    values = [model.SEED_TABLE[i] for i in range(16, 64)]
    assert values == sorted(values, reverse=True)


def test_identity_rotation():
    c, s = model.rotation(model.ZERO, model.ZERO)
    assert (c, s) == (16384, (0, 0))
    x, y = (1234, -567), (89, 10)
    assert model.lane(c, s, model.W_S, x, y) == x
    assert model.lane(c, s, model.W_NEG, x, y) == x


def test_zero_pivot_rotation():
    b = (3000, -4000)
    c, s = model.rotation(model.ZERO, b)
    assert c == 0
    assert abs(s[0] - 16384 * 3 / 5) <= 16 and abs(s[1] - 16384 * 4 / 5) <= 16
    pivot = model.lane(c, s, model.W_S, model.ZERO, b)
    assert abs(pivot[0] - 5000) <= 5 and abs(pivot[1]) <= 1, pivot
    assert model.lane(c, s, model.W_NEG_CONJ, b, model.ZERO) == model.ZERO


def test_rotation_zeroes_element():
    rng = random.Random(11)
    for _ in range(2000):
        a = (rng.randint(-16000, 16000), rng.randint(-16000, 16000))
        b = (rng.randint(-16000, 16000), rng.randint(-16000, 16000))
        trace = model.rotation_trace(a, b)
        if trace["case"] != "normal":
            continue
        assert (1 << 62) <= trace["m"] < (1 << 64) and trace["z"] % 2 == 0
        c, s = trace["c"], trace["s"]
        norm = (c * c + s[0] ** 2 + s[1] ** 2) / model.ONE ** 2
        assert abs(norm - 1) < 1e-3, (a, b, norm)
        rho = (model.magnitude2(a) + model.magnitude2(b)) ** 0.5
        rest = model.lane(c, s, model.W_NEG_CONJ, b, a)
        assert max(abs(rest[0]), abs(rest[1])) <= 4 + rho * 1e-3, (a, b, rest)
        pivot = model.lane(c, s, model.W_S, a, b)
        assert abs(model.magnitude2(pivot) ** 0.5 - rho) <= 2 + rho * 1e-3


def test_mac():
    q = [(16384, 0)] + [model.ZERO] * 7
    v = [(100, -200)] + [(5, 5)] * 7
    assert model.mac(q, v) == (100, -200)
    q = [(0, 16384)] + [model.ZERO] * 7
    assert model.mac(q, v) == (-200, -100)


# join

def test_tracks_exact_qr():
    worst = chained_errors(21, [5, 2, 0, 6, 1, 3, 4, 7], 20)
    print(f"  unitary {worst[0]:.2e}, H P - Q R {worst[1]:.2e}, |R| {worst[2]:.2e}")
    assert factors_good(worst), worst


def test_swap_tie():
    assert not model.swap_test(25, 16, 9)
    assert model.swap_test(26, 16, 9)
    assert not model.swap_test(26, 26, 0)

    def one_to_two(a, x, y):
        state = model.ToneState()
        state.q[0][0] = (model.ONE, 0)
        state.r[0][0] = (a, 0)
        column = [(x, 0), (y, 0)] + [model.ZERO] * 6
        work = model.join_state(state, 1, 1, [model.ZERO] * 8, column)
        return state, work

    state, work = one_to_two(5, 3, 4)
    assert work.tests == [(0, 25, 16, 9, False)], work.tests
    assert model.order_list(state.order, 2) == [0, 1]
    assert state.r[0][0] == (5, 0) and state.r[1][1] == (4, 0)

    state, work = one_to_two(5, 3, 3)
    assert work.tests == [(0, 25, 9, 9, True)], work.tests
    assert model.order_list(state.order, 2) == [1, 0]


def test_swap_b_zero():
    assert not model.swap_test(67059721, 0, 16769025)
    state = model.ToneState()
    state.q[0][0] = (model.ONE, 0)
    state.r[0][0] = (8192, 0)
    column = [(4096, 0)] + [model.ZERO] * 7
    work = model.join_state(state, 1, 1, [model.ZERO] * 8, column)
    assert work.tests == [(0, 67059721, 0, 16769025, False)], work.tests
    assert model.order_list(state.order, 2) == [0, 1]
    assert (state.r[0][0], state.r[0][1], state.r[1][1]) == ((8189, 0), (4095, 0), (0, 0))


def test_swap_at_b_zero_is_caught():
    original = model.swap_test
    model.swap_test = lambda a, b, d: a > b + d and d > 0
    try:
        test_swap_b_zero()
    except AssertionError:
        return
    finally:
        model.swap_test = original
    raise AssertionError("a swap at B = 0 went unnoticed")


def test_out_of_number_order():
    lines = [5, 2, 0]
    h = gen_cases.channel(random.Random(5))
    state, _ = gen_cases.build_state(h, lines[:1])
    assert state.q[5][0] == (model.ONE, 0) and state.r[0][0] == h[5][5]
    assert all(state.q[i][0] == model.ZERO for i in range(8) if i != 5)
    state, _ = gen_cases.build_state(h, lines)
    for i in range(model.LINES):
        if i not in lines:
            assert all(v == model.ZERO for v in state.q[i]), i
    assert sorted(model.order_list(state.order, 3)) == [0, 2, 5]
    assert factors_good(factor_errors(state, h, lines))


def test_packet_layout():
    h = gen_cases.channel(random.Random(8))
    state, _ = gen_cases.build_state(h, [3, 1, 4])
    packet = state.packet()
    assert len(packet) == model.PACKET_WORDS
    assert [w[0] for w in packet] == [0] * 32 + [1] * 20 + [2]
    assert [w[3] for w in packet] == [0] * 52 + [1]
    assert [w[1] for w in packet[32:52]] == [0, 1, 2, 3, 4, 5, 6, 7, 9, 10, 11, 13,
                                             14, 15, 18, 19, 22, 23, 27, 31]
    assert packet[52][2] == state.order and state.order >> 24 == 0
    assert packet[4][2] == model.pack(state.q[0][1], state.q[1][1])

    loaded = model.ToneState()
    for kind, index, data in state.load_beats():
        loaded.load(kind, index, data)
    assert loaded.packet() == packet

    # below-diagonal halves of an R word are dropped on load and sent as zero
    loaded.load(model.KIND_R, 3 << 2 | 1, model.pack((111, 222), (333, 444)))
    assert loaded.r[3][2] == model.ZERO
    assert loaded.r_word(3 << 2 | 1) == model.pack(model.ZERO, (333, 444))

    q_words, r_words = state.image()
    assert r_words[28] == state.order and q_words[5] == packet[5][2]
    assert model.unpack(model.pack((-1, 2), (-32768, 32767))) == ((-1, 2), (-32768, 32767))


def test_port_rules():
    rng = random.Random(9)
    states, beats = gen_cases.group_join(rng, [2], 4, tones=model.TONES)
    clean = gen_cases.clean_packets(states, 1, 4, beats)

    port = model.QruPort()
    for tone, state in enumerate(states):
        port.model.load_state(tone, state)
    port.beat(*beats[0])
    assert port.waiting and not port.packets
    port.start(1, 4)
    first = beats[1]
    port.beat(*first)
    port.beat(first[0], first[1], first[2], first[3] ^ 1)
    assert port.errors == model.ERROR_DUPLICATE
    port.beat(model.KIND_COLUMN, 7, 4, 0)
    assert port.errors & model.ERROR_BAD_INDEX
    port.beat(model.KIND_Q, 200, 0, 12345)
    assert port.errors & model.ERROR_LOAD_IN_JOIN
    for beat in beats[2:]:
        port.beat(*beat)
    assert not port.active
    got = sorted((tone, packet) for _, tone, packet in port.packets)
    assert got == clean

    whole = model.QruModel()
    for tone, state in enumerate(states):
        whole.load_state(tone, state)
    rows = [[beat[3] for beat in beats[8 * tone:8 * tone + 4]] for tone in range(model.TONES)]
    columns = [[beat[3] for beat in beats[8 * tone + 4:8 * tone + 8]] for tone in range(model.TONES)]
    assert list(enumerate(whole.join(1, 4, rows, columns))) == clean
    assert whole.joins == 1 and len(whole.work[0]) == model.TONES


def test_vector_files():
    """small.stim.hex replayed through the model gives small.expect.hex."""
    directory = os.path.join(ROOT, "tests", "cases")
    case = gen_cases.Case("small", "")
    with open(os.path.join(directory, "small.stim.hex")) as stim:
        for line in stim:
            assert len(line.strip()) == 24
            value = int(line, 16)
            case.op(value >> 88, value >> 64 & 0xFFFFFF, value & (2 ** 64 - 1))
    gen_cases.replay(case)
    with open(os.path.join(directory, "small.expect.hex")) as expect:
        lines = [line.strip() for line in expect]
    assert all(len(line) == 24 for line in lines)
    records = []
    for line in lines:
        value = int(line, 16)
        records.append((value >> 88, value >> 80 & 0xFF, value >> 76 & 3,
                        value >> 64 & 0x3F, value & (2 ** 64 - 1), value >> 72 & 1))
    assert records == case.expect
    assert case.stim[-1][0] == gen_cases.OP_END


# the checks fail on bad input

def test_wrong_sign_is_caught():
    original = model.weight

    def wrong(s, wsel):
        return s if wsel == model.W_NEG else original(s, wsel)

    model.weight = wrong
    try:
        worst = chained_errors(21, [5, 2, 0, 6], 3)
    finally:
        model.weight = original
    print(f"  with -s taken as +s: unitary {worst[0]:.2e}, H P - Q R {worst[1]:.2e}")
    assert not factors_good(worst)


def test_tie_swap_is_caught():
    original = model.swap_test
    model.swap_test = lambda a, b, d: a >= b + d and d > 0
    try:
        test_swap_tie()
    except AssertionError:
        return
    finally:
        model.swap_test = original
    raise AssertionError("a swap on a tie went unnoticed")


def test_generator_refuses_saturation():
    rng = random.Random(10)
    case = gen_cases.Case("small", "")
    states = []
    for tone in range(model.TONES):
        h = gen_cases.channel(rng, diagonal=(29000, 32000), crosstalk=(20000, 30000))
        states.append(gen_cases.build_state(h, [1])[0])
        case.join_beats(gen_cases.tone_beats(tone, *gen_cases.join_vectors(h, [1], 0)))
    loads = gen_cases.Case("small", "")
    loads.load(states)
    case.stim = loads.stim + [(gen_cases.OP_START, 1 << 3, 0)] + case.stim
    gen_cases.replay(case)
    try:
        gen_cases.check_saturation(case)
    except gen_cases.GenerationError as error:
        print(f"  {error}")
        return
    raise AssertionError("saturation went unnoticed")


def test_generator_needs_special_tones():
    for missing in ("tie", "zero"):
        case = gen_cases.make_workload([k for k in gen_cases.SPECIAL_TONES if k != missing])
        try:
            gen_cases.check_workload(case)
        except gen_cases.GenerationError as error:
            print(f"  without {missing}: {error}")
            continue
        raise AssertionError(f"workload without {missing} tone accepted")


def main():
    tests = [(name, function) for name, function in globals().items()
             if name.startswith("test_") and callable(function)]
    passed = failed = 0
    for name, function in tests:
        try:
            function()
        except Exception:
            failed += 1
            print(f"FAIL {name}")
            traceback.print_exc(file=sys.stdout)
        else:
            passed += 1
            print(f"PASS {name}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
