import shutil

import numpy as np
import pytest

import gen_cases
import j2k_wrap
from t1_model import code_block, mq_encode

CASE_BLOCKS = [(name + segment, index, words, band)
               for name, segment, blocks in gen_cases.case_blocks()
               for index, (words, band) in enumerate(blocks)]


@pytest.fixture(scope="module", autouse=True)
def decoder_installed():
    if shutil.which(j2k_wrap.DECODER) is None:
        pytest.fail("%s is missing: install the Debian package libopenjp2-tools"
                    % j2k_wrap.DECODER)


@pytest.mark.parametrize("item", CASE_BLOCKS, ids=lambda item: "%s-%d" % item[:2])
def test_block_decodes_in_its_subband(item, tmp_path):
    _, _, words, band = item
    assert j2k_wrap.check_block(words, band, str(tmp_path)) == 0


def test_four_subbands_in_one_codestream(tmp_path):
    blocks = [None] * 4
    for name, _, words, band in CASE_BLOCKS:
        if name == "bands":
            blocks[band] = words
    assert all(block is not None for block in blocks)
    assert j2k_wrap.check_blocks(blocks, 1, str(tmp_path)) == 0


def test_wrong_subband_table_is_caught(tmp_path):
    words = next(words for name, _, words, band in CASE_BLOCKS if name == "bands" and band == 1)
    planes, entries = code_block(words, 1)
    codeword, _ = mq_encode(entries)
    stream = j2k_wrap.codestream([None, None, (planes, codeword), None], 1)
    image = j2k_wrap.decode_codestream(stream, str(tmp_path))
    zero = np.zeros((32, 32), dtype=np.int64)
    expected = j2k_wrap.expected_image([zero, zero, j2k_wrap.signed_array(words), zero], 1)
    assert np.count_nonzero(image != expected) > 0


def lifting_analysis(x):
    even, odd = x[0::2], x[1::2]
    right = np.concatenate([even[1:], even[-1:]])
    high = odd - (even + right) // 2
    left = np.concatenate([high[:1], high[:-1]])
    return even + (left + high + 2) // 4, high


def test_synthesis_inverts_analysis():
    image = np.random.default_rng(5).integers(-5000, 5000, size=(64, 64))
    lowpass, highpass = lifting_analysis(image)
    ll, hl = (part.T for part in lifting_analysis(lowpass.T))
    lh, hh = (part.T for part in lifting_analysis(highpass.T))
    assert np.array_equal(j2k_wrap.synthesis_2d(ll, hl, lh, hh), image)


def test_pass_records_against_the_independent_decoder(tmp_path):
    words = [[0] * 32 for _ in range(32)]
    words[15][3] = 0xC000
    planes, entries = code_block(words, 0)
    codeword, pass_lengths = mq_encode(entries)

    def decoded(length, passes):
        stream = j2k_wrap.codestream([(planes, codeword[:length], passes)], 0)
        return j2k_wrap.decode_codestream(stream, str(tmp_path))

    # Through pass 5 a cut at four bytes past those moved out misreads a refinement bit
    assert pass_lengths[5] == 6
    assert np.array_equal(decoded(pass_lengths[5], 6), decoded(len(codeword), 6))
    assert not np.array_equal(decoded(pass_lengths[5] - 1, 6), decoded(len(codeword), 6))
