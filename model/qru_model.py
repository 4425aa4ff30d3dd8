"""Bit-exact reference model of the Micrometeor-QRU join engine.

Complex values are (I, Q) tuples of Python integers scaled by 2^14. The
module-level functions are the arithmetic units of the partition, and
QruModel holds the factors of all 256 tones as the banks do.
"""

import math

TONES = 256
LINES = 8
ONE = 1 << 14

KIND_ROW = 0
KIND_COLUMN = 1
KIND_Q = 2
KIND_R = 3

OUT_Q = 0
OUT_R = 1
OUT_ORDER = 2

ORDER_INDEX = 32
PACKET_WORDS = 53

ERROR_LOAD_IN_JOIN = 1 << 0
ERROR_DUPLICATE = 1 << 1
ERROR_BAD_INDEX = 1 << 2

# lane weight selects
W_S = 0
W_CONJ = 1
W_NEG_CONJ = 2
W_NEG = 3

ZERO = (0, 0)


class Counters:
    saturations = 0


def sat16(v):
    if v > 32767:
        Counters.saturations += 1
        return 32767
    if v < -32768:
        Counters.saturations += 1
        return -32768
    return v


def rshift(v, e):
    return (v + (1 << (e - 1))) >> e


def magnitude2(v):
    return v[0] * v[0] + v[1] * v[1]


# rotation generator

def _seed(i):
    # double precision and round half up, as the table is specified
    return min(65535, math.floor(65536.0 / math.sqrt((i + 0.5) / 16.0) + 0.5))


SEED_TABLE = {i: _seed(i) for i in range(16, 64)}


def rotation_trace(a, b):
    """Every intermediate of the rotation generator, for unit checks."""
    big_a = magnitude2(a)
    big_b = magnitude2(b)
    trace = {"A": big_a, "B": big_b}
    if big_a == 0 and big_b == 0:
        trace.update(case="identity", c=ONE, s=ZERO)
        return trace

    if big_a == 0:
        case = "zero_pivot"
        p = (ONE * b[0], -ONE * b[1])
        x = (1 << 28) * big_b
    else:
        case = "normal"
        p = (a[0] * b[0] + a[1] * b[1], a[1] * b[0] - a[0] * b[1])
        x = big_a * (big_a + big_b)
    assert 1 <= x < (1 << 64)

    z = 0
    while (x << z) < (1 << 62):
        z += 2
    m = x << z
    y0 = SEED_TABLE[m >> 58]

    f = m >> 48
    y0sq = (y0 * y0) >> 16
    fy = (f * y0sq) >> 14
    h = 3 * 65536 - fy
    y1 = min(65535, (y0 * h) >> 17)

    e = 33 - z // 2
    c = 0 if case == "zero_pivot" else sat16(rshift(big_a * y1, e))
    s = (sat16(rshift(p[0] * y1, e)), sat16(rshift(p[1] * y1, e)))
    trace.update(case=case, P=p, X=x, z=z, m=m, y0=y0, f=f, y0sq=y0sq,
                 fy=fy, h=h, y1=y1, e=e, c=c, s=s)
    return trace


def rotation(a, b):
    """(c, s) for pivot a and element b."""
    trace = rotation_trace(a, b)
    return trace["c"], trace["s"]


# lane

def weight(s, wsel):
    if wsel == W_S:
        return s
    if wsel == W_CONJ:
        return (s[0], sat16(-s[1]))
    if wsel == W_NEG_CONJ:
        return (sat16(-s[0]), s[1])
    if wsel == W_NEG:
        return (sat16(-s[0]), sat16(-s[1]))
    raise ValueError(wsel)


def lane(c, s, wsel, x, y):
    """out = c x + w y, with w selected from s by wsel."""
    w = weight(s, wsel)
    out_i = c * x[0] + w[0] * y[0] - w[1] * y[1]
    out_q = c * x[1] + w[0] * y[1] + w[1] * y[0]
    return (sat16(rshift(out_i, 14)), sat16(rshift(out_q, 14)))


def mac(q, v):
    """sum of conj(q(i)) v(i), rounded to one element."""
    acc_i = 0
    acc_q = 0
    for qi, vi in zip(q, v):
        acc_i += qi[0] * vi[0] + qi[1] * vi[1]
        acc_q += qi[0] * vi[1] - qi[1] * vi[0]
    return (sat16(rshift(acc_i, 14)), sat16(rshift(acc_q, 14)))


def swap_test(big_a, big_b, big_d):
    return big_a > big_b + big_d and big_b > 0 and big_d > 0


# word packing

def to_u16(v):
    return v & 0xFFFF


def from_u16(u):
    return u - 0x10000 if u & 0x8000 else u


