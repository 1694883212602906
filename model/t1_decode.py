import argparse
import random
import sys

from t1_model import (BLOCK_END, BLOCK_SIZE, CONTEXTS, CX_MARKER, CX_RUN, CX_UNIFORM,
                      PASS_END, PASS_LENGTH_MARGIN, QE_TABLE, SC_TABLE, STRIDE, STRIPES,
                      ZC_TABLE, MQEncoder, initial_context_states, mq_encode)


class MQDecoder:
    """Annex C decoder. Bytes past the end of the data read as 0xFF."""

    def __init__(self, data):
        self.data = bytes(data)
        self.states = initial_context_states()
        self.mps = [0] * CONTEXTS
        self.bp = 0
        self.highest_read = 0
        self.c = self._byte(0) << 16
        self.ct = 0
        self._byte_in()
        self.c <<= 7
        self.ct -= 7
        self.a = 0x8000

    def _byte(self, index):
        if index > self.highest_read:
            self.highest_read = index
        return self.data[index] if index < len(self.data) else 0xFF

    def _byte_in(self):
        if self._byte(self.bp) == 0xFF:
            if self._byte(self.bp + 1) > 0x8F:
                self.c += 0xFF00
                self.ct = 8
            else:
                self.bp += 1
                self.c += self._byte(self.bp) << 9
                self.ct = 7
        else:
            self.bp += 1
            self.c += self._byte(self.bp) << 8
            self.ct = 8

    def decode(self, cx):
        state = self.states[cx]
        qe, next_mps, next_lps, switch = QE_TABLE[state]
        mps = self.mps[cx]
        self.a -= qe
        if (self.c >> 16) < qe:
            if self.a < qe:
                d = mps
                self.states[cx] = next_mps
            else:
                d = 1 - mps
                if switch:
                    self.mps[cx] = d
                self.states[cx] = next_lps
            self.a = qe
        else:
            self.c -= qe << 16
            if self.a & 0x8000:
                return mps
            if self.a < qe:
                d = 1 - mps
                if switch:
                    self.mps[cx] = d
                self.states[cx] = next_lps
            else:
                d = mps
                self.states[cx] = next_mps
        while True:
            if self.ct == 0:
                self._byte_in()
            self.a <<= 1
            self.c = (self.c << 1) & 0xFFFFFFFF
            self.ct -= 1
            if self.a & 0x8000:
                return d

    def snapshot(self):
        return (self.a, self.c, self.ct, self.bp, list(self.states), list(self.mps))

    def restore(self, snapshot, data):
        self.a, self.c, self.ct, self.bp, states, mps = snapshot
        self.states = list(states)
        self.mps = list(mps)
        self.data = bytes(data)


# TIER-1 DECODER

class _Tier1Decoder:

    def __init__(self, mq, band, log):
        self.mq = mq
        self.zc = ZC_TABLE[band]
        self.log = log
        size = STRIDE * STRIDE
        self.sig = [0] * size
        self.negative = [0] * size
        self.magnitude = [0] * size
        self.coded = [0] * size
        self.refined = [0] * size

    def symbol(self, cx):
        d = self.mq.decode(cx)
        if self.log is not None:
            self.log.append((cx << 1) | d)
        return d

    def context_sums(self, i):
        sig = self.sig
        h = sig[i - 1] + sig[i + 1]
        v = sig[i - STRIDE] + sig[i + STRIDE]
        d = (sig[i - STRIDE - 1] + sig[i - STRIDE + 1]
             + sig[i + STRIDE - 1] + sig[i + STRIDE + 1])
        return h, v, d

    def decode_sign(self, i):
        def contribution(k):
            return self.sig[k] * (1 - 2 * self.negative[k])
        horizontal = max(-1, min(1, contribution(i - 1) + contribution(i + 1)))
        vertical = max(-1, min(1, contribution(i - STRIDE) + contribution(i + STRIDE)))
        cx, xor_bit = SC_TABLE[(horizontal + 1) * 3 + vertical + 1]
        self.negative[i] = self.symbol(cx) ^ xor_bit
        self.sig[i] = 1

    def zero_coding(self, i, plane):
        h, v, d = self.context_sums(i)
        if self.symbol(self.zc[h * 15 + v * 5 + d]):
            self.magnitude[i] |= 1 << plane
            self.decode_sign(i)

    def samples(self):
        for stripe in range(STRIPES):
            for column in range(BLOCK_SIZE):
                yield stripe, column, [(4 * stripe + j + 1) * STRIDE + column + 1
                                       for j in range(4)]

    def significance(self, plane):
        for _, _, rows in self.samples():
            for i in rows:
                if not self.sig[i] and sum(self.context_sums(i)):
                    self.zero_coding(i, plane)
                    self.coded[i] = 1

    def refinement(self, plane):
        for _, _, rows in self.samples():
            for i in rows:
                if not self.sig[i] or self.coded[i]:
                    continue
                if self.refined[i]:
                    cx = 16
                else:
                    cx = 15 if sum(self.context_sums(i)) else 14
                self.magnitude[i] |= self.symbol(cx) << plane
                self.refined[i] = 1

    def cleanup(self, plane):
        for _, _, rows in self.samples():
            start = 0
            if all(not self.coded[i] and not self.sig[i] and not sum(self.context_sums(i))
                   for i in rows):
                if not self.symbol(CX_RUN):
                    continue
                first = (self.symbol(CX_UNIFORM) << 1) | self.symbol(CX_UNIFORM)
                self.magnitude[rows[first]] |= 1 << plane
                self.decode_sign(rows[first])
                start = first + 1
            for i in rows[start:]:
                if not self.coded[i] and not self.sig[i]:
                    self.zero_coding(i, plane)
        self.coded = [0] * len(self.coded)

    def coefficients(self):
        return [[(-1 if self.negative[(r + 1) * STRIDE + c + 1] else 1)
                 * self.magnitude[(r + 1) * STRIDE + c + 1]
                 for c in range(BLOCK_SIZE)] for r in range(BLOCK_SIZE)]


