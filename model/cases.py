import argparse
import os
import random
import sys

import bch
import gf
from block import Block, frames

PARITY_POSITIONS = range(bch.PARITY_BITS)
ALL_POSITIONS = range(bch.CODE_BITS)
DATA_POSITIONS = range(bch.PARITY_BITS, bch.CODE_BITS)


class Item:
    def __init__(self, beats, frame, positions=(), note=""):
        self.beats = beats
        self.frame = frame
        self.positions = list(positions)
        self.note = note
        self.sectors = []
        self.fragments = 0


def random_data(rng, prefix=b""):
    return bytes(prefix) + bytes(rng.randrange(256) for _ in range(bch.DATA_BYTES - len(prefix)))


def received(rng, positions, prefix=b""):
    return bch.inject(bch.encode(random_data(rng, prefix)), positions)


def frame_beats(codeword, length=bch.BEATS, last=True):
    halfwords = bch.beats(codeword)[:length]
    return [(h, int(last and k == length - 1)) for k, h in enumerate(halfwords)]


def sector(rng, positions, note="", prefix=b""):
    return Item(frame_beats(received(rng, positions, prefix)), "533 beats", positions, note)


def data_positions(indices):
    return [bch.CODE_BITS - 1 - d for d in indices]


def good_sectors(rng, count):
    return [sector(rng, rng.sample(ALL_POSITIONS, rng.randint(1, 4)), "good sector after the framing error")
            for _ in range(count)]


def case_clean(rng):
    return [sector(rng, [], "random data") for _ in range(4)]


def case_single(rng):
    return [
        sector(rng, [8524], "worked example, data begins 0x12 0x34 0x56 0x78, byte 0 bit 4",
               prefix=b"\x12\x34\x56\x78"),
        sector(rng, [8527], "first data bit, byte 0 bit 7"),
        sector(rng, [336], "last data bit, byte 1023 bit 0"),
    ]


def case_t24(rng):
    return [sector(rng, rng.sample(ALL_POSITIONS, 24), "24 errors over the codeword") for _ in range(4)]


def product_positions(last_root, shift):
    # error pattern divisible by the minimal polynomials up to alpha^last_root, so the first syndromes are zero
    pattern = 1
    for j, m in zip(gf.ODD_ROOTS, gf.MINIMAL):
        if j <= last_root:
            pattern = gf.poly_mul_gf2(pattern, m)
    pattern <<= shift
    return [p for p in ALL_POSITIONS if (pattern >> p) & 1]


def case_t25(rng):
    items = [sector(rng, rng.sample(ALL_POSITIONS, n), f"{n} errors, beyond t")
             for n in (25, 26, 32, 100, 25, 26, 32, 100)]
    items.append(sector(rng, product_positions(45, 4000), "S1 to S46 zero, L = 47"))
    items.append(sector(rng, product_positions(29, 7000), "S1 to S30 zero, L = 31"))
    return items


def solver_lengths(s):
    # L after each step of the binary inversion-free form, and gamma at the end
    locator = [1]
    correction = [0, 1]
    gamma = 1
    length = 0
    lengths = []
    for k in range(gf.T):
        n = 2 * k
        delta = 0
        for i in range(min(len(locator) - 1, n) + 1):
            delta ^= gf.mul(locator[i], s[n + 1 - i])
        new = [gf.mul(gamma, v) for v in locator] + [0] * max(0, len(correction) - len(locator))
        for i, v in enumerate(correction):
            new[i] ^= gf.mul(delta, v)
        if delta != 0 and 2 * length <= n:
            correction = [0, 0] + locator
            length = n + 1 - length
            gamma = delta
        else:
            correction = [0, 0] + correction
        locator = new
        lengths.append(length)
    return lengths, gamma


