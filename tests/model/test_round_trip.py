import random

import pytest

import gen_cases
from t1_decode import (decode_block, encode_with_pass_states, minimal_pass_lengths,
                       signed_coefficients, split_passes, top_stream, truncation_failures)
from t1_model import (BLOCK_END, CONTEXTS, EMPTY_BLOCK, PASS_END, PASS_LENGTH_MARGIN, code_block,
                      mq_encode)

CASE_BLOCKS = [(name + segment, index, words, band)
               for name, segment, blocks in gen_cases.case_blocks()
               for index, (words, band) in enumerate(blocks)]


def block_id(item):
    return "%s-%d" % item[:2]


@pytest.fixture(scope="module", params=CASE_BLOCKS, ids=block_id)
def coded(request):
    _, _, words, band = request.param
    planes, entries = code_block(words, band)
    codeword, pass_lengths = mq_encode(entries)
    return words, band, planes, entries, codeword, pass_lengths


def test_block_decodes_to_its_coefficients(coded):
    words, band, planes, entries, codeword, _ = coded
    log = []
    assert decode_block(codeword, planes, band, log=log) == signed_coefficients(words)
    assert log == [e for e in entries if e >> 1 < 30]


def test_every_pass_decodes_from_its_record(coded):
    _, _, _, entries, codeword, pass_lengths = coded
    assert truncation_failures(codeword, entries, pass_lengths) == []


def test_codeword_shape(coded):
    _, _, planes, entries, codeword, pass_lengths = coded
    assert len(pass_lengths) == max(0, 3 * planes - 2)
    if planes:
        assert pass_lengths[-1] == len(codeword)
        assert codeword[-1] != 0xFF
        assert all(codeword[k + 1] <= 0x8F for k in range(len(codeword) - 1)
                   if codeword[k] == 0xFF)
        assert pass_lengths[:-1] == sorted(pass_lengths[:-1])
    else:
        assert codeword == b"" and entries == [EMPTY_BLOCK]


def test_truncated_tier1_decode_matches_passes():
    _, _, words, band = next(item for item in CASE_BLOCKS if item[0] == "workload")
    planes, entries = code_block(words, band)
    codeword, pass_lengths = mq_encode(entries)
    symbols, pass_ends = split_passes(entries)
    for number, length in enumerate(pass_lengths):
        log = []
        decode_block(codeword[:min(length, len(codeword))], planes, band,
                     passes=number + 1, log=log)
        assert [(e >> 1, e & 1) for e in log] == symbols[:pass_ends[number]]


def test_corrupted_codeword_is_caught():
    words, band = CASE_BLOCKS[0][2:]
    planes, entries = code_block(words, band)
    codeword, pass_lengths = mq_encode(entries)
    damaged = bytearray(codeword)
    damaged[len(damaged) // 2] ^= 0x10
    assert decode_block(bytes(damaged), planes, band) != signed_coefficients(words)
    short = [length - 3 for length in pass_lengths]
    assert truncation_failures(codeword, entries, short)


def test_margin_of_four_fails_and_five_holds():
    rng = random.Random(11)
    failures_four = 0
    for _ in range(400):
        entries = top_stream(rng)
        codeword, pass_lengths, states = encode_with_pass_states(entries)
        four = [states[0][0] + 4] + pass_lengths[1:]
        assert pass_lengths[0] == states[0][0] + PASS_LENGTH_MARGIN
        if truncation_failures(codeword, entries, four):
            failures_four += 1
            assert states[0][4] <= 3
        assert truncation_failures(codeword, entries, pass_lengths) == []
    assert PASS_LENGTH_MARGIN == 5
    assert failures_four > 0


def test_single_sample_block_needs_margin_five():
    words = [[0] * 32 for _ in range(32)]
    words[15][3] = 0xC000
    planes, entries = code_block(words, 0)
    codeword, pass_lengths, states = encode_with_pass_states(entries)
    assert (planes, len(codeword), states[5][4]) == (15, 6, 1)
    four = [state[0] + 4 for state in states] + [len(codeword)]
    assert truncation_failures(codeword, entries, four) == [5]
    assert truncation_failures(codeword, entries, pass_lengths) == []


def test_interval_analysis_agrees_with_decoding():
    rng = random.Random(3)
    for _ in range(60):
        entries = top_stream(rng) if rng.random() < 0.5 else [
            (rng.randrange(CONTEXTS) << 1) | int(rng.random() < 0.2) for _ in range(400)
        ] + [BLOCK_END]
        for k in range(100, len(entries) - 1, 100):
            if entries[k] >> 1 < 30:
                entries[k] = PASS_END
        codeword, pass_lengths, states = encode_with_pass_states(entries)
        needed = minimal_pass_lengths(codeword, states)
        for number, length in enumerate(needed):
            for cut in (length - 1, length):
                if cut < 0:
                    continue
                trial = list(pass_lengths)
                trial[number] = cut
                failed = number in truncation_failures(codeword, entries, trial)
                assert failed == (cut < length)
