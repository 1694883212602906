#!/usr/bin/env python3
import os
import re
import sys

SCAN_IN = re.compile(r"^(\s*\.SCD\()(.*)(\),?\s*)$")


def main(path):
    with open(path) as handle:
        lines = handle.readlines()

    # FIRST TWO SCAN FLOPS
    found = [index for index, line in enumerate(lines) if SCAN_IN.match(line)][:2]
    if len(found) < 2:
        sys.exit(f"fewer than two scan inputs in {path}")
    first, second = (SCAN_IN.match(lines[index]) for index in found)
    if first.group(2) == second.group(2):
        sys.exit(f"the first two scan inputs in {path} share one net")

    # SWAP THEIR SCAN-IN NETS
    lines[found[0]] = first.group(1) + second.group(2) + first.group(3)
    lines[found[1]] = second.group(1) + first.group(2) + second.group(3)
    print(f"scan-in nets swapped: {first.group(2).strip()} and {second.group(2).strip()}")

    # Write a new file, so that a linked copy of the netlist is left alone.
    with open(path + ".fault", "w") as handle:
        handle.writelines(lines)
    os.replace(path + ".fault", path)


if __name__ == "__main__":
    main(sys.argv[1])
