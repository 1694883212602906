SIZE = 32
BAND_HL = 1
BAND_HH = 3


def _zero_label(band, h, v, d):
    if band == BAND_HH:
        hv = h + v
        if d >= 3:
            return 8
        if d == 2:
            return 7 if hv >= 1 else 6
        if d == 1:
            return 5 if hv >= 2 else (4 if hv == 1 else 3)
        return 2 if hv >= 2 else (1 if hv == 1 else 0)
    if band == BAND_HL:
        h, v = v, h
    if h == 2:
        return 8
    if h == 1:
        if v >= 1:
            return 7
        return 6 if d >= 1 else 5
    if v == 2:
        return 4
    if v == 1:
        return 3
    return 2 if d >= 2 else (1 if d == 1 else 0)


_SIGN_TABLE = {
    (1, 1): (13, 0), (1, 0): (12, 0), (1, -1): (11, 0),
    (0, 1): (10, 0), (0, 0): (9, 0), (0, -1): (10, 1),
    (-1, 1): (11, 1), (-1, 0): (12, 1), (-1, -1): (13, 1),
}


class _Block:
    def __init__(self, coefficients, band):
        self.band = band
        self.magnitude = [[coefficients[y][x] & 0x7FFF for x in range(SIZE)] for y in range(SIZE)]
        self.negative = [[(coefficients[y][x] >> 15) & 1 for x in range(SIZE)] for y in range(SIZE)]
        self.sig = [[0] * SIZE for _ in range(SIZE)]
        self.refined = [[0] * SIZE for _ in range(SIZE)]
        self.visited = [[0] * SIZE for _ in range(SIZE)]
        self.entries = []

    def emit(self, cx, d):
        self.entries.append((cx << 1) | d)

    def s(self, y, x):
        if 0 <= y < SIZE and 0 <= x < SIZE:
            return self.sig[y][x]
        return 0

    def chi(self, y, x):
        if not self.s(y, x):
            return 0
        return -1 if self.negative[y][x] else 1

    def counts(self, y, x):
        h = self.s(y, x - 1) + self.s(y, x + 1)
        v = self.s(y - 1, x) + self.s(y + 1, x)
        d = self.s(y - 1, x - 1) + self.s(y - 1, x + 1) + self.s(y + 1, x - 1) + self.s(y + 1, x + 1)
        return h, v, d

    def code_sign(self, y, x):
        h = max(-1, min(1, self.chi(y, x - 1) + self.chi(y, x + 1)))
        v = max(-1, min(1, self.chi(y - 1, x) + self.chi(y + 1, x)))
        label, flip = _SIGN_TABLE[(h, v)]
        self.emit(label, self.negative[y][x] ^ flip)

    def code_zero(self, y, x, plane):
        bit = (self.magnitude[y][x] >> plane) & 1
        self.emit(_zero_label(self.band, *self.counts(y, x)), bit)
        if bit:
            self.sig[y][x] = 1
            self.code_sign(y, x)

    def significance_pass(self, plane):
        for stripe in range(0, SIZE, 4):
            for x in range(SIZE):
                for y in range(stripe, stripe + 4):
                    if self.sig[y][x] or sum(self.counts(y, x)) == 0:
                        continue
                    self.code_zero(y, x, plane)
                    self.visited[y][x] = 1

    def refinement_pass(self, plane):
        for stripe in range(0, SIZE, 4):
            for x in range(SIZE):
                for y in range(stripe, stripe + 4):
                    if not self.sig[y][x] or self.visited[y][x]:
                        continue
                    if self.refined[y][x]:
                        label = 16
                    else:
                        label = 15 if sum(self.counts(y, x)) else 14
                    self.emit(label, (self.magnitude[y][x] >> plane) & 1)
                    self.refined[y][x] = 1

    def cleanup_pass(self, plane):
        for stripe in range(0, SIZE, 4):
            for x in range(SIZE):
                rows = range(stripe, stripe + 4)
                start = stripe
                if all(not self.sig[y][x] and not self.visited[y][x] and sum(self.counts(y, x)) == 0
                       for y in rows):
                    bits = [(self.magnitude[y][x] >> plane) & 1 for y in rows]
                    if not any(bits):
                        self.emit(17, 0)
                        continue
                    first = bits.index(1)
                    self.emit(17, 1)
                    self.emit(18, first >> 1)
                    self.emit(18, first & 1)
                    y = stripe + first
                    self.sig[y][x] = 1
                    self.code_sign(y, x)
                    start = y + 1
                for y in range(start, stripe + 4):
                    if self.sig[y][x] or self.visited[y][x]:
                        continue
                    self.code_zero(y, x, plane)
        for row in self.visited:
            row[:] = [0] * SIZE


def code_block(coefficients, band):
    """Return (P, entries) for a 32x32 block of sign-magnitude words."""
    block = _Block(coefficients, band)
    largest = max(max(row) for row in block.magnitude)
    planes = largest.bit_length()
    if planes == 0:
        return 0, [30 << 1]
    for plane in range(planes - 1, -1, -1):
        passes = ["cp"] if plane == planes - 1 else ["sp", "mr", "cp"]
        for index, name in enumerate(passes):
            if name == "sp":
                block.significance_pass(plane)
            elif name == "mr":
                block.refinement_pass(plane)
            else:
                block.cleanup_pass(plane)
            last = plane == 0 and index == len(passes) - 1
            block.emit(31, 1 if last else 0)
    return planes, block.entries