def decode_block(codeword, planes, band, passes=None, log=None):
    """Signed 32x32 coefficients from a codeword, decoding at most `passes` passes."""
    decoder = _Tier1Decoder(MQDecoder(codeword), band, log)
    total = max(0, 3 * planes - 2)
    passes = total if passes is None else min(passes, total)
    count = 0
    for plane in range(planes - 1, -1, -1):
        steps = [decoder.cleanup] if plane == planes - 1 else [
            decoder.significance, decoder.refinement, decoder.cleanup]
        for step in steps:
            if count == passes:
                return decoder.coefficients()
            step(plane)
            count += 1
    return decoder.coefficients()


def signed_coefficients(words):
    return [[(-1 if int(w) & 0x8000 else 1) * (int(w) & 0x7FFF) for w in row] for row in words]


# TRUNCATED CODEWORDS

def split_passes(entries):
    """Symbols as (cx, d) and the symbol count at the end of every pass."""
    symbols = []
    pass_ends = []
    for entry in entries:
        if entry >> 1 == CX_MARKER:
            pass_ends.append(len(symbols))
        elif entry >> 1 < CX_MARKER - 1:
            symbols.append((entry >> 1, entry & 1))
    return symbols, pass_ends


def truncation_failures(codeword, entries, pass_lengths):
    """Passes whose symbols do not all decode from codeword[:min(L_p, L)] padded with 0xFF.

    The full codeword is decoded once. A truncated decode is resumed from the
    state before the first symbol that reads a byte at or past the cut, since
    every earlier decision is the same as with the full codeword.
    """
    symbols, pass_ends = split_passes(entries)
    decoder = MQDecoder(codeword)
    start_read = decoder.highest_read
    resume_points = []
    for index, (cx, d) in enumerate(symbols):
        before = decoder.snapshot()
        reach = decoder.highest_read
        if decoder.decode(cx) != d:
            raise AssertionError("full codeword does not decode, symbol %d" % index)
        if decoder.highest_read > reach:
            resume_points.append((decoder.highest_read, index, before))

    failures = []
    for number, end in enumerate(pass_ends):
        cut = min(pass_lengths[number], len(codeword))
        data = codeword[:cut]
        if cut <= start_read:
            trial = MQDecoder(data)
            index = 0
        else:
            point = next((p for p in resume_points if p[0] >= cut), None)
            if point is None or point[1] >= end:
                continue
            trial = MQDecoder(b"")
            trial.restore(point[2], data)
            index = point[1]
        for cx, d in symbols[index:end]:
            if trial.decode(cx) != d:
                failures.append(number)
                break
    return failures


