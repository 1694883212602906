"""Random MQ entry streams and their expected codewords for the MQ unit bench."""

import argparse
import importlib.util
import pathlib
import random
import sys

# ISO/IEC 15444-1 Table C.2: (Qe, NMPS, NLPS, SWITCH)
STATES = [
    (0x5601, 1, 1, 1), (0x3401, 2, 6, 0), (0x1801, 3, 9, 0), (0x0AC1, 4, 12, 0),
    (0x0521, 5, 29, 0), (0x0221, 38, 33, 0), (0x5601, 7, 6, 1), (0x5401, 8, 14, 0),
    (0x4801, 9, 14, 0), (0x3801, 10, 14, 0), (0x3001, 11, 17, 0), (0x2401, 12, 18, 0),
    (0x1C01, 13, 20, 0), (0x1601, 29, 21, 0), (0x5601, 15, 14, 1), (0x5401, 16, 14, 0),
    (0x5101, 17, 15, 0), (0x4801, 18, 16, 0), (0x3801, 19, 17, 0), (0x3401, 20, 18, 0),
    (0x3001, 21, 19, 0), (0x2801, 22, 19, 0), (0x2401, 23, 20, 0), (0x2201, 24, 21, 0),
    (0x1C01, 25, 22, 0), (0x1801, 26, 23, 0), (0x1601, 27, 24, 0), (0x1401, 28, 25, 0),
    (0x1201, 29, 26, 0), (0x1101, 30, 27, 0), (0x0AC1, 31, 28, 0), (0x09C1, 32, 29, 0),
    (0x08A1, 33, 30, 0), (0x0521, 34, 31, 0), (0x0441, 35, 32, 0), (0x02A1, 36, 33, 0),
    (0x0221, 37, 34, 0), (0x0141, 38, 35, 0), (0x0111, 39, 36, 0), (0x0085, 40, 37, 0),
    (0x0049, 41, 38, 0), (0x0025, 42, 39, 0), (0x0015, 43, 40, 0), (0x0009, 44, 41, 0),
    (0x0005, 45, 42, 0), (0x0001, 45, 43, 0), (0x5601, 46, 46, 0),
]

CONTEXTS = 19
PASS_LENGTH_MARGIN = 5
PASS_END = 31 << 1
LAST_PASS_END = (31 << 1) | 1
EMPTY_BLOCK = 30 << 1


class Encoder:
    """Sequential encoder of Annex C, with counters of the byte-out events."""

    def __init__(self):
        self.index = [0] * CONTEXTS
        self.mps = [0] * CONTEXTS
        self.index[0] = 4
        self.index[17] = 3
        self.index[18] = 46
        self.a = 0x8000
        self.c = 0
        self.ct = 12
        self.b = 0
        self.out = []
        self.started = False
        self.symbols = 0
        self.last_cut_symbol = -1
        self.events = {"ff": 0, "carry": 0, "carry_into_ff_next": 0, "split": 0}

    def byte_out(self):
        self.last_cut_symbol = self.symbols
        if self.b == 0xFF:
            self.emit()
            self.b = self.c >> 20
            self.c &= 0xFFFFF
            self.ct = 7
            self.events["ff"] += 1
            if self.b & 0x80:
                self.events["carry_into_ff_next"] += 1
        elif self.c < 0x8000000:
            self.emit()
            self.b = self.c >> 19
            self.c &= 0x7FFFF
            self.ct = 8
        else:
            self.b += 1
            self.events["carry"] += 1
            if self.b == 0xFF:
                self.c &= 0x7FFFFFF
                self.emit()
                self.b = self.c >> 20
                self.c &= 0xFFFFF
                self.ct = 7
                self.events["ff"] += 1
            else:
                # The carry bit stays in C here, so the byte keeps the low eight bits.
                self.emit()
                self.b = (self.c >> 19) & 0xFF
                self.c &= 0x7FFFF
                self.ct = 8

    def emit(self):
        # The byte before the first real byte is never part of the codeword.
        if self.started:
            self.out.append(self.b)
        self.started = True

    def renorm(self):
        while True:
            self.a = (self.a << 1) & 0xFFFF
            self.c = (self.c << 1) & 0xFFFFFFFF
            self.ct -= 1
            if self.ct == 0:
                self.byte_out()
            if self.a & 0x8000:
                break

    def encode(self, cx, d, second_of_pair=False):
        qe, nmps, nlps, switch = STATES[self.index[cx]]
        self.symbols += 1
        c_before = self.c
        self.a -= qe
        self.classify(c_before, qe, d == self.mps[cx], second_of_pair)
        if d == self.mps[cx]:
            if self.a & 0x8000:
                self.c += qe
                return
            if self.a < qe:
                self.a = qe
            else:
                self.c += qe
            self.index[cx] = nmps
        else:
            if self.a < qe:
                self.c += qe
            else:
                self.a = qe
            if switch:
                self.mps[cx] ^= 1
            self.index[cx] = nlps
        self.renorm()

    def classify(self, c_before, qe, mps, second_of_pair):
        # A carry from a pair's second symbol into a 0xFF byte cut within the
        # first symbol's renormalization: the case the coder splits.
        if mps:
            added = qe if self.a & 0x8000 or self.a >= qe else 0
        else:
            added = qe if self.a < qe else 0
        slot = 27 - self.ct
        carries = ((c_before + added) >> slot) != (c_before >> slot)
        if (carries and second_of_pair and self.b == 0xFF and self.started
                and self.last_cut_symbol == self.symbols - 1):
            self.events["split"] += 1

    def flush(self):
        tempc = self.c + self.a
        self.c |= 0xFFFF
        if self.c >= tempc:
            self.c -= 0x8000
        self.c = (self.c << self.ct) & 0xFFFFFFFF
        self.byte_out()
        self.c = (self.c << self.ct) & 0xFFFFFFFF
        self.byte_out()
        if self.b != 0xFF:
            self.out.append(self.b)

    def pass_length(self):
        return len(self.out) + PASS_LENGTH_MARGIN


