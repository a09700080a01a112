import argparse
import os
import random
import sys

import bch
import block
import cases
import gf

HERE = os.path.dirname(os.path.abspath(__file__))


class Results:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, name, condition, detail=""):
        if condition:
            self.passed += 1
        else:
            self.failed += 1
            print(f"FAIL {name}" + (f": {detail}" if detail else ""))
        return condition


def stream_of(codeword, length=bch.BEATS, last=True):
    return cases.frame_beats(codeword, length, last)


def data_words(data):
    return block.words_from_halfwords(bch.beats(data))


def check_code(results):
    results.check("24 distinct minimal polynomials", len(set(gf.MINIMAL)) == gf.T)
    results.check("minimal polynomials of degree 14", all(m.bit_length() - 1 == gf.M for m in gf.MINIMAL))
    results.check("generator degree 336", gf.GENERATOR.bit_length() - 1 == bch.PARITY_BITS)
    for j in range(1, 2 * gf.T + 1):
        value = gf.evaluate(gf.GENERATOR, gf.power(j))
        results.check(f"g(alpha^{j}) = 0", value == 0, f"{value:#06x}")


def check_positions(results):
    results.check("byte 0 bit 7 is position 8527", bch.position(0, 7) == 8527)
    results.check("byte 1023 bit 0 is position 336", bch.position(1023, 0) == 336)
    results.check("byte 1065 bit 0 is position 0", bch.position(1065, 0) == 0)
    mismatched = [p for p in range(bch.CODE_BITS) if bch.position(*bch.byte_and_bit(p)) != p]
    results.check("position rule round trip", not mismatched, f"{len(mismatched)} positions")

    # a single flipped bit must give the remainders of x^p
    for p in (8527, 8524, 4000, 336, 335, 0):
        single = bch.inject(bytes(bch.CODE_BYTES), [p])
        expected = [gf.poly_mod_gf2(1 << p, m) for m in gf.MINIMAL]
        results.check(f"remainders of x^{p}", bch.remainders(single) == expected)


def check_worked_example(results):
    rng = random.Random(11)
    data = b"\x12\x34\x56\x78" + bytes(rng.randrange(256) for _ in range(bch.DATA_BYTES - 4))
    codeword = bch.encode(data)
    halfwords = bch.beats(codeword)
    results.check("worked example beat 0", halfwords[0] == 0x3412, f"{halfwords[0]:#06x}")
    results.check("worked example beat 1", halfwords[1] == 0x7856, f"{halfwords[1]:#06x}")

    clean = block.Block().run(stream_of(codeword))
    results.check("worked example clean verdict", clean.verdicts == [0])
    results.check("worked example word 0", clean.sectors[0].words[0] == 0x78563412,
                  f"{clean.sectors[0].words[0]:#010x}")

    received = bch.inject(codeword, [8524])
    results.check("worked example byte 0 received as 0x02", received[0] == 0x02, f"{received[0]:#04x}")
    dirty = block.Block().run(stream_of(received))
    out = dirty.output(correct_en=True)
    raw = dirty.output(correct_en=False)
    results.check("worked example dirty verdict", dirty.verdicts == [1])
    results.check("worked example corrected word 0", out[0] == (0x78563412, 0, 1), f"{out[0]}")
    results.check("worked example raw word 0", raw[0] == (0x78563402, 0, 1), f"{raw[0]}")
    results.check("worked example other words", [w for w, _, _ in out] == data_words(data))
    results.check("worked example tlast on word 255", [last for _, last, _ in out] == [0] * 255 + [1])


