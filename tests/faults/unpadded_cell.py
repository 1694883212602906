#!/usr/bin/env python3
import os
import re
import sys
from collections import defaultdict

FLOP = "sky130_fd_sc_hd__sdfxtp_1"
PLACED = re.compile(r"^(\s*- (\S+) (\S+) .*\+ PLACED \( )(-?\d+) (-?\d+)( \) \S+ .*)$")


def cell_views():
    library = os.path.join(os.environ["PDK_ROOT"], "sky130A", "libs.ref", "sky130_fd_sc_hd")
    widths, kinds = {}, {}
    macro = None
    with open(os.path.join(library, "lef", "sky130_fd_sc_hd.lef")) as handle:
        for line in handle:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and words[:1] == ["CLASS"]:
                kinds[macro] = " ".join(words[1:]).rstrip(" ;")
            elif macro and words[:1] == ["SIZE"]:
                widths[macro] = float(words[1])
    return widths, kinds


def main(path):
    widths, kinds = cell_views()
    with open(path) as handle:
        lines = handle.readlines()
    scale = next(int(line.split()[3]) for line in lines if line.startswith("UNITS DISTANCE MICRONS"))

    # PLACED CELLS
    cells = []
    for index, line in enumerate(lines):
        match = PLACED.match(line)
        if match:
            cells.append((index, match.group(2), match.group(3), int(match.group(4)), int(match.group(5))))

    # SCAN FLOP WITH THE NEAREST LOGIC CELL EAST OF IT
    rows = defaultdict(list)
    for cell in cells:
        if kinds.get(cell[2]) == "CORE":
            rows[cell[4]].append(cell)
    for row in rows.values():
        row.sort(key=lambda cell: cell[3])
    choice = None
    for row in rows.values():
        for flop, neighbour in zip(row, row[1:]):
            if flop[2] != FLOP:
                continue
            east_edge = flop[3] + round(widths[FLOP] * scale)
            gap = neighbour[3] - east_edge
            if gap > 0 and (choice is None or gap < choice[0]):
                choice = (gap, flop, neighbour, east_edge)
    if choice is None:
        sys.exit(f"no {FLOP} with a logic cell east of it in {path}")
    _, (_, flop, _, _, y), (index, name, other, other_x, _), east_edge = choice

    # SHIFT THE NEIGHBOUR ONTO THE PADDING SITE
    match = PLACED.match(lines[index])
    lines[index] = f"{match.group(1)}{east_edge} {y}{match.group(6)}\n"
    print(f"moved {name} ({other}) from x = {other_x / scale:.2f} to {east_edge / scale:.2f} um, "
          f"abutting {flop} at y = {y / scale:.2f} um")

    # Write a new file, so that a linked copy of the database is left alone.
    with open(path + ".fault", "w") as handle:
        handle.writelines(lines)
    os.replace(path + ".fault", path)


if __name__ == "__main__":
    main(sys.argv[1])
