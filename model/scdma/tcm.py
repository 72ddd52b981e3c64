from dataclasses import dataclass


@dataclass(frozen=True)
class Constellation:
    code: int
    name: str
    mi: int
    mq: int
    bits: int

    @property
    def spacing(self):
        return 128 // self.mq

    @property
    def p_bits(self):
        return (self.mi // 2).bit_length() - 1

    @property
    def r_bits(self):
        return max(0, (self.mq // 2).bit_length() - 2)

    def i_level(self, u):
        return (2 * u - self.mi + 1) * self.spacing

    def q_level(self, v):
        return (2 * v - self.mq + 1) * self.spacing

    def uncoded(self, u, v):
        return ((u >> 1) << self.r_bits) | (v >> 2)


CONSTELLATIONS = [
    Constellation(0, "QPSK", 2, 2, 1),
    Constellation(1, "8-QAM", 2, 4, 2),
    Constellation(2, "16-QAM", 4, 4, 3),
    Constellation(3, "32-QAM", 4, 8, 4),
    Constellation(4, "64-QAM", 8, 8, 5),
    Constellation(5, "128-QAM", 8, 16, 6),
]


def constellation(code):
    return CONSTELLATIONS[min(code & 7, 5)]


def state_index(a, b, c):
    return (a << 2) | (b << 1) | c


def smaller(a, b):
    return ((a - b) & 0xFF) >= 128


# symbol bits in transmission order to (x1, x2, uncoded)
def split_bits(bits, width):
    if width == 1:
        return bits[0], 0, 0
    uncoded = 0
    for bit in bits[:width - 2]:
        uncoded = (uncoded << 1) | bit
    return bits[width - 1], bits[width - 2], uncoded


def join_bits(x1, x2, uncoded, width):
    if width == 1:
        return [x1]
    return [(uncoded >> (width - 3 - i)) & 1 for i in range(width - 2)] + [x2, x1]


class Encoder:
    def __init__(self, const):
        self.const = const
        self.a = self.b = self.c = 0

    def symbol(self, bits):
        const = self.const
        x1, x2, uncoded = split_bits(bits, const.bits)
        z0 = self.c
        z1 = x1
        z2 = x2
        u0 = z1
        v0 = z0 ^ z1
        p = uncoded >> const.r_bits
        r_upper = uncoded & ((1 << const.r_bits) - 1)
        r = (r_upper << 1) | ((z2 + p) & 1)
        u = 2 * p + u0
        v = 2 * r + v0
        self.a, self.b, self.c = self.c, self.a ^ x2, self.b ^ x1
        return const.i_level(u), const.q_level(v)


def _axis(x, start, size, level):
    candidates = list(range(start, size, 2))
    nearest = min(candidates, key=lambda u: (abs(x - level(u)), u))
    neighbours = [u for u in (nearest - 2, nearest + 2) if 0 <= u < size]
    if not neighbours:
        return nearest, None
    second = min(neighbours, key=lambda u: (abs(x - level(u)), u))
    return nearest, second


def slice_subset(const, j, x, y):
    z0 = j & 1
    z1 = (j >> 1) & 1
    z2 = j >> 2
    ua, ub = _axis(x, z1, const.mi, const.i_level)
    va, vb = _axis(y, z0 ^ z1, const.mq, const.q_level)

    if ((ua >> 1) + (va >> 1)) % 2 == z2:
        return ua, va
    if ub is None and vb is None:
        return None

    if ub is None:
        return ua, vb
    if vb is None:
        return ub, va
    d_i = (x - const.i_level(ub)) ** 2 - (x - const.i_level(ua)) ** 2
    d_q = (y - const.q_level(vb)) ** 2 - (y - const.q_level(va)) ** 2
    if d_i <= d_q:
        return ub, va
    return ua, vb


def branch_metrics(const, x, y):
    metrics = []
    uncoded = []
    spacing = const.spacing
    for j in range(8):
        point = slice_subset(const, j, x, y)
        if point is None:
            metrics.append(31)
            uncoded.append(0)
            continue
        u, v = point
        ex = min(15, (4 * abs(x - const.i_level(u))) // spacing)
        ey = min(15, (4 * abs(y - const.q_level(v))) // spacing)
        metrics.append(min(31, (ex * ex + ey * ey) // 4))
        uncoded.append(const.uncoded(u, v))
    return metrics, uncoded


DEPTH = 16


class Viterbi:
    def __init__(self, const):
        self.const = const
        self.metric = [0] + [64] * 7
        self.survivor = [[] for _ in range(8)]
        self.decided = 0

    def best_state(self):
        best = 0
        for state in range(1, 8):
            if smaller(self.metric[state], self.metric[best]):
                best = state
        return best

    def symbol(self, x, y):
        metrics, uncoded = branch_metrics(self.const, x, y)
        inputs = 2 if self.const.bits == 1 else 4
        metric = []
        survivor = []
        for next_state in range(8):
            a = next_state >> 2
            b = (next_state >> 1) & 1
            c = next_state & 1
            winner = None
            for i in range(inputs):
                x1 = i & 1
                x2 = i >> 1
                state = state_index(b ^ x2, c ^ x1, a)
                j = 4 * x2 + 2 * x1 + a
                candidate = (self.metric[state] + metrics[j]) & 0xFF
                if winner is None or smaller(candidate, winner[0]):
                    winner = (candidate, state, (x1, x2, uncoded[j]))
            metric.append(winner[0])
            survivor.append([winner[2]] + self.survivor[winner[1]][:DEPTH - 1])
        self.metric = metric
        self.survivor = survivor
        self.decided = min(DEPTH, self.decided + 1)

        if self.decided < DEPTH:
            return []
        return [self._bits(survivor[self.best_state()][DEPTH - 1])]

    def flush(self):
        pending = DEPTH - 1 if self.decided == DEPTH else self.decided
        path = self.survivor[self.best_state()]
        return [self._bits(path[age]) for age in range(pending - 1, -1, -1)]

    def _bits(self, entry):
        x1, x2, uncoded = entry
        return join_bits(x1, x2, uncoded, self.const.bits)