def pack(e0, e1):
    return (to_u16(e0[0]) | to_u16(e0[1]) << 16
            | to_u16(e1[0]) << 32 | to_u16(e1[1]) << 48)


def unpack(word):
    return ((from_u16(word & 0xFFFF), from_u16(word >> 16 & 0xFFFF)),
            (from_u16(word >> 32 & 0xFFFF), from_u16(word >> 48 & 0xFFFF)))


def pack_vector(v):
    return [pack(v[2 * p], v[2 * p + 1]) for p in range(4)]


def unpack_vector(words):
    v = []
    for word in words:
        v.extend(unpack(word))
    return v


def order_line(order, position):
    return order >> (3 * position) & 7


def order_set(order, position, line):
    shift = 3 * position
    return order & ~(7 << shift) | line << shift


def order_list(order, n=LINES):
    return [order_line(order, j) for j in range(n)]


def order_word(lines):
    word = 0
    for position, line in enumerate(lines):
        word = order_set(word, position, line)
    return word


def r_index_valid(index):
    row, word = index >> 2, index & 3
    return index < 32 and 2 * word + 1 >= row


def index_valid(kind, index):
    if kind in (KIND_ROW, KIND_COLUMN):
        return index < 4
    if kind == KIND_Q:
        return index < 32
    return index == ORDER_INDEX or r_index_valid(index)


R_WORDS = [index for index in range(32) if r_index_valid(index)]


# per-tone state

class ToneState:
    def __init__(self):
        self.q = [[ZERO] * LINES for _ in range(LINES)]
        self.r = [[ZERO] * LINES for _ in range(LINES)]
        self.order = 0

    def copy(self):
        other = ToneState()
        other.q = [list(row) for row in self.q]
        other.r = [list(row) for row in self.r]
        other.order = self.order
        return other

    def load(self, kind, index, data):
        e0, e1 = unpack(data)
        if kind == KIND_Q:
            column, word = index >> 2, index & 3
            self.q[2 * word][column] = e0
            self.q[2 * word + 1][column] = e1
        elif index == ORDER_INDEX:
            self.order = data
        else:
            # elements below the diagonal are not part of R
            row, word = index >> 2, index & 3
            for column, element in ((2 * word, e0), (2 * word + 1, e1)):
                self.r[row][column] = element if column >= row else ZERO

    def q_word(self, index):
        column, word = index >> 2, index & 3
        return pack(self.q[2 * word][column], self.q[2 * word + 1][column])

    def r_word(self, index):
        row, word = index >> 2, index & 3
        elements = [self.r[row][column] if column >= row else ZERO
                    for column in (2 * word, 2 * word + 1)]
        return pack(*elements)

    def packet(self):
        """53 words as (kind, index, data, last)."""
        words = [(OUT_Q, index, self.q_word(index), 0) for index in range(32)]
        words += [(OUT_R, index, self.r_word(index), 0) for index in R_WORDS]
        words.append((OUT_ORDER, ORDER_INDEX, self.order, 1))
        return words

    def load_beats(self):
        """Factor-load beats (kind, index, data) that recreate this state."""
        beats = [(KIND_Q, index, self.q_word(index)) for index in range(32)]
        beats += [(KIND_R, index, self.r_word(index)) for index in R_WORDS]
        beats.append((KIND_R, ORDER_INDEX, self.order))
        return beats

    def image(self):
        """Bank image: 32 Q words and 32 R words, order word at R row 7 word 0."""
        q_words = [self.q_word(index) for index in range(32)]
        r_words = [self.r_word(index) for index in range(32)]
        r_words[28] = self.order
        return q_words, r_words


class WorkCount:
    def __init__(self):
        self.rotations = 0
        self.swaps = 0
        self.identity = 0
        self.zero_pivot = 0
        self.ties = 0
        self.saturations = 0
        self.tests = []

    def __repr__(self):
        return (f"WorkCount(rotations={self.rotations}, swaps={self.swaps}, "
                f"identity={self.identity}, zero_pivot={self.zero_pivot}, "
                f"ties={self.ties}, saturations={self.saturations})")


def rotate(state, p, q, n, a, b, work):
    trace = rotation_trace(a, b)
    c, s = trace["c"], trace["s"]
    work.rotations += 1
    if trace["case"] == "identity":
        work.identity += 1
    elif trace["case"] == "zero_pivot":
        work.zero_pivot += 1

    r = state.r
    row_p = list(r[p])
    row_q = list(r[q])
    for m in range(p, n + 1):
        r[p][m] = lane(c, s, W_S, row_p[m], row_q[m])
        if m != p:
            r[q][m] = lane(c, s, W_NEG_CONJ, row_q[m], row_p[m])
    r[q][p] = ZERO

    for row in state.q:
        x_p = row[p]
        x_q = row[q]
        row[p] = lane(c, s, W_CONJ, x_p, x_q)
        row[q] = lane(c, s, W_NEG, x_q, x_p)


