import sys

from scdma import gf, rs, tcm
from scdma.decoder import Block
from scdma.framer import CODES
from scdma.prng import Prng
from scdma.scrambler import Scrambler

failures = []


def check(condition, message):
    if not condition:
        failures.append(message)
    return condition


def test_field():
    for a in range(1, 256):
        check(gf.mul(a, gf.inv(a)) == 1, f"inverse of {a}")
    check(gf.alpha_power(255) == 1 and gf.alpha_power(8) == 0x1D, "alpha powers")
    check(len(set(gf.EXP[:255])) == 255, "alpha is primitive")


# compares a decode with the error pattern that was added; returns the mismatches
def rs_mismatches(result, info, errors, t):
    k = len(info)
    if len(errors) <= t:
        expected_count = len(errors)
        problems = []
        if result.uncorrectable:
            problems.append("flagged")
        if result.data != info:
            problems.append("data")
        if result.corrected != expected_count:
            problems.append(f"count {result.corrected} for {expected_count}")
        return problems
    if result.uncorrectable:
        return [] if result.corrected == 0 else ["count on a flagged codeword"]
    return ["unflagged"] if result.data[:k] == info else []


def test_reed_solomon(prng):
    flagged = 0
    miscorrected = 0
    for t in (1, 2, 3, 4, 8, 12, 16):
        for n in (2 * t + 1, 2 * t + 7, 64, 200, 255):
            if n > 255 or n <= 2 * t:
                continue
            for trial in range(12):
                info = prng.bytes(n - 2 * t)
                word = rs.encode(info, t)
                check(not any(rs.syndromes(word, t)), f"encoder t {t} n {n}")
                for weight in (0, 1, t // 2, t, t + 1, t + 2, 2 * t + 3):
                    if weight > n:
                        continue
                    positions = prng.shuffle(list(range(n)))[:weight]
                    received = list(word)
                    for position in positions:
                        received[position] ^= prng.between(1, 255)
                    result = rs.decode(received, t)
                    problems = rs_mismatches(result, info, positions, t)
                    if weight > t and not result.uncorrectable:
                        # a miscorrection must land on a codeword within t
                        miscorrected += 1
                        fixed = rs.encode(result.data, t)
                        distance = sum(1 for a, b in zip(fixed, received) if a != b)
                        problems = [] if distance <= t and result.corrected == distance else ["bad miscorrection"]
                    if weight > t and result.uncorrectable:
                        flagged += 1
                    check(not problems, f"rs t {t} n {n} weight {weight}: {problems}")

    # t = 0 passes bytes unchanged
    result = rs.decode([1, 2, 3], 0)
    check(result.data == [1, 2, 3] and not result.uncorrectable and result.corrected == 0, "t 0")

    # negative control: the comparison must catch a wrong byte and a wrong count
    info = prng.bytes(20)
    word = rs.encode(info, 4)
    word[3] ^= 0x55
    result = rs.decode(word, 4)
    result.data[0] ^= 1
    check(rs_mismatches(result, info, [3], 4), "control: corrupted data not caught")
    result.data[0] ^= 1
    result.corrected = 2
    check(rs_mismatches(result, info, [3], 4), "control: wrong count not caught")
    return flagged, miscorrected


# the hardware solver is inversionless; its locator must be a multiple of ours
def inversionless_locator(syndrome):
    locator = [1]
    previous = [1]
    gamma = 1
    length = 0
    for step in range(len(syndrome)):
        delta = 0
        for i, c in enumerate(locator):
            if step - i >= 0:
                delta ^= gf.mul(c, syndrome[step - i])
        shifted = [0] + previous
        size = max(len(locator), len(shifted))
        update = [0] * size
        for i, c in enumerate(locator):
            update[i] ^= gf.mul(gamma, c)
        for i, c in enumerate(shifted):
            update[i] ^= gf.mul(delta, c)
        if delta and 2 * length <= step:
            previous = locator
            length = step + 1 - length
            gamma = delta
        else:
            previous = shifted
        locator = update
    while len(locator) > 1 and locator[-1] == 0:
        locator.pop()
    return locator, length


def test_solver(prng):
    for t in (2, 4, 8, 16):
        for trial in range(150):
            info = prng.bytes(60)
            received = rs.encode(info, t)
            for position in prng.shuffle(list(range(len(received))))[:prng.between(1, 2 * t + 2)]:
                received[position] ^= prng.between(1, 255)
            syndrome = rs.syndromes(received, t)
            if not any(syndrome):
                continue
            locator, length = rs.berlekamp_massey(syndrome)
            other, other_length = inversionless_locator(syndrome)
            check(length == other_length, f"solver length t {t}")
            if length <= t:
                scale = gf.mul(other[0], gf.inv(locator[0]))
                check(other == [gf.mul(scale, c) for c in locator], f"solver locator t {t}")


def test_scrambler():
    scrambler = Scrambler(1, True)
    start = scrambler.register
    period = 0
    while True:
        scrambler.bit(0)
        period += 1
        if scrambler.register == start or period > 40000:
            break
    check(period == 32767, f"scrambler period {period}")
    forward = Scrambler(0x1234, True)
    backward = Scrambler(0x1234, True)
    bits = [(i * 7) % 3 & 1 for i in range(200)]
    check([backward.bit(forward.bit(b)) for b in bits] == bits, "scrambler round trip")


def nearest_distance(const, j, x, y):
    best = None
    for u in range(const.mi):
        for v in range(const.mq):
            z0 = (u + v) % 2
            z1 = u % 2
            z2 = ((u >> 1) + (v >> 1)) % 2
            if 4 * z2 + 2 * z1 + z0 != j:
                continue
            d = (x - const.i_level(u)) ** 2 + (y - const.q_level(v)) ** 2
            best = d if best is None else min(best, d)
    return best


def test_slicer(prng):
    for const in tcm.CONSTELLATIONS:
        for _ in range(300):
            x = prng.between(-128, 127)
            y = prng.between(-128, 127)
            for j in range(8):
                point = tcm.slice_subset(const, j, x, y)
                best = nearest_distance(const, j, x, y)
                if point is None:
                    check(best is None, f"{const.name} subset {j} not empty")
                    continue
                u, v = point
                d = (x - const.i_level(u)) ** 2 + (y - const.q_level(v)) ** 2
                check(d == best, f"{const.name} subset {j} at ({x}, {y}): {d} for {best}")

    # a tie on both axes goes to the smaller u and v
    const = tcm.CONSTELLATIONS[2]
    check(tcm.slice_subset(const, 0, -32, -32) == (0, 0), "16-QAM tie")
    metrics = tcm.branch_metrics(tcm.CONSTELLATIONS[0], 64, 64)[0]
    check(metrics[2] == 0 and metrics[0] == 31 and metrics[4] == 31, "QPSK metrics")


def test_viterbi(prng):
    for const in tcm.CONSTELLATIONS:
        for length in (1, 2, 15, 16, 17, 40, 300):
            bits = [prng.below(2) for _ in range(length * const.bits)]
            encoder = tcm.Encoder(const)
            decoder = tcm.Viterbi(const)
            released = []
            for s in range(length):
                x, y = encoder.symbol(bits[s * const.bits:(s + 1) * const.bits])
                for group in decoder.symbol(x, y):
                    released += group
            for group in decoder.flush():
                released += group
            check(released == bits, f"viterbi {const.name} length {length}")

    # wrapped metric comparison
    check(tcm.smaller(250, 10) and not tcm.smaller(10, 250) and not tcm.smaller(7, 7), "metric order")


def frame_symbols(chan, k, si_range, prng):
    stream = []
    for si in si_range:
        for code in prng.shuffle(list(range(CODES))):
            stream.append((chan, code, si, 0, 0))
    return stream


def test_framing(prng):
    k = 2
    group = (3, 6, [(1 << 30) | (3 << 27) | (6 << 23)])
    block = Block([group])
    block.apb_write(0x10C, 1 | ((k - 1) << 1) | (5 << 6) | (5 << 12))
    stream = frame_symbols(3, k, [1], prng)[:5] + frame_symbols(3, k, [0, 1], prng)
    for entry in stream:
        block.symbol(*entry)
    check(len(block.frames) == 1 and block.frames[0].number == 6, "frame opens on the wrap, count plus one")
    check(block.counters["sym_drop"] == 5, "hunt drops")

    # repeated symbol in the first interval rejects, the next frame opens
    block = Block([(0, 2, [(1 << 30) | (2 << 23)])])
    block.apb_write(0x100, 1 | ((k - 1) << 1) | (1 << 6))
    first = frame_symbols(0, k, [0, 1], prng)
    first.insert(10, first[3])
    stream = [(0, 0, 1, 0, 0)] + first + frame_symbols(0, k, [0, 1], prng)
    for entry in stream:
        block.symbol(*entry)
    check([f.number for f in block.frames] == [2], "repeat rejects, frame 2 completes")
    check(block.counters["frame_drop"] == 1, "one frame dropped")
    check(block.counters["sym_drop"] == 1 + 1 + 128, "drops of a rejected frame")

    # a write landing on a wrap gives its K to the frame opened and its number
    # to the next one, unlike the same write before the wrap
    for landing, planned in ((True, [(8, 2), (9, 3), (5, 3)]), (False, [(8, 2), (5, 3), (6, 3)])):
        groups = [(1, number, [(1 << 30) | (1 << 27) | (number << 23)]) for number in (5, 6, 8, 9)]
        block = Block(groups)
        block.apb_write(0x104, 1 | ((k - 1) << 1) | (2 << 6) | (7 << 12))
        for entry in [(1, 0, 1, 0, 0)] + frame_symbols(1, k, [0, 1], prng):
            block.symbol(*entry)
        block.apb_write(0x104, 1 | (2 << 1) | (2 << 6) | (4 << 12), landing)
        for entry in frame_symbols(1, 3, [0, 1, 2, 0, 1, 2], prng):
            block.symbol(*entry)
        got = [(f.number, f.k) for f in block.frames]
        check(got == planned, f"write {'landing on' if landing else 'before'} a wrap: frames {got}")


def main():
    prng = Prng(2026)
    test_field()
    flagged, miscorrected = test_reed_solomon(prng)
    test_solver(prng)
    test_scrambler()
    test_slicer(prng)
    test_viterbi(prng)
    test_framing(prng)
    print(f"reed-solomon beyond t: {flagged} flagged, {miscorrected} miscorrected")
    for message in failures:
        print("FAIL", message)
    print("selftest", "failed" if failures else "passed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
