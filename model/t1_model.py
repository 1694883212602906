from collections import namedtuple

BLOCK_SIZE = 32
STRIPES = 8
BEATS_PER_BLOCK = 256
SIGN_BIT = 0x8000
MAGNITUDE_MASK = 0x7FFF

# Entry contexts
CX_RUN = 17
CX_UNIFORM = 18
CX_EMPTY_BLOCK = 30
CX_MARKER = 31
CONTEXTS = 19

PASS_END = CX_MARKER << 1
BLOCK_END = (CX_MARKER << 1) | 1
EMPTY_BLOCK = CX_EMPTY_BLOCK << 1

# Trailer flags, bits 27:24 of the trailer word
FLAG_PADDED = 1
FLAG_CUT = 2
FLAG_NO_LAST = 4
FLAG_STRAY = 8

Beat = namedtuple("Beat", "first last band data")
FramedBlock = namedtuple("FramedBlock", "band data flags")
ExpectedBlock = namedtuple(
    "ExpectedBlock", "tag engine band planes flags codeword pass_lengths trailer")

# Probability estimation table: Qe, next MPS, next LPS, switch
QE_TABLE = (
    (0x5601, 1, 1, 1), (0x3401, 2, 6, 0), (0x1801, 3, 9, 0),
    (0x0AC1, 4, 12, 0), (0x0521, 5, 29, 0), (0x0221, 38, 33, 0),
    (0x5601, 7, 6, 1), (0x5401, 8, 14, 0), (0x4801, 9, 14, 0),
    (0x3801, 10, 14, 0), (0x3001, 11, 17, 0), (0x2401, 12, 18, 0),
    (0x1C01, 13, 20, 0), (0x1601, 29, 21, 0), (0x5601, 15, 14, 1),
    (0x5401, 16, 14, 0), (0x5101, 17, 15, 0), (0x4801, 18, 16, 0),
    (0x3801, 19, 17, 0), (0x3401, 20, 18, 0), (0x3001, 21, 19, 0),
    (0x2801, 22, 19, 0), (0x2401, 23, 20, 0), (0x2201, 24, 21, 0),
    (0x1C01, 25, 22, 0), (0x1801, 26, 23, 0), (0x1601, 27, 24, 0),
    (0x1401, 28, 25, 0), (0x1201, 29, 26, 0), (0x1101, 30, 27, 0),
    (0x0AC1, 31, 28, 0), (0x09C1, 32, 29, 0), (0x08A1, 33, 30, 0),
    (0x0521, 34, 31, 0), (0x0441, 35, 32, 0), (0x02A1, 36, 33, 0),
    (0x0221, 37, 34, 0), (0x0141, 38, 35, 0), (0x0111, 39, 36, 0),
    (0x0085, 40, 37, 0), (0x0049, 41, 38, 0), (0x0025, 42, 39, 0),
    (0x0015, 43, 40, 0), (0x0009, 44, 41, 0), (0x0005, 45, 42, 0),
    (0x0001, 45, 43, 0), (0x5601, 46, 46, 0),
)

INITIAL_STATES = {0: 4, CX_RUN: 3, CX_UNIFORM: 46}


def initial_context_states():
    states = [0] * CONTEXTS
    for cx, state in INITIAL_STATES.items():
        states[cx] = state
    return states


# CONTEXT TABLES

def _zero_coding_label(h, v, d, band):
    if band == 3:
        hv = h + v
        if d >= 3:
            return 8
        if d == 2:
            return 7 if hv else 6
        if d == 1:
            return 5 if hv >= 2 else 3 + hv
        return min(hv, 2)
    if band == 1:
        h, v = v, h
    if h == 2:
        return 8
    if h == 1:
        if v:
            return 7
        return 6 if d else 5
    if v:
        return 3 if v == 1 else 4
    return min(d, 2)


