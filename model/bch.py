from operator import xor

import gf

CODE_BITS = 8528
PARITY_BITS = 336
DATA_BITS = CODE_BITS - PARITY_BITS
CODE_BYTES = CODE_BITS // 8
DATA_BYTES = DATA_BITS // 8
PARITY_BYTES = PARITY_BITS // 8
BEATS = CODE_BYTES // 2
DATA_BEATS = DATA_BYTES // 2
WORDS = DATA_BYTES // 4

# set by the self-test to swap the bit order inside a byte, so that its checks can be seen to fail
position_fault = False


def position(byte, bit):
    return CODE_BITS - 1 - 8 * byte - (7 - bit)


def byte_and_bit(pos):
    index = CODE_BITS - 1 - pos
    if position_fault:
        return index // 8, index % 8
    return index // 8, 7 - index % 8


# encoder
PARITY_MASK = (1 << PARITY_BITS) - 1
PARITY_TABLE = [gf.poly_mod_gf2(v << PARITY_BITS, gf.GENERATOR) for v in range(256)]


def parity(data):
    remainder = 0
    for byte in data:
        top = (remainder >> (PARITY_BITS - 8)) ^ byte
        remainder = ((remainder << 8) & PARITY_MASK) ^ PARITY_TABLE[top]
    return remainder


def encode(data):
    if len(data) != DATA_BYTES:
        raise ValueError(f"a sector holds {DATA_BYTES} data bytes, not {len(data)}")
    return bytes(data) + parity(data).to_bytes(PARITY_BYTES, "big")


def inject(codeword, positions):
    received = bytearray(codeword)
    for pos in positions:
        if not 0 <= pos < CODE_BITS:
            raise ValueError(f"position {pos} is outside the codeword")
        byte, bit = byte_and_bit(pos)
        received[byte] ^= 1 << bit
    return bytes(received)


def beats(codeword):
    return [codeword[2 * k] | codeword[2 * k + 1] << 8 for k in range(len(codeword) // 2)]


def bytes_from_beats(halfwords):
    out = bytearray()
    for h in halfwords:
        out.append(h & 0xFF)
        out.append(h >> 8)
    return bytes(out)


# remainders of the received word by the 24 minimal polynomials, one byte at a time in stream order
REMAINDER_TABLES = [[gf.poly_mod_gf2(v << gf.M, m) for v in range(256)] for m in gf.MINIMAL]
LOW_MASK = (1 << gf.M) - 1


def remainders(received):
    result = []
    for table in REMAINDER_TABLES:
        r = 0
        for byte in received:
            r = (r << 8) | byte
            r = (r & LOW_MASK) ^ table[r >> gf.M]
        result.append(r)
    return result


def syndromes(rems):
    # S[j] for j = 1..2t, S[0] unused
    s = [0] * (2 * gf.T + 1)
    for j, r in zip(gf.ODD_ROOTS, rems):
        value = 0
        for k in range(gf.M):
            if (r >> k) & 1:
                value ^= gf.power(j * k)
        s[j] = value
    for j in range(2, 2 * gf.T + 1, 2):
        s[j] = gf.mul(s[j // 2], s[j // 2])
    return s


def berlekamp_massey(s):
    # textbook Massey over S1..S48, returns the connection polynomial (lowest degree first) and its length L
    c = [1]
    b = [1]
    length = 0
    shift = 1
    last = 1
    for n in range(2 * gf.T):
        d = s[n + 1]
        for i in range(1, min(length, len(c) - 1) + 1):
            d ^= gf.mul(c[i], s[n + 1 - i])
        if d == 0:
            shift += 1
            continue
        scale = gf.mul(d, gf.inverse(last))
        update = [0] * shift + [gf.mul(scale, v) for v in b]
        new = c + [0] * max(0, len(update) - len(c))
        for i, v in enumerate(update):
            new[i] ^= v
        if 2 * length <= n:
            b = c
            length = n + 1 - length
            last = d
            shift = 1
        else:
            shift += 1
        c = new
    while len(c) > 1 and c[-1] == 0:
        c.pop()
    return c, length


def berlekamp_massey_binary(s):
    # inversion-free form with t steps, skipping the even-syndrome steps
    locator = [1]
    correction = [0, 1]
    gamma = 1
    length = 0
    for k in range(gf.T):
        n = 2 * k
        delta = 0
        for i in range(min(len(locator) - 1, n) + 1):
            delta ^= gf.mul(locator[i], s[n + 1 - i])
        size = max(len(locator), len(correction))
        new = [0] * size
        for i, v in enumerate(locator):
            new[i] = gf.mul(gamma, v)
        for i, v in enumerate(correction):
            new[i] ^= gf.mul(delta, v)
        if delta != 0 and 2 * length <= n:
            correction = [0, 0] + locator
            length = n + 1 - length
            gamma = delta
        else:
            correction = [0, 0] + correction
        locator = new
    while len(locator) > 1 and locator[-1] == 0:
        locator.pop()
    return locator, length


# a strided slice of this repeated table gives alpha^(l - i p) for p = 0..8527 in one step
SEARCH_TABLE = gf.EXP[:gf.ORDER] * (gf.T + 2)


def chien(locator):
    # values of the locator at alpha^(-p) for every code position p
    values = [locator[0]] * CODE_BITS
    for i in range(1, len(locator)):
        if locator[i] == 0:
            continue
        start = gf.LOG[locator[i]] + i * gf.ORDER
        term = SEARCH_TABLE[start:start - i * CODE_BITS:-i]
        values = list(map(xor, values, term))
    return [p for p, v in enumerate(values) if v == 0]


class Decoded:
    def __init__(self):
        self.remainders = []
        self.clean = True
        self.locator = [1]
        self.length = 0
        self.data_roots = []
        self.parity_roots = []
        self.uncorrectable = False
        self.count = 0


def decode(received):
    result = Decoded()
    result.remainders = remainders(received)
    result.clean = not any(result.remainders)
    if result.clean:
        return result

    s = syndromes(result.remainders)
    result.locator, result.length = berlekamp_massey(s)
    if result.length > gf.T:
        result.uncorrectable = True
        return result

    roots = chien(result.locator)
    result.data_roots = sorted((p for p in roots if p >= PARITY_BITS), reverse=True)
    result.parity_roots = sorted((p for p in roots if p < PARITY_BITS), reverse=True)
    if len(roots) != result.length:
        result.uncorrectable = True
    else:
        result.count = len(result.data_roots)
    return result


def correct(received, decoded):
    if decoded.uncorrectable:
        return bytes(received)
    return inject(received, decoded.data_roots)