def position_syndromes(positions):
    s = [0] * (2 * gf.T + 1)
    for j in gf.ODD_ROOTS:
        for p in positions:
            s[j] ^= gf.power(j * p)
    for j in range(2, 2 * gf.T + 1, 2):
        s[j] = gf.mul(s[j // 2], s[j // 2])
    return s


def early_length_positions(rng):
    # About one draw in 16,000 has a zero discrepancy in step 22, so L jumps to 24 in step 23
    # and the last step only scales the locator by a gamma other than 1.
    while True:
        positions = rng.sample(DATA_POSITIONS, gf.T)
        lengths, gamma = solver_lengths(position_syndromes(positions))
        if lengths[gf.T - 2] == gf.T and gamma != 1:
            return positions


def case_early(rng):
    items = []
    for _ in range(2):
        item = sector(rng, early_length_positions(rng), "L reaches 24 at step 23 of 24")
        decoded = bch.decode(bch.bytes_from_beats([h for h, _ in item.beats]))
        if decoded.uncorrectable or decoded.length != gf.T or decoded.count != gf.T:
            raise ValueError("a sector of the early case does not decode with 24 data errors")
        items.append(item)
    return items


def case_parity(rng):
    return [
        sector(rng, [330], "parity error in the last search group at P = 9 to 12"),
        sector(rng, [335], "first parity bit"),
        sector(rng, [0], "last parity bit"),
        sector(rng, rng.sample(PARITY_POSITIONS, 24), "24 parity errors, no data error"),
    ]


def case_dense(rng):
    byte = rng.randrange(bch.DATA_BYTES)
    word = rng.randrange(bch.WORDS - 2)
    return [
        sector(rng, [bch.position(byte, bit) for bit in range(8)], f"all 8 bits of data byte {byte}"),
        sector(rng, data_positions([35, 36, 45, 54, 63]), "data bit indices 35, 36, 45, 54 and 63"),
        sector(rng, data_positions(rng.sample(range(32 * word, 32 * word + 96), 24)),
               f"24 errors in words {word} to {word + 2}"),
        sector(rng, data_positions(rng.sample(range(bch.DATA_BITS), 6)) + [330, 335],
               "6 data errors with parity errors at 330 and 335"),
    ]


def case_workload(rng):
    return [sector(rng, rng.sample(ALL_POSITIONS, rng.randint(1, 24)), "random errors") for _ in range(24)]


def case_stall(rng):
    return [sector(rng, rng.sample(ALL_POSITIONS, rng.randint(1, 24)), "random errors") for _ in range(9)]


def case_framing_short(rng):
    positions = rng.sample(ALL_POSITIONS, 2)
    bad = Item(frame_beats(received(rng, positions), 532), "532 beats, tlast on beat 532", positions, "short frame")
    return [bad] + good_sectors(rng, 4)


def case_framing_long(rng):
    positions = rng.sample(ALL_POSITIONS, 2)
    beats = frame_beats(received(rng, positions), last=False) + [(rng.randrange(1 << 16), 1)]
    bad = Item(beats, "534 beats, tlast on beat 534", positions, "flagged sector, then a discarded fragment")
    return [bad] + good_sectors(rng, 4)


def case_framing_notlast(rng):
    positions = rng.sample(ALL_POSITIONS, 2)
    bad = Item(frame_beats(received(rng, positions), last=False), "533 beats, no tlast", positions, "unterminated frame")
    return [bad] + good_sectors(rng, 4)


def case_framing_one(rng):
    bad = Item([(rng.randrange(1 << 16), 1)], "1 beat, tlast on beat 1", note="one-beat frame")
    return [bad] + good_sectors(rng, 2)


def case_mixed(rng):
    kinds = ["clean"] * 5 + ["correctable"] * 7 + ["uncorrectable"] * 4
    rng.shuffle(kinds)
    items = []
    for kind in kinds:
        count = {"clean": 0, "correctable": rng.randint(1, 24), "uncorrectable": rng.randint(25, 40)}[kind]
        items.append(sector(rng, rng.sample(ALL_POSITIONS, count), kind))
    return items


CASES = [
    ("clean", 1001, case_clean, "Clean sectors: verdicts clean, data unchanged, count 0."),
    ("single", 1002, case_single, "One error per sector at the ends of the data field and in the worked example."),
    ("t24", 1003, case_t24, "Exactly t = 24 errors, all corrected."),
    ("t25", 1004, case_t25, "More errors than t. Each sector is decoded as the locator and root count decide, and the last two have L above 24."),
    ("parity", 1005, case_parity, "Errors in the parity field only: located, counted toward L, no data changed."),
    ("dense", 1006, case_dense, "Errors packed into one byte, one word or a few words, and data with parity errors."),
    ("workload", 1007, case_workload, "Every sector dirty, for the throughput and verdict latency run."),
    ("stall", 1008, case_stall, "Nine dirty sectors for the run with the host stalled."),
    ("framing_short", 1009, case_framing_short, "A frame closed early by tlast, then good sectors."),
    ("framing_long", 1010, case_framing_long, "A frame with one extra beat, then good sectors."),
    ("framing_notlast", 1011, case_framing_notlast, "A full frame without tlast, then good sectors."),
    ("framing_one", 1012, case_framing_one, "A one-beat frame, then good sectors."),
    ("mixed", 1013, case_mixed, "Clean, correctable and uncorrectable sectors in random order."),
    ("early", 1014, case_early, "Exactly t = 24 data errors, with L at 24 one solver step before the last, so that step only scales the locator."),
]


def build(seed, builder):
    items = builder(random.Random(seed))
    block = Block()
    for item in items:
        before = len(block.sectors)
        fragments = block.fragments
        for frame in frames(item.beats):
            block.close(frame)
        item.sectors = block.sectors[before:]
        item.fragments = block.fragments - fragments
    stream = [beat for item in items for beat in item.beats]
    return items, stream, block


def hex_lines(width, entries):
    digits = width // 4
    return "".join(f"{v:0{digits}x}\n" for v in [len(entries)] + entries)


def vector_files(name, stream, block):
    def words(correct_en):
        return [(tuser << 33) | (last << 32) | data for data, last, tuser in block.output(correct_en)]

    return {
        f"{name}.beats.hex": hex_lines(32, [(last << 16) | data for data, last in stream]),
        f"{name}.verdicts.hex": hex_lines(32, block.verdicts),
        f"{name}.words.hex": hex_lines(64, words(True)),
        f"{name}.rawwords.hex": hex_lines(64, words(False)),
        f"{name}.counters.hex": hex_lines(32, block.counters.as_list()),
    }


def describe_errors(positions):
    if not positions:
        return "none"
    if len(positions) <= 8:
        return ", ".join(str(p) for p in sorted(positions, reverse=True))
    parity = sum(1 for p in positions if p < bch.PARITY_BITS)
    return f"{len(positions)} ({len(positions) - parity} data, {parity} parity)"


def describe_outcome(item):
    parts = []
    for s in item.sectors:
        verdict = "dirty" if s.dirty else "clean"
        if s.decoded and s.dirty:
            verdict += f", L {s.decoded.length}"
        status = "uncorrectable" if s.uncorrectable else f"count {s.count}"
        parts.append(f"{verdict}, {status}")
    parts += ["fragment discarded"] * item.fragments
    return "; ".join(parts)


def readme(results):
    lines = [
        ".. Generated by python3 model/cases.py from fixed seeds. Do not edit.",
        "",
        "Test vectors",
        "============",
        "",
        "Each case is a stream of flash-side beats with the verdicts, output words and counters that the "
        "reference model gives for it. The files are read by ``$readmemh``. The first line of each file "
        "is the number of entries that follow, in the width of the entries.",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - file",
        "     - entry",
        "   * - ``NAME.beats.hex``",
        "     - ``{15'b0, tlast, tdata[15:0]}`` per flash beat",
        "   * - ``NAME.verdicts.hex``",
        "     - the dirty bit of each verdict, 32 bits",
        "   * - ``NAME.words.hex``",
        "     - ``{25'b0, tuser[5:0], tlast, tdata[31:0]}`` per output word with CORRECT_EN at 1",
        "   * - ``NAME.rawwords.hex``",
        "     - the same with CORRECT_EN at 0",
        "   * - ``NAME.counters.hex``",
        "     - SECTORS, DIRTY, ERROR_BITS, UNCORRECTABLE and FRAME_ERRORS after the case, 32 bits each",
        "",
        "Errors are given as code positions (8527 is the first data bit, 0 the last parity bit). "
        "COUNT_EN is 1 throughout. The files are regenerated, and checked by the self-test, with "
        "``make model``.",
    ]
    for name, description, items, block in results:
        lines += ["", name, "-" * len(name), "", description, "",
                  ".. list-table::", "   :header-rows: 1", "",
                  "   * - frame", "     - errors", "     - purpose", "     - outcome"]
        for item in items:
            lines += [f"   * - {item.frame}", f"     - {describe_errors(item.positions)}",
                      f"     - {item.note}", f"     - {describe_outcome(item)}"]
        counters = ", ".join(f"{n} {v}" for n, v in zip(block.counters.NAMES, block.counters.as_list()))
        lines += ["", f"Counters after the case: {counters}."]
    return "\n".join(lines) + "\n"


def generate():
    files = {}
    results = []
    for name, seed, builder, description in CASES:
        items, stream, block = build(seed, builder)
        files.update(vector_files(name, stream, block))
        results.append((name, description, items, block))
    files["README.rst"] = readme(results)
    return files


def main():
    parser = argparse.ArgumentParser(description="write the test vectors")
    parser.add_argument("--out", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases"))
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    for name, text in generate().items():
        with open(os.path.join(args.out, name), "w") as f:
            f.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
