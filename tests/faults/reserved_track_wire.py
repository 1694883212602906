#!/usr/bin/env python3
import os
import re
import sys

LAYER = "met4"
TRACK_OFFSET_UM = 0.46
TRACK_PITCH_UM = 4.6
LENGTH_UM = 2.72
PLACED = re.compile(r"^\s*- (\S+) \S+ .*\+ PLACED \( (-?\d+) (-?\d+) \)")


def main(path):
    with open(path) as handle:
        lines = handle.readlines()
    scale = next(int(line.split()[3]) for line in lines if line.startswith("UNITS DISTANCE MICRONS"))
    west = int(next(line for line in lines if line.startswith("DIEAREA")).split()[2])

    # PLACED CELLS
    origins = {}
    for line in lines:
        match = PLACED.match(line)
        if match:
            origins[match.group(1)] = (int(match.group(2)), int(match.group(3)))

    # FIRST SIGNAL NET WITH A PLACED CELL
    start = lines.index(next(line for line in lines if line.startswith("NETS ")))
    for index in range(start + 1, len(lines)):
        words = lines[index].split()
        if words[:1] == ["END"]:
            sys.exit(f"no net with a placed cell in {path}")
        if words[:1] != ["-"] or "SIGNAL" not in words:
            continue
        cells = [name for name in re.findall(r"\( (\S+) \S+ \)", lines[index]) if name in origins]
        if cells:
            break
    net = words[1]
    x, y = origins[cells[0]]

    # MET4 WIRE ON THE RESERVED TRACK NEAREST THE CELL
    offset = round(TRACK_OFFSET_UM * scale)
    pitch = round(TRACK_PITCH_UM * scale)
    track = west + offset + round((x - west - offset) / pitch) * pitch
    while not lines[index].rstrip().endswith(";"):
        index += 1
    body = lines[index].rstrip()[:-1].rstrip()
    lines[index] = f"{body}\n      + ROUTED {LAYER} ( {track} {y} ) ( * {y + round(LENGTH_UM * scale)} ) ;\n"
    print(f"net {net}: {LAYER} wire of {LENGTH_UM} um on the reserved track at x = {track / scale:.2f} um, "
          f"from y = {y / scale:.2f} um beside {cells[0]}")

    # Write a new file, so that a linked copy of the database is left alone.
    with open(path + ".fault", "w") as handle:
        handle.writelines(lines)
    os.replace(path + ".fault", path)


if __name__ == "__main__":
    main(sys.argv[1])
