import bch

FRAME_BEATS = bch.BEATS


class Sector:
    def __init__(self, beats_received, frame_error):
        self.beats = beats_received
        self.frame_error = frame_error
        self.dirty = True
        self.uncorrectable = True
        self.count = 0
        self.decoded = None
        self.raw_words = []
        self.words = []

    @property
    def tuser(self):
        return (int(self.uncorrectable) << 5) | self.count


class Counters:
    NAMES = ("SECTORS", "DIRTY", "ERROR_BITS", "UNCORRECTABLE", "FRAME_ERRORS")

    def __init__(self):
        self.values = dict.fromkeys(self.NAMES, 0)

    def add(self, name, amount=1):
        self.values[name] = min(self.values[name] + amount, 0xFFFFFFFF)

    def as_list(self):
        return [self.values[name] for name in self.NAMES]


def frames(stream):
    # split (tdata, tlast) beats into frames, each closed at beat 533 or at tlast
    current = []
    for data, last in stream:
        current.append((data, last))
        if last or len(current) == FRAME_BEATS:
            yield current
            current = []


def words_from_halfwords(halfwords):
    halfwords = halfwords[:bch.DATA_BEATS] + [0] * (bch.DATA_BEATS - len(halfwords))
    return [halfwords[2 * w] | halfwords[2 * w + 1] << 16 for w in range(bch.WORDS)]


def flip_data_bits(words, positions):
    flipped = list(words)
    for pos in positions:
        byte, bit = bch.byte_and_bit(pos)
        flipped[byte // 4] ^= 1 << (8 * (byte % 4) + bit)
    return flipped


class Block:
    def __init__(self):
        self.counters = Counters()
        self.sectors = []
        self.verdicts = []
        self.fragments = 0
        self.previous_unterminated = False

    def run(self, stream):
        for frame in frames(stream):
            self.close(frame)
        return self

    def close(self, frame):
        last = frame[-1][1]
        full = len(frame) == FRAME_BEATS
        unterminated = full and not last
        follows_unterminated = self.previous_unterminated
        self.previous_unterminated = unterminated
        halfwords = [data for data, _ in frame]

        # fragment of an overlong frame
        if not full and follows_unterminated:
            self.fragments += 1
            self.counters.add("FRAME_ERRORS")
            return

        sector = Sector(halfwords, frame_error=not (full and last))
        if sector.frame_error:
            self.counters.add("FRAME_ERRORS")
        else:
            received = bch.bytes_from_beats(halfwords)
            sector.decoded = bch.decode(received)
            sector.dirty = not sector.decoded.clean
            sector.uncorrectable = sector.decoded.uncorrectable
            sector.count = sector.decoded.count

        self.verdicts.append(int(sector.dirty))
        self.counters.add("SECTORS")
        if sector.dirty:
            self.counters.add("DIRTY")

        sector.raw_words = words_from_halfwords(halfwords)
        if sector.uncorrectable:
            sector.words = sector.raw_words
            self.counters.add("UNCORRECTABLE")
        else:
            sector.words = flip_data_bits(sector.raw_words, sector.decoded.data_roots)
            self.counters.add("ERROR_BITS", sector.count)
        self.sectors.append(sector)

    def output(self, correct_en):
        out = []
        for sector in self.sectors:
            words = sector.words if correct_en else sector.raw_words
            for w, data in enumerate(words):
                out.append((data, int(w == bch.WORDS - 1), sector.tuser))
        return out
