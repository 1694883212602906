#!/usr/bin/env python3
import argparse
import importlib
import os
import random
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parents[2]
BUILD = Path(os.environ.get("CODER_BUILD_DIR", ROOT / "build" / "unit_coder"))
THREADS = os.environ.get("CODER_THREADS", "2")

RTL = ["t1_clock_gate.sv", "t1_sram_512x32.sv", "t1_sram_256x32.sv", "t1_loader.sv",
       "t1_bitplane_context.sv", "t1_bitplane_coder.sv", "t1_cx_fifo.sv", "t1_engine.sv"]
MODELS = ["sky130_sram_2kbyte_1rw1r_32x512_8.v", "sky130_sram_1kbyte_1rw1r_32x256_8.v"]
BENCH = ["clock_gate_cell_model.sv", "inverter_cell_model.sv", "coder_tb.sv"]
STUBS = ["mq_coder_stub.sv", "engine_output_stub.sv"]
DOWNSTREAM = ["t1_mq_byte_out.sv", "t1_mq_coder.sv", "t1_engine_output.sv"]


def references():
    # The project's model gives the expected entries, and this folder's own
    # coder, written apart from it, must agree with it on every block.
    sys.path.insert(0, str(ROOT))
    sys.path.insert(0, str(HERE))
    model = importlib.import_module("model.t1_model").code_block
    local = importlib.import_module("coder_reference").code_block
    return model, local


# BLOCKS
def word(magnitude, negative):
    return (negative << 15) | (magnitude & 0x7FFF)


def laplacian_block(rng, mean, planes):
    # Magnitudes of P planes or more are drawn again, and a block without its
    # top plane is drawn again.
    while True:
        magnitudes = []
        for _ in range(32 * 32):
            magnitude = int(rng.expovariate(1.0 / mean) + 0.5)
            while magnitude >> planes:
                magnitude = int(rng.expovariate(1.0 / mean) + 0.5)
            magnitudes.append(magnitude)
        if max(magnitudes) >> (planes - 1):
            return [[word(magnitudes[32 * y + x], rng.getrandbits(1)) for x in range(32)]
                    for y in range(32)]


def sparse_block(rng, planes, density):
    rows = [[0] * 32 for _ in range(32)]
    for y in range(32):
        for x in range(32):
            if rng.random() < density:
                rows[y][x] = word(rng.randrange(1, 1 << planes), rng.getrandbits(1))
    rows[rng.randrange(32)][rng.randrange(32)] = word((1 << planes) - 1, 0)
    return rows


def r2_block():
    # Row 0 of a stripe column turns significant in the top plane, row 1 in the
    # next plane's SP with no other significant neighbour.
    rows = [[0] * 32 for _ in range(32)]
    rows[4][10] = word(4, 0)
    rows[5][10] = word(2, 1)
    rows[8][31] = word(6, 1)
    rows[9][31] = word(3, 0)
    rows[28][0] = word(5, 0)
    rows[29][0] = word(2, 0)
    return rows


def full_scale_block(rng):
    rows = [[word(rng.randrange(1 << 15), rng.getrandbits(1)) for _ in range(32)] for _ in range(32)]
    rows[17][3] = word(32767, 0)
    rows[0][0] = word(32767, 1)
    return rows


def cases(rng):
    return {
        "empty": [(0, [[0] * 32 for _ in range(32)])],
        "one_plane": [(1, sparse_block(rng, 1, 0.1)), (2, sparse_block(rng, 1, 0.6))],
        "bands": [(band, laplacian_block(rng, 400, 12)) for band in range(4)],
        "full_scale": [(3, full_scale_block(rng)), (0, full_scale_block(rng))],
        "r2_column": [(band, r2_block()) for band in range(4)],
        "mixed": [(rng.randrange(4), sparse_block(rng, planes, rng.choice([0.02, 0.2, 0.7])))
                  for planes in range(1, 16)],
        "workload": [(index % 4, laplacian_block(rng, 400, 12)) for index in range(6)],
        "heavy": [(index % 4, laplacian_block(rng, 1000, 12)) for index in range(8)],
    }


