import os
import re
import shutil
import subprocess
import sys
import tempfile

import numpy as np

from t1_model import code_block, mq_encode

# Signed 20-bit samples hold the synthesis of any 15-plane subband
PRECISION = 20

# Mb of every subband is 15, so a block of any P fits
GUARD_BITS = 1
EXPONENT = 15
CODED_PLANES = GUARD_BITS + EXPONENT - 1

DECODER = "opj_decompress"


class BitWriter:
    """Packet header bits, with a zero bit stuffed after every 0xFF byte."""

    def __init__(self):
        self.data = bytearray()
        self.byte = 0
        self.count = 0
        self.capacity = 8

    def put(self, value, width=1):
        for shift in range(width - 1, -1, -1):
            self.byte = (self.byte << 1) | ((value >> shift) & 1)
            self.count += 1
            if self.count == self.capacity:
                self._emit()

    def _emit(self):
        self.data.append(self.byte)
        self.capacity = 7 if self.byte == 0xFF else 8
        self.byte = 0
        self.count = 0

    def finish(self):
        if self.count:
            self.byte <<= self.capacity - self.count
            self._emit()
        if self.data and self.data[-1] == 0xFF:
            self._emit()
        return bytes(self.data)


def put_pass_count(bits, passes):
    if passes == 1:
        bits.put(0)
    elif passes == 2:
        bits.put(0b10, 2)
    elif passes <= 5:
        bits.put(0b11, 2)
        bits.put(passes - 3, 2)
    elif passes <= 36:
        bits.put(0b1111, 4)
        bits.put(passes - 6, 5)
    else:
        bits.put(0b111111111, 9)
        bits.put(passes - 37, 7)


def packet(blocks):
    """One packet: a header and the codewords of the resolution's code-blocks.

    blocks holds (planes, codeword) or (planes, codeword, passes) for each
    subband of the resolution, or None for an empty subband.
    """
    bits = BitWriter()
    if all(block is None for block in blocks):
        bits.put(0)
        return bits.finish()
    bits.put(1)
    body = b""
    for block in blocks:
        if block is None:
            bits.put(0)
            continue
        planes, codeword = block[:2]
        passes = block[2] if len(block) > 2 else 3 * planes - 2
        bits.put(1)
        bits.put(0, CODED_PLANES - planes)
        bits.put(1)
        put_pass_count(bits, passes)
        base = 3 + passes.bit_length() - 1
        increment = max(0, len(codeword).bit_length() - base)
        bits.put((1 << (increment + 1)) - 2, increment + 1)
        bits.put(len(codeword), base + increment)
        body += codeword
    return bits.finish() + body


def marker_segment(code, payload):
    return code.to_bytes(2, "big") + (len(payload) + 2).to_bytes(2, "big") + payload


def codestream(subbands, levels):
    """subbands: (planes, codeword) or None for LL, then HL, LH, HH when levels is 1."""
    size = 32 << levels
    siz = (b"\x00\x00" + size.to_bytes(4, "big") * 2 + bytes(8)
           + size.to_bytes(4, "big") * 2 + bytes(8)
           + b"\x00\x01" + bytes([0x80 | (PRECISION - 1), 1, 1]))
    cod = bytes([0, 0, 0, 1, 0, levels, 3, 3, 0, 1])
    qcd = bytes([GUARD_BITS << 5]) + bytes([EXPONENT << 3] * (1 + 3 * levels))
    packets = packet(subbands[:1])
    if levels:
        packets += packet(subbands[1:])
    sot_length = 12
    sot = (b"\x00\x00" + (sot_length + 2 + len(packets)).to_bytes(4, "big") + b"\x00\x01")
    return (b"\xff\x4f" + marker_segment(0xFF51, siz) + marker_segment(0xFF52, cod)
            + marker_segment(0xFF5C, qcd) + marker_segment(0xFF90, sot)
            + b"\xff\x93" + packets + b"\xff\xd9")


# REVERSIBLE 5/3 SYNTHESIS

def _synthesis_1d(low, high):
    """Interleaved 1D synthesis along axis 0, symmetric extension at both ends."""
    count = low.shape[0] + high.shape[0]
    y = np.zeros((count,) + low.shape[1:], dtype=np.int64)
    y[0::2] = low
    y[1::2] = high
    left = np.concatenate([y[1:2], y[1::2]])
    even = y[0::2] - (left[:-1] + left[1:] + 2) // 4
    odd_right = np.concatenate([even[1:], even[-1:]])
    odd = y[1::2] + (even + odd_right) // 2
    x = np.zeros_like(y)
    x[0::2] = even
    x[1::2] = odd
    return x


