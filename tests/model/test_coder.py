import random

import gen_cases
import queue_stats
from t1_decode import decode_block, signed_coefficients
from t1_model import (FLAG_CUT, FLAG_NO_LAST, FLAG_PADDED, FLAG_STRAY, SC_TABLE, ZC_TABLE, Beat,
                      code_block, frame_stream, mq_encode, run_tile, trailer_word)


def printed_pass_flags(sig, outer, above, below, bits):
    """Equations (1) to (4) of "High Speed VLSI Architecture for Bit Plane Encoder of
    JPEG2000" (section III), which drop the row above once it is significant."""
    flags = [not sig[0] and bool(outer[0] or above or sig[1])]
    for j in range(1, 4):
        lower = sig[j + 1] if j < 3 else below
        flags.append(not sig[j] and bool(outer[j] or lower or (flags[j - 1] and bits[j - 1])))
    return flags


def test_late_significance_block_needs_the_row_above():
    words = gen_cases.late_significance_block()
    planes, entries = code_block(words, 0)
    _, printed = code_block(words, 0, sp_flags=printed_pass_flags)
    assert planes == 4
    assert printed != entries
    codeword, _ = mq_encode(printed)
    assert decode_block(codeword, planes, 0) != signed_coefficients(words)


def test_zero_coding_table_rows():
    def label(band, h, v, d):
        return ZC_TABLE[band][h * 15 + v * 5 + d]
    for band in (0, 2):
        assert [label(band, 2, 0, 0), label(band, 1, 1, 0), label(band, 1, 0, 1),
                label(band, 1, 0, 0), label(band, 0, 2, 0), label(band, 0, 1, 3),
                label(band, 0, 0, 2), label(band, 0, 0, 1), label(band, 0, 0, 0)] == [
                    8, 7, 6, 5, 4, 3, 2, 1, 0]
    assert [label(1, 0, 2, 0), label(1, 1, 1, 0), label(1, 0, 1, 1), label(1, 0, 1, 0),
            label(1, 2, 0, 0), label(1, 1, 0, 4)] == [8, 7, 6, 5, 4, 3]
    assert [label(3, 0, 0, 3), label(3, 1, 0, 2), label(3, 0, 0, 2), label(3, 2, 0, 1),
            label(3, 0, 1, 1), label(3, 0, 0, 1), label(3, 1, 1, 0), label(3, 1, 0, 0),
            label(3, 0, 0, 0)] == [8, 7, 6, 5, 4, 3, 2, 1, 0]


def test_sign_table_rows():
    def entry(h, v):
        return SC_TABLE[(h + 1) * 3 + v + 1]
    assert [entry(1, 1), entry(1, 0), entry(1, -1), entry(0, 1), entry(0, 0)] == [
        (13, 0), (12, 0), (11, 0), (10, 0), (9, 0)]
    assert [entry(0, -1), entry(-1, 1), entry(-1, 0), entry(-1, -1)] == [
        (10, 1), (11, 1), (12, 1), (13, 1)]


def beats(first, last, count, band=0, start=0):
    return [Beat(first and k == 0, last and k == count - 1, band, start + k) for k in range(count)]


def test_framing_rules():
    stream = beats(False, False, 2)
    stream += beats(True, True, 100, 1)
    stream += beats(True, False, 30, 2)
    stream += beats(True, False, 256, 3)
    stream += beats(False, True, 4)
    stream += beats(True, True, 1)
    stream += beats(True, True, 256, 1)
    stream += beats(True, False, 10)
    blocks = frame_stream(stream)
    assert [b.flags for b in blocks] == [
        FLAG_PADDED | FLAG_STRAY, FLAG_PADDED | FLAG_CUT, FLAG_NO_LAST,
        FLAG_PADDED | FLAG_STRAY, 0]
    assert [b.band for b in blocks] == [1, 2, 3, 0, 1]
    assert all(len(b.data) == 256 for b in blocks)
    assert blocks[0].data[99] == 99 and blocks[0].data[100:] == [0] * 156


def test_engine_round_robin_with_mask():
    stream = []
    for _ in range(5):
        stream += beats(True, True, 256)
    assert [b.engine for b in run_tile(stream, mask=0b101)] == [0, 2, 0, 2, 0]
    assert [b.engine for b in run_tile(stream, mask=0b110)] == [1, 2, 1, 2, 1]
    assert [b.engine for b in run_tile(stream, mask=0b11, engines=2)] == [0, 1, 0, 1, 0]
    assert run_tile(stream, mask=0) == []
    assert [b.tag for b in run_tile(stream)] == [0, 1, 2, 3, 4]


def test_trailer_fields():
    assert trailer_word(0x1234, 12, 3, 2, FLAG_STRAY | FLAG_PADDED) == 0x09BC1234


def test_fifo_plan_has_no_stalls_at_mean_400():
    blocks = queue_stats.make_blocks(400, 3, 7)
    _, stalls, _ = queue_stats.run_spill(blocks)
    assert stalls == 0
    _, flat_stalls = queue_stats.run_flat(blocks, 64)
    assert flat_stalls > 0


def test_random_blocks_all_bands():
    rng = random.Random(9)
    for band in range(4):
        words = gen_cases.laplacian_block(rng, 7)
        planes, entries = code_block(words, band)
        codeword, _ = mq_encode(entries)
        assert decode_block(codeword, planes, band) == signed_coefficients(words)
