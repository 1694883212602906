#!/usr/bin/env python3
import os
import re
import sys

PORT = "clk"
MIN_LENGTH_UM = 10.0
WIRE = re.compile(r"^(\s*(?:NEW|\+ ROUTED) )met3( \( (\d+) (\d+) \) \( (\S+) (\S+) \)\s*)$")


def main(path):
    with open(path) as handle:
        lines = handle.readlines()
    scale = next(int(line.split()[3]) for line in lines if line.startswith("UNITS DISTANCE MICRONS"))

    # FIRST CELL ON THE CLOCK PORT
    port_net = next(line for line in lines if line.lstrip().startswith(f"- {PORT} ( PIN {PORT} )"))
    root = re.search(rf"\( PIN {PORT} \) \( (\S+) \S+ \)", port_net).group(1)

    # NET DRIVEN BY THAT CELL
    start = next(index for index, line in enumerate(lines)
                 if line.lstrip().startswith("- ") and re.search(rf"\( {re.escape(root)} [XY] \)", line))
    net = lines[start].split()[1]

    # FIRST LONG MET3 SEGMENT MOVED TO MET2
    index = start
    while True:
        match = WIRE.match(lines[index])
        if match:
            x0, y0 = int(match.group(3)), int(match.group(4))
            x1 = x0 if match.group(5) == "*" else int(match.group(5))
            y1 = y0 if match.group(6) == "*" else int(match.group(6))
            if abs(x1 - x0) + abs(y1 - y0) >= MIN_LENGTH_UM * scale:
                break
        if lines[index].rstrip().endswith(";"):
            sys.exit(f"net {net} has no met3 segment of {MIN_LENGTH_UM} um or more in {path}")
        index += 1
    lines[index] = f"{match.group(1)}met2{match.group(2)}"
    print(f"net {net}: met3 segment from ({x0 / scale:.2f}, {y0 / scale:.2f}) to "
          f"({x1 / scale:.2f}, {y1 / scale:.2f}) um moved to met2")

    # Write a new file, so that a linked copy of the database is left alone.
    with open(path + ".fault", "w") as handle:
        handle.writelines(lines)
    os.replace(path + ".fault", path)


if __name__ == "__main__":
    main(sys.argv[1])
