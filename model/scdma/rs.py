from scdma import gf


def generator_poly(t):
    poly = [1]
    for i in range(2 * t):
        poly = gf.poly_mul(poly, [gf.alpha_power(i), 1])
    return poly


# systematic encoder, bytes highest degree first
def encode(info, t):
    if t == 0:
        return list(info)
    generator = generator_poly(t)
    parity = [0] * (2 * t)
    for byte in info:
        feedback = byte ^ parity[0]
        parity = parity[1:] + [0]
        if feedback:
            for i in range(2 * t):
                parity[i] ^= gf.mul(feedback, generator[2 * t - 1 - i])
    return list(info) + parity


def syndromes(received, t):
    result = []
    for i in range(2 * t):
        x = gf.alpha_power(i)
        value = 0
        for byte in received:
            value = gf.mul(value, x) ^ byte
        result.append(value)
    return result


def berlekamp_massey(syndrome):
    locator = [1]
    previous = [1]
    length = 0
    shift = 1
    previous_discrepancy = 1
    for step, s in enumerate(syndrome):
        discrepancy = s
        for i in range(1, length + 1):
            if i < len(locator):
                discrepancy ^= gf.mul(locator[i], syndrome[step - i])
        if discrepancy == 0:
            shift += 1
            continue
        scale = gf.mul(discrepancy, gf.inv(previous_discrepancy))
        update = [0] * shift + [gf.mul(scale, c) for c in previous]
        size = max(len(locator), len(update))
        new_locator = [0] * size
        for i, c in enumerate(locator):
            new_locator[i] ^= c
        for i, c in enumerate(update):
            new_locator[i] ^= c
        if 2 * length <= step:
            previous = locator
            length = step + 1 - length
            previous_discrepancy = discrepancy
            shift = 1
        else:
            shift += 1
        locator = new_locator
    while len(locator) > 1 and locator[-1] == 0:
        locator.pop()
    return locator, length


def derivative(poly):
    return [poly[i] if i % 2 == 1 else 0 for i in range(1, len(poly))] or [0]


class Result:
    def __init__(self, data, corrected, uncorrectable, length, roots):
        self.data = data
        self.corrected = corrected
        self.uncorrectable = uncorrectable
        self.length = length
        self.roots = roots


def decode(received, t):
    n = len(received)
    k = n - 2 * t
    data = list(received[:k])
    if t == 0:
        return Result(data, 0, False, 0, 0)

    syndrome = syndromes(received, t)
    if not any(syndrome):
        return Result(data, 0, False, 0, 0)

    locator, length = berlekamp_massey(syndrome)
    if length > t:
        return Result(data, 0, True, length, 0)

    evaluator = gf.poly_mul(syndrome, locator)[:2 * t]
    slope = derivative(locator)

    # information bytes at a root are corrected as they leave, even when the
    # root count later proves the codeword uncorrectable
    roots = 0
    for index in range(n):
        position = n - 1 - index
        x_inverse = gf.alpha_power(-position)
        if gf.poly_eval(locator, x_inverse) != 0:
            continue
        roots += 1
        if index < k:
            numerator = gf.mul(gf.alpha_power(position), gf.poly_eval(evaluator, x_inverse))
            data[index] ^= gf.mul(numerator, gf.inv(gf.poly_eval(slope, x_inverse)))

    if roots == length:
        return Result(data, length, False, length, roots)
    return Result(data, 0, True, length, roots)