def check_random_correction(results, count):
    rng = random.Random(12)
    stream = []
    expected = []
    for trial in range(count):
        weight = trial % (gf.T + 1)
        data = bytes(rng.randrange(256) for _ in range(bch.DATA_BYTES))
        codeword = bch.encode(data)
        results.check(f"codeword {trial} remainders zero", not any(bch.remainders(codeword)))
        positions = rng.sample(range(bch.CODE_BITS), weight)
        received = bch.inject(codeword, positions)
        decoded = bch.decode(received)
        data_errors = sorted((p for p in positions if p >= bch.PARITY_BITS), reverse=True)
        parity_errors = sorted((p for p in positions if p < bch.PARITY_BITS), reverse=True)
        results.check(f"pattern {trial} ({weight} errors) located",
                      not decoded.uncorrectable and decoded.length == weight
                      and decoded.data_roots == data_errors and decoded.parity_roots == parity_errors
                      and decoded.count == len(data_errors) and decoded.clean == (weight == 0),
                      f"L {decoded.length}, count {decoded.count}, uncorrectable {decoded.uncorrectable}")
        results.check(f"pattern {trial} corrected", bch.correct(received, decoded)[:bch.DATA_BYTES] == data)
        stream += stream_of(received)
        expected.append((data, weight > 0, len(data_errors)))

    # the same sectors through framing and output packing
    run = block.Block().run(stream)
    results.check("random stream verdicts", run.verdicts == [int(dirty) for _, dirty, _ in expected])
    wrong = [k for k, (sector, (data, _, errors)) in enumerate(zip(run.sectors, expected))
             if sector.words != data_words(data) or sector.tuser != errors]
    results.check("random stream output words", not wrong, f"sectors {wrong[:5]}")
    total = sum(errors for _, _, errors in expected)
    dirty = sum(1 for _, d, _ in expected if d)
    results.check("random stream counters", run.counters.as_list() == [count, dirty, total, 0, 0],
                  f"{run.counters.as_list()}")


def check_solver_forms(results, count):
    # the inversion-free binary form must give the textbook locator up to a scale factor and the same L
    rng = random.Random(13)
    for trial in range(count):
        if trial % 2:
            received = bytes(rng.randrange(256) for _ in range(bch.CODE_BYTES))
        else:
            codeword = bch.encode(bytes(rng.randrange(256) for _ in range(bch.DATA_BYTES)))
            received = bch.inject(codeword, rng.sample(range(bch.CODE_BITS), rng.randint(1, 200)))
        s = bch.syndromes(bch.remainders(received))
        textbook, length = bch.berlekamp_massey(s)
        binary, binary_length = bch.berlekamp_massey_binary(s)
        scale = binary[0]
        same = len(binary) == len(textbook) and all(b == gf.mul(scale, c) for b, c in zip(binary, textbook))
        results.check(f"solver forms agree on word {trial}", same and length == binary_length,
                      f"L {length} and {binary_length}")

    for last_root, expected in ((45, 47), (29, 31)):
        received = bch.inject(bch.encode(bytes(bch.DATA_BYTES)), cases.product_positions(last_root, 1000))
        decoded = bch.decode(received)
        binary_length = bch.berlekamp_massey_binary(bch.syndromes(decoded.remainders))[1]
        results.check(f"locator length {expected} flagged", decoded.length == binary_length == expected
                      and decoded.uncorrectable and decoded.count == 0, f"L {decoded.length}")