# FILES
def write_case(folder, blocks, code_block, second_opinion):
    folder.mkdir(parents=True, exist_ok=True)
    beats = []
    words = [len(blocks)]
    disagreements = 0
    for band, rows in blocks:
        for index in range(256):
            stripe, column = divmod(index, 32)
            data = 0
            for r in range(4):
                data |= rows[4 * stripe + r][column] << (16 * r)
            first = 1 if index == 0 else 0
            last = 1 if index == 255 else 0
            beats.append((first << 67) | (last << 66) | (band << 64) | data)
        planes, entries = code_block(rows, band)
        if (planes, list(entries)) != tuple(second_opinion(rows, band)):
            disagreements += 1
        words += [planes, len(entries)] + list(entries)
    (folder / "input.hex").write_text("".join(f"{v:018x}\n" for v in [len(beats)] + beats))
    (folder / "expect.hex").write_text("".join(f"{v:08x}\n" for v in words))
    return words, disagreements


def corrupt(folder, source, words):
    # Flip the decision of the first entry after the block header.
    folder.mkdir(parents=True, exist_ok=True)
    bad = list(words)
    bad[3] ^= 1
    (folder / "input.hex").write_text((source / "input.hex").read_text())
    (folder / "expect.hex").write_text("".join(f"{v:08x}\n" for v in bad))


# SIMULATION
def build(downstream):
    # With downstream the engine's own MQ coder and output stage take the
    # entries, otherwise the stubs of this folder do.
    sources = ([str(ROOT / "rtl" / name) for name in RTL]
               + [str(ROOT / "tb" / "models" / name) for name in MODELS]
               + [str(HERE / name) for name in BENCH])
    if downstream:
        sources += [str(ROOT / "rtl" / name) for name in DOWNSTREAM]
        folder = "obj_downstream"
    else:
        sources += [str(HERE / name) for name in STUBS]
        folder = "obj"
    command = ["verilator", "--binary", "--timing", "-j", THREADS, "--timescale", "1ns/1ps",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "--top-module", "coder_tb",
               "-Mdir", str(BUILD / folder), "-o", "coder_tb"] + sources
    subprocess.run(command, check=True, stdout=subprocess.DEVNULL)
    return BUILD / folder / "coder_tb"


def simulate(binary, folder, gap_percent, ready_percent, seed):
    command = [str(binary), f"+input={folder / 'input.hex'}", f"+expect={folder / 'expect.hex'}",
               f"+gap_percent={gap_percent}", f"+mq_ready_percent={ready_percent}",
               f"+out_ready_percent={ready_percent}",
               f"+verilator+seed+{seed}"]
    result = subprocess.run(command, capture_output=True, text=True, timeout=900)
    (folder / f"sim_{gap_percent}_{ready_percent}.log").write_text(result.stdout + result.stderr)
    return result.returncode == 0 and "RESULT PASS" in result.stdout, result.stdout


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, default=7)
    parser.add_argument("--case", action="append")
    parser.add_argument("--downstream", action="store_true",
                        help="use the engine's MQ coder and output stage instead of the stubs")
    arguments = parser.parse_args()

    code_block, second_opinion = references()
    binary = build(arguments.downstream)
    passed = 0
    failed = 0
    rng = random.Random(arguments.seed)
    runs = []
    for name, blocks in cases(rng).items():
        if arguments.case and name not in arguments.case:
            continue
        folder = BUILD / "cases" / name
        words, disagreements = write_case(folder, blocks, code_block, second_opinion)
        if disagreements:
            print(f"{name:18s} model and local coder disagree on {disagreements} blocks: FAILED")
            failed += 1
        runs.append((name, folder, 0, 100, True))
        runs.append((name, folder, 30, 60, True))
        if name == "bands":
            corrupt(BUILD / "cases" / "bands_corrupted", folder, words)
            runs.append(("bands_corrupted", BUILD / "cases" / "bands_corrupted", 0, 100, False))

    for name, folder, gap, ready, should_pass in runs:
        ok, log = simulate(binary, folder, gap, ready, arguments.seed)
        figures = [line for line in log.splitlines() if line.startswith(("BLOCK", "TOTAL"))]
        verdict = ok == should_pass
        label = "expected to fail, failed" if not should_pass and verdict else ("ok" if verdict else "FAILED")
        print(f"{name:18s} gaps {gap:2d}% ready {ready:3d}%: {label}")
        for line in figures:
            print(f"    {line}")
        if not verdict:
            print("\n".join(log.splitlines()[-15:]))
        passed += int(verdict)
        failed += int(not verdict)
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
