import argparse
import random
import sys
from collections import deque

from gen_cases import laplacian_block
from t1_model import BLOCK_END, CX_MARKER, PASS_END, code_block_passes

CLOCK_MHZ = 75.0
ENGINES = 3
SAMPLES = 1024
OVERHEAD_CYCLES = 50
FLOP_ENTRIES = 32
ENTRIES_PER_WORD = 5
WORDS_PER_PLANE = 32
STAGING_ENTRIES = 16
READ_LATENCY = 3


def block_schedule(rows, band):
    """Per coder cycle: (plane being coded, entries of that column).

    The pass-end marker rides with the last column of its pass.
    """
    planes, passes = code_block_passes(rows, band)
    schedule = []
    for number, (_, plane, columns) in enumerate(passes):
        for index, entries in enumerate(columns):
            if index == len(columns) - 1:
                entries = entries + [BLOCK_END if number == len(passes) - 1 else PASS_END]
            schedule.append((plane, entries))
    return planes, schedule


def mq_take(head):
    if not head:
        return
    if head.popleft() >> 1 == CX_MARKER:
        return
    if head:
        head.popleft()


def run_flat(blocks, capacity):
    head = deque()
    cycles = 0
    stalls = 0
    for _, schedule in blocks:
        for _, entries in schedule:
            while capacity - len(head) < len(entries):
                mq_take(head)
                cycles += 1
                stalls += 1
            head.extend(entries)
            mq_take(head)
            cycles += 1
    return cycles, stalls


class SpillFifo:
    """Flop part at the head, spill words behind it, write staging at the tail.

    New entries go to the flop part only while the spill path is empty.
    Otherwise they collect in the staging register and leave as one word a
    cycle on port 0. Words come back on port 1, which the coder holds every
    other cycle, with the SRAM read latency, and only while the flop part
    has room for them.
    """

    def __init__(self, flop_entries=FLOP_ENTRIES):
        self.flop_entries = flop_entries
        self.head = deque()
        self.inflight = deque()
        self.words = deque()
        self.staging = []
        self.region = 0
        self.peak_words = 0

    def spill_empty(self):
        return not self.words and not self.inflight

    def path_empty(self):
        return self.spill_empty() and not self.staging

    def offer(self, entries):
        """Accepts all entries or none."""
        if self.path_empty():
            room = self.flop_entries - len(self.head)
            if len(entries) <= room:
                self.head.extend(entries)
                return True
            if len(entries) - room > STAGING_ENTRIES:
                return False
            self.head.extend(entries[:room])
            self.staging.extend(entries[room:])
            return True
        if len(self.staging) + len(entries) > STAGING_ENTRIES:
            return False
        self.staging.extend(entries)
        return True

    def step(self, cycle, port_free, coder_pushed):
        while self.inflight and self.inflight[0][0] <= cycle:
            self.head.extend(self.inflight.popleft()[1])

        pending = ENTRIES_PER_WORD * len(self.inflight)
        if self.words and port_free and (
                self.flop_entries - len(self.head) - pending >= ENTRIES_PER_WORD):
            self.inflight.append((cycle + READ_LATENCY, self.words.popleft()))

        if self.spill_empty() and self.staging:
            room = self.flop_entries - len(self.head)
            self.head.extend(self.staging[:room])
            del self.staging[:room]
        if self.staging and len(self.words) < self.region and (
                len(self.staging) >= ENTRIES_PER_WORD or not coder_pushed):
            self.words.append(self.staging[:ENTRIES_PER_WORD])
            del self.staging[:ENTRIES_PER_WORD]
            self.peak_words = max(self.peak_words, len(self.words))

        mq_take(self.head)


def dead_words(plane):
    """Plane indices p+2 to 15 of the coded buffer while plane p is coded."""
    return WORDS_PER_PLANE * (14 - plane)


def run_spill(blocks, flop_entries=FLOP_ENTRIES, grow_anytime=False):
    """grow_anytime lets the region take in each finished plane at once,
    which the plan's circular spill cannot do while it holds words."""
    fifo = SpillFifo(flop_entries)
    cycles = 0
    stalls = 0
    for _, schedule in blocks:
        index = 0
        while index < len(schedule):
            plane, entries = schedule[index]
            if fifo.spill_empty() or (grow_anytime and dead_words(plane) > fifo.region):
                fifo.region = dead_words(plane)
            accepted = fifo.offer(entries)
            port_free = not accepted or index % 2 == 1
            fifo.step(cycles, port_free, accepted and bool(entries))
            cycles += 1
            if accepted:
                index += 1
            else:
                stalls += 1
    return cycles, stalls, fifo.peak_words


def make_blocks(mean, count, seed):
    rng = random.Random(seed)
    return [block_schedule(laplacian_block(rng, mean, 12), index % 4) for index in range(count)]


def msamples(cycles, blocks):
    return ENGINES * SAMPLES * CLOCK_MHZ / (cycles / blocks + OVERHEAD_CYCLES)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--blocks", type=int, default=24)
    parser.add_argument("--seed", type=int, default=7)
    parser.add_argument("--means", type=float, nargs="+", default=[400, 1000])
    parser.add_argument("--flop-entries", type=int, default=FLOP_ENTRIES)
    parser.add_argument("--grow-anytime", action="store_true")
    args = parser.parse_args()

    print("%d blocks of 12 planes per mean, %d engines at %.0f MHz, %d cycles of overhead a block"
          % (args.blocks, ENGINES, CLOCK_MHZ, OVERHEAD_CYCLES))
    print("%-6s %-22s %10s %9s %8s %12s" % (
        "mean", "FIFO", "entries", "stalls", "stall %", "Msample/s"))
    for mean in args.means:
        blocks = make_blocks(mean, args.blocks, args.seed)
        entries = sum(len(e) for _, schedule in blocks for _, e in schedule) / len(blocks)
        base = sum(len(schedule) for _, schedule in blocks)
        rows = []
        for capacity in (64, 512):
            cycles, stalls = run_flat(blocks, capacity)
            rows.append(("flat %d" % capacity, cycles, stalls, ""))
        cycles, stalls, peak = run_spill(blocks, args.flop_entries, args.grow_anytime)
        rows.append(("%d flops + spill" % args.flop_entries, cycles, stalls,
                     " (peak %d words)" % peak))
        for label, cycles, stalls, note in rows:
            print("%-6g %-22s %10.0f %9d %8.2f %12.2f%s" % (
                mean, label, entries, stalls, 100.0 * stalls / base,
                msamples(cycles, len(blocks)), note))
    print("no stalls: %.2f Msample/s" % msamples(34 * 256 * args.blocks, args.blocks))
    return 0


if __name__ == "__main__":
    sys.exit(main())