def encode_with_pass_states(entries):
    """Codeword, pass lengths and the encoder registers at each pass end."""
    states = []

    class TracingEncoder(MQEncoder):
        def bytes_out(self):
            states.append((len(self.output), self.pending, self.c, self.a, self.ct))
            return len(self.output)

    codeword, pass_lengths = mq_encode(entries, TracingEncoder())
    return codeword, pass_lengths, states


def minimal_pass_lengths(codeword, states, search=12):
    """Smallest safe length of each pass but the last, from the exact code intervals.

    A cut at m bytes gives the decoder the value of bytes[:m] followed by
    ones. It decodes every symbol up to a pass end exactly when that value
    lies in the pass-end interval [low, low + A). Returns, per pass, the
    smallest m such that every cut from m to L is safe.
    """
    length = len(codeword)
    ends = []
    position = 8
    for byte in codeword:
        ends.append(position)
        position += 7 if byte == 0xFF else 8
    scale = 8 * length + 64
    prefix = [0]
    for index, byte in enumerate(codeword):
        prefix.append(prefix[-1] + (byte << (scale - ends[index])))

    def value(m):
        if m == 0:
            return 1 << scale
        return prefix[m] + (1 << (scale - ends[m - 1]))

    result = []
    for out, pending, c, a, ct in states:
        if pending is None:
            pending_end, pending = 0, 0
        else:
            pending_end = ends[out] if out < length else ends[out - 1] + (
                7 if codeword[out - 1] == 0xFF else 8)
        low = prefix[min(out, length)] + (pending << (scale - pending_end))
        unit = scale - (pending_end + 27 - ct)
        low += c << unit
        high = low + (a << unit)
        if not (low < value(length) <= high):
            raise AssertionError("full codeword lies outside a pass-end interval")
        needed = length
        for m in range(min(length, out + search), max(-1, out - 5), -1):
            if low < value(m) <= high:
                needed = m
            else:
                break
        result.append(needed)
    return result


def random_stream(rng, symbols_per_pass=200):
    entries = []
    for _ in range(rng.randint(2, 40)):
        for _ in range(rng.randint(1, symbols_per_pass)):
            skew = rng.random()
            entries.append((rng.randrange(CONTEXTS) << 1) | (rng.random() < skew * skew * 0.5))
        entries.append(PASS_END)
    entries[-1] = BLOCK_END
    return entries


def top_stream(rng):
    """Random symbols, one pass end, then symbols that always take the upper
    sub-interval, so the final code value lies next to the top of the
    pass-end interval, where a short cut hurts most."""
    encoder = MQEncoder()
    entries = []
    for _ in range(rng.randint(5, 300)):
        cx, d = rng.randrange(CONTEXTS), int(rng.random() < 0.3)
        encoder.encode(cx, d)
        entries.append((cx << 1) | d)
    entries.append(PASS_END)
    cx = rng.choice([0, 5, 9, 17, 18])
    for _ in range(rng.randint(80, 160)):
        qe = QE_TABLE[encoder.states[cx]][0]
        d = encoder.mps[cx] ^ (encoder.a - qe < qe)
        encoder.encode(cx, d)
        entries.append((cx << 1) | d)
    entries.append(BLOCK_END)
    return entries


def margin_histogram(streams):
    """Count of pass ends by (CT at the pass end, bytes needed past those moved out)."""
    histogram = {}
    for entries in streams:
        codeword, _, states = encode_with_pass_states(entries)
        for (out, _, _, _, ct), needed in zip(states, minimal_pass_lengths(codeword, states)):
            key = (ct, needed - out)
            histogram[key] = histogram.get(key, 0) + 1
    return histogram


def print_histogram(title, histogram):
    print(title)
    for ct in sorted({ct for ct, _ in histogram}):
        row = sorted((margin, count) for (c, margin), count in histogram.items() if c == ct)
        print("  CT=%-2d %s" % (ct, "  ".join("+%d:%d" % item for item in row)))
    worst = max(margin for _, margin in histogram)
    print("  largest margin needed: %d, passes needing more than %d: %d" % (
        worst, PASS_LENGTH_MARGIN,
        sum(count for (_, margin), count in histogram.items() if margin > PASS_LENGTH_MARGIN)))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--streams", type=int, default=2000)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    rng = random.Random(args.seed)
    print_histogram("random streams", margin_histogram(
        random_stream(rng) for _ in range(args.streams)))
    print_histogram("streams that keep to the top after a pass end", margin_histogram(
        top_stream(rng) for _ in range(args.streams)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