def check_framing(results):
    rng = random.Random(14)

    def good(errors=()):
        data = bytes(rng.randrange(256) for _ in range(bch.DATA_BYTES))
        return data, bch.inject(bch.encode(data), errors)

    data, codeword = good()
    run = block.Block().run(stream_of(codeword))
    results.check("framing normal sector", run.verdicts == [0] and run.sectors[0].tuser == 0
                  and run.counters.as_list() == [1, 0, 0, 0, 0])

    for length in (1, 2, 300, 512, 513, 532):
        data, codeword = good()
        halfwords = bch.beats(codeword)[:min(length, bch.DATA_BEATS)]
        run = block.Block().run(stream_of(codeword, length))
        sector = run.sectors[0]
        results.check(f"framing short frame of {length} beats",
                      run.verdicts == [1] and sector.tuser == 0x20
                      and sector.words == sector.raw_words == block.words_from_halfwords(halfwords)
                      and all(w == 0 for w in sector.words[(length + 1) // 2:])
                      and run.counters.as_list() == [1, 1, 0, 1, 1], f"{run.counters.as_list()}")

    data, codeword = good([8000])
    run = block.Block().run(stream_of(codeword, last=False))
    results.check("framing 533 beats without tlast",
                  run.verdicts == [1] and run.sectors[0].tuser == 0x20
                  and run.sectors[0].words == data_words(codeword[:bch.DATA_BYTES])
                  and run.counters.as_list() == [1, 1, 0, 1, 1])

    first_data, first = good()
    second_data, second = good([5000, 100])
    run = block.Block().run(stream_of(first, last=False) + [(0xBEEF, 1)] + stream_of(second))
    results.check("framing 534 beats gives one flagged sector and a fragment",
                  run.verdicts == [1, 1] and run.fragments == 1
                  and [s.tuser for s in run.sectors] == [0x20, 1]
                  and run.sectors[1].words == data_words(second_data)
                  and run.counters.as_list() == [2, 2, 1, 1, 2], f"{run.counters.as_list()}")

    _, first = good()
    run = block.Block().run(stream_of(first, last=False) + stream_of(first, 10) + stream_of(first, 10))
    results.check("framing only the first short frame after an unterminated one is a fragment",
                  run.verdicts == [1, 1] and run.fragments == 1 and run.counters.as_list() == [2, 2, 0, 2, 3])

    _, first = good()
    run = block.Block().run(stream_of(first, last=False) * 2)
    results.check("framing two unterminated frames", run.verdicts == [1, 1] and run.fragments == 0
                  and run.counters.as_list() == [2, 2, 0, 2, 2])

    data, codeword = good([7000])
    run = block.Block().run(stream_of(codeword, 200) + stream_of(codeword))
    results.check("framing recovers after a short frame", run.verdicts == [1, 1]
                  and run.sectors[1].tuser == 1 and run.sectors[1].words == data_words(data))

    data, codeword = good()
    run = block.Block().run(stream_of(codeword)[:100])
    results.check("framing open frame gives no verdict", run.verdicts == [] and run.sectors == [])


def read_hex(path, digits):
    with open(path) as f:
        lines = f.read().split("\n")
    if lines[-1] != "":
        raise ValueError("no newline at the end")
    lines = lines[:-1]
    if any(len(line) != digits for line in lines):
        raise ValueError(f"a line is not {digits} hex digits")
    values = [int(line, 16) for line in lines]
    if values[0] != len(values) - 1:
        raise ValueError(f"count {values[0]} for {len(values) - 1} entries")
    return values[1:]


def check_vectors(results, directory):
    fresh = cases.generate()
    on_disk = sorted(os.listdir(directory)) if os.path.isdir(directory) else []
    results.check("vector file list", on_disk == sorted(fresh), f"{sorted(set(on_disk) ^ set(fresh))}")
    for name, text in sorted(fresh.items()):
        path = os.path.join(directory, name)
        stored = open(path).read() if os.path.exists(path) else None
        results.check(f"{name} equals a fresh generation", stored == text)

    for name, _, _, _ in cases.CASES:
        try:
            beats = read_hex(os.path.join(directory, f"{name}.beats.hex"), 8)
            verdicts = read_hex(os.path.join(directory, f"{name}.verdicts.hex"), 8)
            words = read_hex(os.path.join(directory, f"{name}.words.hex"), 16)
            raw = read_hex(os.path.join(directory, f"{name}.rawwords.hex"), 16)
            counters = read_hex(os.path.join(directory, f"{name}.counters.hex"), 8)
        except (OSError, ValueError) as error:
            results.check(f"{name} files readable", False, str(error))
            continue

        sectors = [words[k:k + bch.WORDS] for k in range(0, len(words), bch.WORDS)]
        tusers = [sector[0] >> 33 for sector in sectors]
        results.check(f"{name} beats fit 17 bits", all(b >> 17 == 0 for b in beats))
        results.check(f"{name} one output sector per verdict", len(words) == bch.WORDS * len(verdicts))
        results.check(f"{name} tlast and tuser per sector", all(
            [(w >> 32) & 1 for w in sector] == [0] * (bch.WORDS - 1) + [1]
            and len({w >> 33 for w in sector}) == 1 and sector[0] >> 39 == 0 for sector in sectors))
        results.check(f"{name} raw words share tuser and tlast", [w >> 32 for w in raw] == [w >> 32 for w in words])
        correctable = [t & 0x1F for t in tusers if not t >> 5]
        expected = [len(verdicts), sum(verdicts), sum(correctable), sum(1 for t in tusers if t >> 5)]
        results.check(f"{name} counters match the verdicts and words", counters[:4] == expected,
                      f"{counters} against {expected}")


def main():
    parser = argparse.ArgumentParser(description="self-test of the reference model and the vectors")
    parser.add_argument("--cases", default=os.path.join(HERE, "..", "tests", "cases"))
    parser.add_argument("--patterns", type=int, default=300)
    parser.add_argument("--fault", action="store_true", help="swap the bit order inside a byte")
    args = parser.parse_args()
    bch.position_fault = args.fault

    results = Results()
    try:
        check_code(results)
        check_positions(results)
        check_worked_example(results)
        check_framing(results)
        check_random_correction(results, args.patterns)
        check_solver_forms(results, 100)
        check_vectors(results, args.cases)
    except Exception as error:
        results.check("self-test ran to the end", False, f"{type(error).__name__}: {error}")
    print(f"{results.passed} passed, {results.failed} failed")
    return 1 if results.failed or not results.passed else 0


if __name__ == "__main__":
    sys.exit(main())