# Index h * 15 + v * 5 + d, one table a band (0 LL, 1 HL, 2 LH, 3 HH)
ZC_TABLE = tuple(
    tuple(_zero_coding_label(index // 15, index // 5 % 3, index % 5, band)
          for index in range(45))
    for band in range(4))

# Index (H + 1) * 3 + (V + 1), value (context, xor bit)
SC_TABLE = (
    (13, 1), (12, 1), (11, 1),
    (10, 1), (9, 0), (10, 0),
    (11, 0), (12, 0), (13, 0),
)


# BIT-PLANE CODER

STRIDE = BLOCK_SIZE + 2


def block_planes(coefficients):
    peak = 0
    for row in coefficients:
        for word in row:
            peak |= int(word) & MAGNITUDE_MASK
    return peak.bit_length()


def sp_pass_flags(sig, outer, above, below, bits):
    """Column-parallel SP membership of rows 0..3.

    The row above each row is taken after its own update in this pass, so a
    sample can join SP through a neighbour that became significant in the
    same column, or through one that was significant already.
    """
    flags = [False] * 4
    upper = above
    for j in range(4):
        lower = sig[j + 1] if j < 3 else below
        flags[j] = not sig[j] and bool(outer[j] or upper or lower)
        upper = sig[j] or (flags[j] and bits[j])
    return flags


class _BlockState:
    """Padded state arrays of one block, one entry per sample."""

    def __init__(self, coefficients):
        size = STRIDE * STRIDE
        self.magnitude = [0] * size
        self.negative = [0] * size
        self.sig = [0] * size
        self.coded = [0] * size
        self.refined = [0] * size
        for r in range(BLOCK_SIZE):
            for c in range(BLOCK_SIZE):
                word = int(coefficients[r][c])
                i = (r + 1) * STRIDE + c + 1
                self.magnitude[i] = word & MAGNITUDE_MASK
                self.negative[i] = 1 if word & SIGN_BIT else 0

    def neighbours(self, i):
        sig = self.sig
        h = sig[i - 1] + sig[i + 1]
        v = sig[i - STRIDE] + sig[i + STRIDE]
        d = (sig[i - STRIDE - 1] + sig[i - STRIDE + 1]
             + sig[i + STRIDE - 1] + sig[i + STRIDE + 1])
        return h, v, d

    def outer(self, i):
        sig = self.sig
        return (sig[i - STRIDE - 1] or sig[i - 1] or sig[i + STRIDE - 1]
                or sig[i - STRIDE + 1] or sig[i + 1] or sig[i + STRIDE + 1])

    def sign_entry(self, i):
        sig = self.sig
        negative = self.negative
        left = sig[i - 1] * (1 - 2 * negative[i - 1])
        right = sig[i + 1] * (1 - 2 * negative[i + 1])
        up = sig[i - STRIDE] * (1 - 2 * negative[i - STRIDE])
        down = sig[i + STRIDE] * (1 - 2 * negative[i + STRIDE])
        horizontal = max(-1, min(1, left + right))
        vertical = max(-1, min(1, up + down))
        cx, xor_bit = SC_TABLE[(horizontal + 1) * 3 + vertical + 1]
        return (cx << 1) | (negative[i] ^ xor_bit)


def _column_index(stripe, column):
    return (4 * stripe + 1) * STRIDE + column + 1


def _significance_pass(state, plane, band, sp_flags):
    zc = ZC_TABLE[band]
    sig = state.sig
    coded = state.coded
    magnitude = state.magnitude
    columns = []
    for stripe in range(STRIPES):
        for column in range(BLOCK_SIZE):
            top = _column_index(stripe, column)
            rows = [top + j * STRIDE for j in range(4)]
            flags = sp_flags(
                [sig[i] for i in rows],
                [state.outer(i) for i in rows],
                sig[top - STRIDE], sig[rows[3] + STRIDE],
                [(magnitude[i] >> plane) & 1 for i in rows])
            entries = []
            for j, i in enumerate(rows):
                if not flags[j]:
                    continue
                h, v, d = state.neighbours(i)
                bit = (magnitude[i] >> plane) & 1
                entries.append((zc[h * 15 + v * 5 + d] << 1) | bit)
                if bit:
                    entries.append(state.sign_entry(i))
                    sig[i] = 1
                coded[i] = 1
            columns.append(entries)
    return columns


def _refinement_pass(state, plane):
    sig = state.sig
    coded = state.coded
    refined = state.refined
    magnitude = state.magnitude
    columns = []
    for stripe in range(STRIPES):
        for column in range(BLOCK_SIZE):
            top = _column_index(stripe, column)
            entries = []
            for j in range(4):
                i = top + j * STRIDE
                if not sig[i] or coded[i]:
                    continue
                if refined[i]:
                    cx = 16
                else:
                    h, v, d = state.neighbours(i)
                    cx = 15 if h + v + d else 14
                entries.append((cx << 1) | ((magnitude[i] >> plane) & 1))
                refined[i] = 1
                coded[i] = 1
            columns.append(entries)
    return columns


def _cleanup_pass(state, plane, band):
    zc = ZC_TABLE[band]
    sig = state.sig
    coded = state.coded
    magnitude = state.magnitude
    columns = []
    for stripe in range(STRIPES):
        for column in range(BLOCK_SIZE):
            top = _column_index(stripe, column)
            rows = [top + j * STRIDE for j in range(4)]
            entries = []
            start = 0
            run = (not any(coded[i] or sig[i] for i in rows)
                   and not sig[top - STRIDE] and not sig[rows[3] + STRIDE]
                   and not any(state.outer(i) for i in rows))
            if run:
                bits = [(magnitude[i] >> plane) & 1 for i in rows]
                if not any(bits):
                    entries.append(CX_RUN << 1)
                    start = 4
                else:
                    first = bits.index(1)
                    entries.append((CX_RUN << 1) | 1)
                    entries.append((CX_UNIFORM << 1) | (first >> 1))
                    entries.append((CX_UNIFORM << 1) | (first & 1))
                    entries.append(state.sign_entry(rows[first]))
                    sig[rows[first]] = 1
                    start = first + 1
            for i in rows[start:]:
                if coded[i]:
                    continue
                h, v, d = state.neighbours(i)
                bit = (magnitude[i] >> plane) & 1
                entries.append((zc[h * 15 + v * 5 + d] << 1) | bit)
                if bit:
                    entries.append(state.sign_entry(i))
                    sig[i] = 1
            columns.append(entries)
    for i in range(len(coded)):
        coded[i] = 0
    return columns


def code_block_passes(coefficients, band, sp_flags=sp_pass_flags):
    """Returns (P, passes), a pass being (kind, plane, 256 column entry lists)."""
    planes = block_planes(coefficients)
    state = _BlockState(coefficients)
    passes = []
    for plane in range(planes - 1, -1, -1):
        if plane < planes - 1:
            passes.append(("SP", plane, _significance_pass(state, plane, band, sp_flags)))
            passes.append(("MR", plane, _refinement_pass(state, plane)))
        passes.append(("CP", plane, _cleanup_pass(state, plane, band)))
    return planes, passes


def code_block(coefficients, band, sp_flags=sp_pass_flags):
    """Returns (P, entries) in the coder-to-FIFO encoding, markers included."""
    planes, passes = code_block_passes(coefficients, band, sp_flags)
    if not planes:
        return 0, [EMPTY_BLOCK]
    entries = []
    for _, _, columns in passes:
        for column_entries in columns:
            entries.extend(column_entries)
        entries.append(PASS_END)
    entries[-1] = BLOCK_END
    return planes, entries


# MQ CODER

class MQEncoder:
    """MQ encoder with the pending byte B kept apart from the bytes already out.

    The counters record the byte-out cases that the byte-out stage must get
    right: stuffed bytes, a carry that turns B into 0xFF, and a carry that
    lands in the stuffed bit after a 0xFF.
    """

    def __init__(self):
        self.states = initial_context_states()
        self.mps = [0] * CONTEXTS
        self.a = 0x8000
        self.c = 0
        self.ct = 12
        self.pending = None
        self.output = bytearray()
        self.stuffed_bytes = 0
        self.carry_to_ff = 0
        self.carry_after_ff = 0

    def encode(self, cx, d):
        state = self.states[cx]
        qe, next_mps, next_lps, switch = QE_TABLE[state]
        self.a -= qe
        if d == self.mps[cx]:
            if self.a & 0x8000:
                self.c += qe
                return
            if self.a < qe:
                self.a = qe
            else:
                self.c += qe
            self.states[cx] = next_mps
        else:
            if self.a < qe:
                self.c += qe
            else:
                self.a = qe
            if switch:
                self.mps[cx] = 1 - self.mps[cx]
            self.states[cx] = next_lps
        self._renormalize()

    def _renormalize(self):
        while True:
            self.a <<= 1
            self.c <<= 1
            self.ct -= 1
            if self.ct == 0:
                self.byte_out()
            if self.a & 0x8000:
                break

    def _move_out(self):
        if self.pending is not None:
            self.output.append(self.pending)

    def byte_out(self):
        if self.pending == 0xFF:
            self._move_out()
            if self.c >= 0x8000000:
                self.carry_after_ff += 1
            self.stuffed_bytes += 1
            self.pending = self.c >> 20
            self.c &= 0xFFFFF
            self.ct = 7
            return
        if self.c >= 0x8000000:
            # The first byte-out comes after 12 shifts, so no carry can reach
            # the virtual byte ahead of the codeword.
            assert self.pending is not None
            self.pending += 1
            self.c &= 0x7FFFFFF
            if self.pending == 0xFF:
                self.carry_to_ff += 1
                self._move_out()
                self.stuffed_bytes += 1
                self.pending = self.c >> 20
                self.c &= 0xFFFFF
                self.ct = 7
                return
        self._move_out()
        self.pending = self.c >> 19
        self.c &= 0x7FFFF
        self.ct = 8

    def bytes_out(self):
        return len(self.output)

    def flush(self):
        limit = self.c + self.a
        self.c |= 0xFFFF
        if self.c >= limit:
            self.c -= 0x8000
        self.c <<= self.ct
        self.byte_out()
        self.c <<= self.ct
        self.byte_out()
        if self.pending != 0xFF:
            self.output.append(self.pending)
        self.pending = None
        return bytes(self.output)


# A pass record gives the bytes moved out of B plus this margin. Four is not
# enough: with CT = 1 at the pass end the fourth byte still leaves two bits
# of the interval to the decoder's 0xFF padding. Five keeps every bit of C.
PASS_LENGTH_MARGIN = 5


def mq_encode(entries, encoder=None):
    """Codes one block's entries; returns (codeword, pass_lengths)."""
    if entries == [EMPTY_BLOCK]:
        return b"", []
    encoder = encoder or MQEncoder()
    pass_lengths = []
    for entry in entries:
        cx = entry >> 1
        if cx == CX_MARKER:
            if entry & 1:
                codeword = encoder.flush()
                pass_lengths.append(len(codeword))
                return codeword, pass_lengths
            pass_lengths.append(encoder.bytes_out() + PASS_LENGTH_MARGIN)
        else:
            encoder.encode(cx, entry & 1)
    raise ValueError("entries end without a block end marker")


# FRAMING AND OUTPUT

def block_coefficients(data):
    """32x32 sign-magnitude words of a block from its 256 beats of 64 bits."""
    rows = [[0] * BLOCK_SIZE for _ in range(BLOCK_SIZE)]
    for beat, word in enumerate(data):
        stripe, column = divmod(beat, BLOCK_SIZE)
        for r in range(4):
            rows[4 * stripe + r][column] = (word >> (16 * r)) & 0xFFFF
    return rows


def block_beats(coefficients):
    data = []
    for stripe in range(STRIPES):
        for column in range(BLOCK_SIZE):
            word = 0
            for r in range(4):
                word |= (int(coefficients[4 * stripe + r][column]) & 0xFFFF) << (16 * r)
            data.append(word)
    return data


def frame_stream(beats):
    """Applies the distributor's framing rules; an open block at the end is not returned."""
    blocks = []
    current = None
    stray = False

    def close(flags):
        padded = len(current["data"]) < BEATS_PER_BLOCK
        data = current["data"] + [0] * (BEATS_PER_BLOCK - len(current["data"]))
        flags |= current["flags"] | (FLAG_PADDED if padded else 0)
        blocks.append(FramedBlock(current["band"], data, flags))

    for beat in beats:
        if beat.first:
            if current is not None:
                close(FLAG_CUT)
            current = {"band": beat.band, "data": [], "flags": FLAG_STRAY if stray else 0}
            stray = False
        elif current is None:
            stray = True
            continue
        current["data"].append(beat.data)
        if beat.last:
            close(0)
            current = None
        elif len(current["data"]) == BEATS_PER_BLOCK:
            close(FLAG_NO_LAST)
            current = None
    return blocks


def trailer_word(length, planes, band, engine, flags):
    return (length & 0xFFFF) | (planes << 16) | (band << 20) | (engine << 22) | (flags << 24)


def code_framed_block(block):
    coefficients = block_coefficients(block.data)
    planes, entries = code_block(coefficients, block.band)
    codeword, pass_lengths = mq_encode(entries)
    return planes, codeword, pass_lengths


def run_tile(beats, mask=0b111, engines=3):
    """Expected blocks in tag order for a beat stream fed after a core reset."""
    expected = []
    engine = engines - 1
    for number, block in enumerate(frame_stream(beats)):
        enabled = [e for e in range(engines) if mask >> e & 1]
        if not enabled:
            break
        engine = next((e for e in enabled if e > engine), enabled[0])
        planes, codeword, pass_lengths = code_framed_block(block)
        expected.append(ExpectedBlock(
            number % 256, engine, block.band, planes, block.flags, codeword, pass_lengths,
            trailer_word(len(codeword), planes, block.band, engine, block.flags)))
    return expected