def reference_encode(entries):
    """Own encoder: (codeword, pass lengths, events) of one block's entries.

    Events are counted for pairs as a feed at the full rate forms them."""
    encoder = Encoder()
    lengths = []
    expect_second = False
    for entry in entries:
        cx = entry >> 1
        d = entry & 1
        second = expect_second
        expect_second = not expect_second and cx < 30
        if cx == 31 and d == 0:
            lengths.append(encoder.pass_length())
        elif cx == 31:
            encoder.flush()
            lengths.append(len(encoder.out))
        elif cx == 30:
            return b"", [], encoder.events
        else:
            encoder.encode(cx, d, second)
    return bytes(encoder.out), lengths, encoder.events


def load_team_model(root):
    path = root / "model" / "t1_model.py"
    if not path.exists():
        return None
    spec = importlib.util.spec_from_file_location("t1_model", path)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return getattr(module, "mq_encode", None)


# BLOCK KINDS

def skewed_symbols(rng, count, contexts, lps_rate):
    symbols = []
    bias = {cx: rng.randint(0, 1) for cx in contexts}
    for _ in range(count):
        cx = rng.choice(contexts)
        d = bias[cx] ^ (1 if rng.random() < lps_rate else 0)
        symbols.append((cx << 1) | d)
    return symbols


def with_passes(rng, symbols, passes):
    """Cut a symbol list into passes and add the pass markers; a pass may be empty."""
    cuts = sorted(rng.choices(range(len(symbols) + 1), k=passes - 1))
    entries = []
    start = 0
    for cut in cuts + [len(symbols)]:
        entries.extend(symbols[start:cut])
        entries.append(PASS_END)
        start = cut
    entries[-1] = LAST_PASS_END
    return entries


def random_block(rng, kind):
    if kind == "empty":
        return [EMPTY_BLOCK], 0
    if kind == "one_context":
        cx = rng.randrange(CONTEXTS)
        symbols = skewed_symbols(rng, rng.randint(200, 3000), [cx], rng.choice([0.02, 0.1, 0.4]))
    elif kind == "long":
        symbols = skewed_symbols(rng, rng.randint(8000, 20000), list(range(CONTEXTS)),
                                 rng.choice([0.05, 0.15, 0.3]))
    elif kind == "uniform":
        symbols = skewed_symbols(rng, rng.randint(500, 3000), [18, 18, 18, 9, 10], 0.5)
    elif kind == "short":
        symbols = skewed_symbols(rng, rng.randint(1, 12), list(range(CONTEXTS)), 0.3)
    elif kind == "lps_heavy":
        # Runs of one context drive it to small Qe, then LPS give long renormalizations.
        symbols = []
        for _ in range(rng.randint(5, 40)):
            cx = rng.randrange(CONTEXTS)
            symbols += [(cx << 1)] * rng.randint(5, 60)
            symbols += [(cx << 1) | 1] * rng.randint(1, 3)
            other = rng.randrange(CONTEXTS)
            symbols += [(other << 1)] * rng.randint(3, 30) + [(other << 1) | 1]
    elif kind == "deep_lps":
        # Contexts driven to the smallest Qe, then LPS pairs: up to 30 bits
        # leave C in one cycle.
        contexts = rng.sample(range(CONTEXTS), 2)
        symbols = []
        for _ in range(rng.randint(2, 3)):
            for _ in range(rng.randint(6500, 8000)):
                symbols += [contexts[0] << 1, contexts[1] << 1]
            for _ in range(rng.randint(1, 4)):
                symbols += [(contexts[0] << 1) | 1, (contexts[1] << 1) | 1]
    else:
        symbols = skewed_symbols(rng, rng.randint(300, 4000), list(range(CONTEXTS)),
                                 rng.choice([0.03, 0.1, 0.25, 0.45]))
    passes = rng.randint(1, 43)
    planes = (passes + 2) // 3 + 1 if passes > 1 else 1
    return with_passes(rng, symbols, passes), min(planes, 15)


