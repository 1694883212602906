#!/usr/bin/env python3
import argparse
import hashlib
import re
import sys
from collections import Counter

FILL = re.compile(r"__fill_[0-9]+$")


class FigureError(Exception):
    pass


# DEF

def read_def(path):
    """Cells as name: (master, place), and each net's pins and wiring, as digests."""
    cells = {}
    nets = {}
    section = None
    name = None
    pins = []
    wires = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "NETS") and section is None:
                section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section == "COMPONENTS" and words[0] == "-":
                match = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", line)
                place = match.group(2, 3, 4) if match else None
                cells[words[1]] = (words[2], place)
            elif section == "NETS":
                if words[0] == "-":
                    name = words[1]
                    pins = re.findall(r"\( (\S+) (\S+) \)", line)
                    wires = []
                else:
                    statement = line.strip().rstrip(";").strip()
                    if statement.startswith("+ ROUTED"):
                        statement = statement[len("+ ROUTED"):].strip()
                    elif statement.startswith("NEW"):
                        statement = statement[3:].strip()
                    elif statement.startswith("("):
                        pins += re.findall(r"\( (\S+) (\S+) \)", statement)
                        statement = ""
                    else:
                        statement = ""
                    if statement:
                        wires.append(statement)
                if line.rstrip().endswith(";") and name is not None:
                    wiring = hashlib.sha256("\n".join(sorted(wires)).encode()).hexdigest()
                    nets[name] = (tuple(sorted(pins)), wiring)
                    name = None
    if not cells or not nets:
        raise FigureError(f"{path}: no components or nets read")
    return cells, nets


# TIMING REPORTS

def worst_slack(path):
    slacks = [float(value) for value in re.findall(r"\s(-?\d+\.\d+) \((?:MET|VIOLATED)\)", open(path).read())]
    if not slacks:
        raise FigureError(f"{path}: no slack found")
    return min(slacks)


def main():
    parser = argparse.ArgumentParser(description="Figures of the functional ECO against its start database.")
    parser.add_argument("--start", required=True)
    parser.add_argument("--final", required=True)
    parser.add_argument("--reports", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--times", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    start_cells, start_nets = read_def(args.start)
    final_cells, final_nets = read_def(args.final)
    start_cells = {name: cell for name, cell in start_cells.items() if not FILL.search(cell[0])}
    final_cells = {name: cell for name, cell in final_cells.items() if not FILL.search(cell[0])}

    # CELLS
    added = sorted(set(final_cells) - set(start_cells))
    removed = sorted(set(start_cells) - set(final_cells))
    common = set(start_cells) & set(final_cells)
    resized = sorted(name for name in common if start_cells[name][0] != final_cells[name][0])
    moved = sorted(name for name in common if start_cells[name][1] != final_cells[name][1])

    # NETS
    rerouted = sorted(name for name in final_nets if name not in start_nets or start_nets[name][1] != final_nets[name][1])
    new_pins = sorted(name for name in final_nets if name in start_nets and start_nets[name][0] != final_nets[name][0])
    unrouted_change = sorted(set(new_pins) - set(rerouted))

    lines = []
    lines.append("| figure | value |")
    lines.append("|---|---|")
    lines.append(f"| cells added | {len(added)} |")
    lines.append(f"| cells removed | {len(removed)} |")
    lines.append(f"| cells resized | {len(resized)} |")
    lines.append(f"| cells moved | {len(moved)} |")
    lines.append(f"| nets rerouted | {len(rerouted)} |")
    lines.append(f"| nets with new pins and old wires | {len(unrouted_change)} |")
    lines.append("")
    lines.append("cells added by kind")
    for master, count in sorted(Counter(final_cells[name][0] for name in added).items()):
        lines.append(f"  {master} {count}")
    lines.append("cells removed by kind")
    for master, count in sorted(Counter(start_cells[name][0] for name in removed).items()):
        lines.append(f"  {master} {count}")
    if resized:
        lines.append("cells resized")
        for name in resized:
            lines.append(f"  {name} {start_cells[name][0]} -> {final_cells[name][0]}")
    if moved:
        lines.append("cells moved")
        for name in moved:
            lines.append(f"  {name}")

    # SLACK
    lines.append("")
    lines.append("| mode | corner | setup slack (ns) | hold slack (ns) |")
    lines.append("|---|---|---|---|")
    for mode in ("func", "shift"):
        for corner in ("ss", "ff"):
            setup = worst_slack(f"{args.reports}/setup_{mode}_{corner}.txt")
            hold = worst_slack(f"{args.reports}/hold_{mode}_{corner}.txt")
            lines.append(f"| {mode} | {corner} | {setup:.3f} | {hold:.3f} |")

    # CHAINS AND TIMES
    lines.append("")
    lines.append("scan chains")
    lines += ["  " + line for line in open(args.chains).read().splitlines()]
    lines.append("")
    lines.append("stage times")
    total = 0
    for line in open(args.times).read().splitlines():
        lines.append("  " + line)
        total += int(line.split()[1])
    lines.append(f"  total {total} s")

    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    if moved or unrouted_change:
        print(f"FAIL: {len(moved)} start cells moved, {len(unrouted_change)} nets with new pins keep old wires", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    try:
        main()
    except FigureError as error:
        print(f"FAIL: {error}", file=sys.stderr)
        sys.exit(1)
