#!/usr/bin/env python3
import math
import os
import re
import sys

PREFIX = "spare_"
FLOP = "sky130_fd_sc_hd__sdfxtp_1"
COMPONENT = re.compile(r"^\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)")
TERMINAL = re.compile(r"\( (\S+) (\S+) \)")


def main(path):
    with open(path) as handle:
        lines = handle.readlines()
    scale = next(int(line.split()[3]) for line in lines if line.startswith("UNITS DISTANCE MICRONS"))

    # PLACED FLOPS
    origins = {}
    spares = []
    for line in lines:
        match = COMPONENT.match(line)
        if match and match.group(2) == FLOP:
            origins[match.group(1)] = (int(match.group(3)), int(match.group(4)))
            if match.group(1).startswith(PREFIX):
                spares.append(match.group(1))
    if not spares:
        sys.exit(f"no spare {FLOP} in {path}")

    # NET TERMINALS
    # A net's pins stand before its first '+', on one line or more.
    start = lines.index(next(line for line in lines if line.startswith("NETS ")))
    nets = {}
    current = None
    for index in range(start + 1, len(lines)):
        words = lines[index].split()
        if words[:1] == ["END"]:
            break
        if words[:1] == ["-"]:
            current = [words[1], index, [], True]
            nets[words[1]] = current
        if current is None or not current[3]:
            continue
        text = lines[index]
        if " + " in text or text.rstrip().endswith(";"):
            text = text.split(" + ")[0]
            current[3] = False
        current[2] += TERMINAL.findall(text)

    # SPARE FLOP ON ITS TIE NET
    spare = sorted(spares)[0]
    tie = next((net for net in nets.values() if (spare, "SCD") in net[2]), None)
    if tie is None:
        sys.exit(f"{spare} SCD is on no net in {path}")

    # NEAREST CHAIN FLOP
    choice = None
    for name, index, terminals, _ in nets.values():
        owners = [cell for cell, pin in terminals if pin == "Q" and cell in origins and not cell.startswith(PREFIX)]
        chained = [cell for cell, pin in terminals if pin == "SCD" and cell in origins and not cell.startswith(PREFIX)]
        if len(owners) != 1 or not chained:
            continue
        distance = math.dist(origins[owners[0]], origins[spare]) / scale
        if choice is None or distance < choice[0]:
            choice = (distance, name, index, owners[0])
    if choice is None:
        sys.exit(f"no scan chain net in {path}")
    distance, chain, chain_index, owner = choice

    # MOVE THE SCAN INPUT ONTO THE CHAIN
    pin = re.compile(rf"\( {re.escape(spare)} SCD \) ?")
    found = next(index for index in range(tie[1], len(lines)) if pin.search(lines[index]))
    lines[found] = pin.sub("", lines[found], count=1)
    name = re.compile(rf"- {re.escape(chain)}(?=\s)")
    lines[chain_index] = name.sub(lambda match: f"{match.group(0)} ( {spare} SCD )", lines[chain_index], count=1)
    print(f"{spare} SCD moved from {tie[0]} to {chain}, the Q net of {owner}, {distance:.2f} um away")

    # Write a new file, so that a linked copy of the database is left alone.
    with open(path + ".fault", "w") as handle:
        handle.writelines(lines)
    os.replace(path + ".fault", path)


if __name__ == "__main__":
    main(sys.argv[1])