def find_block(rng, wanted, tries=4000):
    """Draw blocks until one shows the wanted byte-out event."""
    for _ in range(tries):
        kind = rng.choice(["mixed", "lps_heavy", "uniform", "one_context", "long"])
        entries, planes = random_block(rng, kind)
        if reference_encode(entries)[2][wanted] > 0:
            return entries, planes
    sys.exit(f"no block with a {wanted} event in {tries} draws")


# FILES

def write_vectors(out_dir, blocks, encode, corrupt):
    entry_lines = []
    expect_lines = [f"{len(blocks):08x}"]
    for number, (entries, planes, band, flags) in enumerate(blocks):
        codeword, lengths = encode(entries)
        codeword = bytearray(codeword)
        if corrupt and number == len(blocks) // 2 and codeword:
            codeword[len(codeword) // 2] ^= 0x01
        if len(entries) > 0xFFFF:
            sys.exit("block too long for the entry file header")
        entry_lines.append(f"1{planes:01x}{band:01x}{flags:01x}{len(entries):04x}")
        entry_lines.extend(f"0{entry:02x}00000" for entry in entries)
        words = [int.from_bytes(codeword[i:i + 4].ljust(4, b"\0"), "big")
                 for i in range(0, len(codeword), 4)]
        expect_lines.append(f"{len(lengths):04x}{len(codeword):04x}")
        expect_lines.extend(f"{word:08x}" for word in words)
        expect_lines.extend(f"{length:08x}" for length in lengths)
    entry_lines.append("20000000")
    (out_dir / "entries.hex").write_text("\n".join(entry_lines) + "\n")
    (out_dir / "expect.hex").write_text("\n".join(expect_lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", type=pathlib.Path, required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--blocks", type=int, default=40)
    parser.add_argument("--corrupt", action="store_true",
                        help="flip one expected codeword bit, to see the bench fail")
    args = parser.parse_args()

    rng = random.Random(args.seed)
    root = pathlib.Path(__file__).resolve().parents[3]
    team_encode = load_team_model(root)

    kinds = ["mixed", "long", "one_context", "empty", "uniform", "short", "lps_heavy", "deep_lps"]
    chosen = [random_block(rng, kind) for kind in kinds + ["deep_lps"] * 5]
    chosen.append(find_block(rng, "ff"))
    chosen.append(find_block(rng, "carry_into_ff_next"))
    chosen.append(find_block(rng, "split", tries=20000))
    chosen += [random_block(rng, rng.choice(kinds)) for _ in range(max(0, args.blocks - len(chosen)))]
    rng.shuffle(chosen)
    blocks = [(entries, planes, rng.randrange(4), rng.randrange(16)) for entries, planes in chosen]

    totals = {"ff": 0, "carry": 0, "carry_into_ff_next": 0, "split": 0}
    for entries, *_ in blocks:
        codeword, lengths, events = reference_encode(entries)
        for key in totals:
            totals[key] += events[key]
        if team_encode is not None:
            team_codeword, team_lengths = team_encode(entries)
            if (bytes(team_codeword), list(team_lengths)) != (codeword, lengths):
                sys.exit("own encoder and model/t1_model.py disagree")

    def encode(entries):
        if team_encode is not None:
            codeword, lengths = team_encode(entries)
            return bytes(codeword), list(lengths)
        return reference_encode(entries)[:2]

    args.out.mkdir(parents=True, exist_ok=True)
    write_vectors(args.out, blocks, encode, args.corrupt)
    source = "model/t1_model.py" if team_encode is not None else "own encoder"
    print(f"{len(blocks)} blocks, {sum(len(b[0]) for b in blocks)} entries, expected from {source}; "
          f"0xFF bytes {totals['ff']}, carries {totals['carry']}, "
          f"carries after 0xFF {totals['carry_into_ff_next']}, "
          f"carries into a 0xFF cut within the pair {totals['split']}")


if __name__ == "__main__":
    main()