def synthesis_2d(ll, hl, lh, hh):
    """One level of 2D synthesis: rows first, then columns."""
    top = _synthesis_1d(ll.T, hl.T).T
    bottom = _synthesis_1d(lh.T, hh.T).T
    return _synthesis_1d(top, bottom)


# DECODER RUN

def read_pgx(path):
    with open(path, "rb") as handle:
        raw = handle.read()
    header_end = raw.index(b"\n") + 1
    match = re.match(rb"PG\s*(ML|LM)\s*([+-]?)\s*(\d+)\s+(\d+)\s+(\d+)", raw[:header_end])
    if not match:
        raise ValueError("unparsed PGX header %r" % raw[:header_end])
    order, sign, _, width, height = match.groups()
    width, height = int(width), int(height)
    data = raw[header_end:]
    depth = len(data) // (width * height)
    if depth * width * height != len(data):
        raise ValueError("PGX size does not match its header")
    values = np.array([int.from_bytes(data[k:k + depth], "big" if order == b"ML" else "little",
                                      signed=(sign == b"-"))
                       for k in range(0, len(data), depth)], dtype=np.int64)
    return values.reshape(height, width)


def decoder_path():
    path = shutil.which(DECODER)
    if path is None:
        raise RuntimeError("%s not found: install the Debian package libopenjp2-tools" % DECODER)
    return path


def decode_codestream(stream, workdir):
    source = os.path.join(workdir, "block.j2k")
    target = os.path.join(workdir, "block.pgx")
    with open(source, "wb") as handle:
        handle.write(stream)
    result = subprocess.run([decoder_path(), "-i", source, "-o", target],
                            capture_output=True, text=True, timeout=60)
    # The decoder names a component's file after the target, with a suffix.
    written = os.path.join(workdir, "block_0.pgx")
    if result.returncode != 0 or not os.path.exists(written):
        raise RuntimeError("%s failed: %s %s" % (DECODER, result.stdout, result.stderr))
    image = read_pgx(written)
    os.remove(written)
    return image


def expected_image(subbands, levels):
    """subbands: signed 32x32 arrays (zeros for empty ones) in LL, HL, LH, HH order."""
    arrays = [np.asarray(band, dtype=np.int64) for band in subbands]
    if not levels:
        return arrays[0]
    return synthesis_2d(*arrays)


def signed_array(words):
    words = np.asarray(words, dtype=np.int64)
    return np.where(words & 0x8000, -(words & 0x7FFF), words & 0x7FFF)


def check_blocks(blocks, levels, workdir):
    """blocks: per subband, 32x32 sign-magnitude words or None. Returns mismatching samples."""
    coded = []
    coefficients = []
    for band, words in enumerate(blocks):
        if words is None:
            coded.append(None)
            coefficients.append(np.zeros((32, 32), dtype=np.int64))
            continue
        planes, entries = code_block(words, band)
        codeword, _ = mq_encode(entries)
        coded.append((planes, codeword) if planes else None)
        coefficients.append(signed_array(words))
    image = decode_codestream(codestream(coded, levels), workdir)
    return int(np.count_nonzero(image != expected_image(coefficients, levels)))


def check_block(words, band, workdir):
    """One block in its own subband; an LL or LH block is also checked without a transform."""
    blocks = [None] * 4
    blocks[band] = words
    mismatches = check_blocks(blocks, 1, workdir)
    if band in (0, 2):
        mismatches += check_blocks([words], 0, workdir)
    return mismatches


def main():
    sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
    import gen_cases
    failures = 0
    total = 0
    with tempfile.TemporaryDirectory() as workdir:
        for name, segment, blocks in gen_cases.case_blocks():
            for words, band in blocks:
                total += 1
                mismatches = check_block(words, band, workdir)
                if mismatches:
                    failures += 1
                    print("%s %s band %d: %d samples differ" % (name, segment, band, mismatches))
        bands = next(blocks for name, _, blocks in gen_cases.case_blocks() if name == "bands")
        ordered = [None] * 4
        for words, band in bands:
            ordered[band] = words
        mismatches = check_blocks(ordered, 1, workdir)
        print("four-band codestream: %d samples differ" % mismatches)
    print("%d blocks decoded by %s, %d differ" % (total, DECODER, failures))
    return 1 if failures or mismatches else 0


if __name__ == "__main__":
    sys.exit(main())