def join_state(state, n, line, row, column):
    """Join `line` into a group of n on one tone's state.

    row and column are eight complex values indexed by line number.
    """
    work = WorkCount()
    saturations = Counters.saturations
    r = state.r
    q = state.q

    # projection
    for j in range(n):
        r[j][n] = mac([q[i][j] for i in range(LINES)], column)
    r[n][n] = column[line]
    for j in range(n):
        r[n][j] = row[order_line(state.order, j)]
    for i in range(LINES):
        q[i][n] = (ONE, 0) if i == line else ZERO
    state.order = order_set(state.order, n, line)

    # elimination
    for k in range(n):
        rotate(state, k, n, n, r[k][k], r[n][k], work)

    # order moves
    for j in range(n - 1, -1, -1):
        big_a = magnitude2(r[j][j])
        big_d = magnitude2(r[j][j + 1])
        big_b = magnitude2(r[j + 1][j + 1])
        swap = swap_test(big_a, big_b, big_d)
        work.tests.append((j, big_a, big_b, big_d, swap))
        if big_a == big_b + big_d:
            work.ties += 1
        if not swap:
            break
        for i in range(j + 2):
            r[i][j], r[i][j + 1] = r[i][j + 1], r[i][j]
        rotate(state, j, j + 1, n, r[j][j], r[j + 1][j], work)
        upper = order_line(state.order, j + 1)
        lower = order_line(state.order, j)
        state.order = order_set(order_set(state.order, j, upper), j + 1, lower)
        work.swaps += 1

    work.saturations = Counters.saturations - saturations
    return work


class QruModel:
    """Factors of all tones, driven by loads and joins."""

    def __init__(self):
        self.tones = [ToneState() for _ in range(TONES)]
        self.joins = 0
        self.work = []

    def load(self, tone, kind, index, data):
        """A factor load. Returns False for an index that is not valid."""
        if kind not in (KIND_Q, KIND_R) or not index_valid(kind, index):
            return False
        self.tones[tone].load(kind, index, data)
        return True

    def load_state(self, tone, state):
        for kind, index, data in state.load_beats():
            self.load(tone, kind, index, data)

    def join_tone(self, tone, n, line, row_words, column_words):
        """One tone of a join. Returns (packet, work)."""
        state = self.tones[tone]
        work = join_state(state, n, line, unpack_vector(row_words),
                          unpack_vector(column_words))
        return state.packet(), work

    def join(self, n, line, rows, columns):
        """A whole join. rows[tone] and columns[tone] hold four words each.

        Returns the packets by tone, and keeps the work counts of every
        tone in self.work[join number].
        """
        packets = []
        work = []
        for tone in range(TONES):
            packet, count = self.join_tone(tone, n, line, rows[tone], columns[tone])
            packets.append(packet)
            work.append(count)
        self.work.append(work)
        self.joins += 1
        return packets


class QruPort:
    """Joining-input behaviour: loads while idle, joining beats during a join.

    Packets leave as (join, tone, packet) in completion order.
    """

    def __init__(self, model=None):
        self.model = model or QruModel()
        self.active = False
        self.errors = 0
        self.waiting = []
        self.packets = []
        self.join_work = []
        self.joins = 0

    def start(self, n, line):
        assert not self.active
        self.active = True
        self.n = n
        self.line = line
        self.received = {}
        self.done = 0
        self.work = [None] * TONES
        waiting, self.waiting = self.waiting, []
        for beat in waiting:
            self.beat(*beat)

    def beat(self, kind, tone, index, data):
        if kind in (KIND_Q, KIND_R):
            if self.active:
                self.errors |= ERROR_LOAD_IN_JOIN
            elif not self.model.load(tone, kind, index, data):
                self.errors |= ERROR_BAD_INDEX
            return
        if not self.active:
            self.waiting.append((kind, tone, index, data))
            return
        if not index_valid(kind, index):
            self.errors |= ERROR_BAD_INDEX
            return
        words = self.received.setdefault(tone, {})
        if (kind, index) in words:
            self.errors |= ERROR_DUPLICATE
            return
        words[(kind, index)] = data
        if len(words) == 8:
            row = [words[(KIND_ROW, p)] for p in range(4)]
            column = [words[(KIND_COLUMN, p)] for p in range(4)]
            packet, work = self.model.join_tone(tone, self.n, self.line, row, column)
            self.packets.append((self.joins, tone, packet))
            self.work[tone] = work
            self.done += 1
            if self.done == TONES:
                self.active = False
                self.join_work.append(self.work)
                self.model.work.append(self.work)
                self.model.joins += 1
                self.joins += 1
