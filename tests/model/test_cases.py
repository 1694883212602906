import os

import gen_cases
from t1_model import (FLAG_CUT, FLAG_NO_LAST, FLAG_PADDED, FLAG_STRAY, MQEncoder, block_planes,
                      code_block, mq_encode)

FILES = gen_cases.case_files()


def read_words(path):
    with open(path) as handle:
        lines = handle.read().split("\n")
    assert lines[0] == gen_cases.GENERATED
    return [int(line, 16) for line in lines[1:] if line]


def expected_blocks(name, segment=""):
    words = read_words(os.path.join(gen_cases.CASES_DIRECTORY, name, "expect%s.hex" % segment))
    blocks = []
    position = 1
    for _ in range(words[0]):
        trailer, sizes = words[position:position + 2]
        records, count = sizes >> 16, sizes & 0xFFFF
        codeword = words[position + 2:position + 2 + count]
        lengths = words[position + 2 + count:position + 2 + count + records]
        blocks.append((trailer, codeword, lengths))
        position += 2 + count + records
    assert position == len(words)
    return blocks


def fields(trailer):
    return {"length": trailer & 0xFFFF, "planes": trailer >> 16 & 15, "band": trailer >> 20 & 3,
            "engine": trailer >> 22 & 3, "flags": trailer >> 24 & 15}


def test_committed_cases_match_generator():
    assert gen_cases.compare_files(FILES, gen_cases.CASES_DIRECTORY) == []


def test_comparison_catches_an_edited_case(tmp_path):
    gen_cases.write_files(FILES, str(tmp_path))
    path = tmp_path / "edge" / "expect.hex"
    path.write_text(path.read_text().replace("00000005", "00000004", 1))
    (tmp_path / "stale.hex").write_text("0\n")
    assert gen_cases.compare_files(FILES, str(tmp_path)) == [
        "differs edge/expect.hex", "not generated stale.hex"]


def test_input_files_hold_their_beat_count():
    for path, text in FILES.items():
        if path.endswith(".hex") and "input" in path:
            lines = text.split("\n")
            assert int(lines[1], 16) == len([line for line in lines[2:] if line])
            assert all(len(line) == 18 and int(line, 16) >> 68 == 0 for line in lines[2:] if line)


def test_block_counts_and_engines():
    counts = {"bands": 4, "edge": 5, "stress": 8, "framing": 7, "ring_reset": 6, "workload": 15}
    for name, count in counts.items():
        blocks = expected_blocks(name)
        assert len(blocks) == count
        assert [fields(b[0])["engine"] for b in blocks] == [k % 3 for k in range(count)]
    assert len(expected_blocks("core_reset", "_0")) == 6
    assert len(expected_blocks("core_reset", "_1")) == 4


def test_bands_and_workload_content():
    assert [fields(b[0])["band"] for b in expected_blocks("bands")] == [0, 1, 2, 3]
    workload = [fields(b[0]) for b in expected_blocks("workload")]
    assert all(f["planes"] == 12 for f in workload)
    assert [f["band"] for f in workload] == [k % 4 for k in range(15)]
    stress = [fields(b[0])["planes"] for b in expected_blocks("stress")]
    assert min(stress) == 1 and max(stress) == 15


def test_framing_flags():
    flags = [fields(b[0])["flags"] for b in expected_blocks("framing")]
    assert flags == [FLAG_PADDED | FLAG_STRAY, FLAG_PADDED | FLAG_CUT, 0, FLAG_NO_LAST,
                     FLAG_PADDED | FLAG_STRAY, 0, 0]
    first_after_reset = fields(expected_blocks("core_reset", "_1")[0][0])
    assert first_after_reset["flags"] == FLAG_STRAY


def test_edge_blocks():
    _, _, blocks = next(item for item in gen_cases.case_blocks() if item[0] == "edge")
    planes = [block_planes(words) for words, _ in blocks]
    assert planes[:3] == [0, 1, 15]
    assert any(0x7FFF in row for row in blocks[2][0])
    trailers = [fields(b[0]) for b in expected_blocks("edge")]
    assert trailers[0] == {"length": 0, "planes": 0, "band": 0, "engine": 0, "flags": 0}

    words, band = blocks[4]
    _, entries = code_block(words, band)
    encoder = MQEncoder()
    codeword, _ = mq_encode(entries, encoder)
    assert 0xFF in codeword
    assert encoder.carry_to_ff and encoder.carry_after_ff
    assert any(codeword[k] == 0xFF and codeword[k + 1] & 0x80 for k in range(len(codeword) - 1))


def test_codeword_words_match_model():
    for name, segment, blocks in gen_cases.case_blocks():
        for (words, band), (trailer, codeword_words, lengths) in zip(
                blocks, expected_blocks(name, segment)):
            planes, entries = code_block(words, band)
            codeword, pass_lengths = mq_encode(entries)
            packed = b"".join(w.to_bytes(4, "big") for w in codeword_words)
            assert packed[:len(codeword)] == codeword
            assert packed[len(codeword):] == bytes(len(packed) - len(codeword))
            assert lengths == pass_lengths
            assert fields(trailer)["length"] == len(codeword)
