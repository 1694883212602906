#!/usr/bin/env python3
import re
import sys

DIEAREA = re.compile(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;$")


def main(path):
    with open(path) as handle:
        lines = handle.readlines()
    scale = next(int(line.split()[3]) for line in lines if line.startswith("UNITS DISTANCE MICRONS"))

    # DIE ONE PERCENT WIDER
    for index, line in enumerate(lines):
        match = DIEAREA.match(line.strip())
        if match:
            x0, y0, x1, y1 = (int(value) for value in match.groups())
            wider = x1 + round((x1 - x0) / 100 / (0.46 * scale)) * round(0.46 * scale)
            lines[index] = f"DIEAREA ( {x0} {y0} ) ( {wider} {y1} ) ;\n"
            break
    else:
        sys.exit(f"{path}: no DIEAREA")
    with open(path, "w") as handle:
        handle.writelines(lines)
    print(f"die widened from {x1 / scale:.2f} to {wider / scale:.2f} um")


if __name__ == "__main__":
    main(sys.argv[1])
