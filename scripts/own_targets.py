#!/usr/bin/env python3
"""The project's own targets of a release, read from the reports of its own checks on the final database."""
import argparse
import re
import sys


class ReportError(Exception):
    pass


def read(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise ReportError(f"{path}: {error.strerror}") from error


def find(path, pattern, what):
    match = re.search(pattern, read(path), re.M)
    if not match:
        raise ReportError(f"{path}: no {what}")
    return match


def loop_slack(path):
    return float(find(path, r"^\s*(-?[0-9.]+)\s+slack \((?:MET|VIOLATED)\)", "slack line").group(1))


def clock_figures(path, clock, corner):
    match = find(path, rf"^{clock}\s+{corner}\s+(\d+)\s+([0-9.]+)\s+([0-9.]+)\s+([0-9.]+)\s+([0-9.]+)",
                 f"row for {clock} at {corner}")
    return float(match.group(3)), float(match.group(5))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--loops", required=True, help="folder of the routed timing reports")
    parser.add_argument("--loop-min", type=float, required=True)
    parser.add_argument("--sram-hold", required=True)
    parser.add_argument("--sram-hold-min", type=float, required=True)
    parser.add_argument("--clocks", required=True, help="the clock report at ss")
    parser.add_argument("--insertion-max", type=float, required=True)
    parser.add_argument("--skew-max", type=float, required=True)
    parser.add_argument("--input-pins", required=True)
    parser.add_argument("--power", required=True)
    parser.add_argument("--cells-max-mw", type=float, required=True)
    parser.add_argument("--allow-miss", action="append", default=[], metavar="TARGET",
                        help="a target whose miss is listed with its cause in the documents")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    rows = []
    try:
        for name in ("mq_loop", "stripe_column_loop"):
            slack = loop_slack(f"{args.loops}/{name}.txt")
            rows.append((name, f"setup slack >= {args.loop_min:+.2f} ns", f"{slack:+.3f} ns", slack >= args.loop_min))
        hold = float(find(args.sram_hold, r"^SRAM PIN HOLD \w+ \(ff\): .* worst (-?[0-9.]+) ns", "verdict").group(1))
        rows.append(("sram_pin_hold", f"hold slack >= {args.sram_hold_min:.2f} ns at ff", f"{hold:+.3f} ns",
                     hold >= args.sram_hold_min))
        mean, skew = clock_figures(args.clocks, "clk", "ss")
        rows.append(("insertion", f"mean <= {args.insertion_max:.2f} ns at ss", f"{mean:.3f} ns", mean <= args.insertion_max))
        rows.append(("skew", f"<= {args.skew_max:.2f} ns at ss", f"{skew:.3f} ns", skew <= args.skew_max))
        pins = find(args.input_pins, r"^INPUT PINS (PASS|FAIL): (\d+) of (\d+)", "verdict")
        rows.append(("input_pins", "one buffer at each input pin", f"{pins.group(2)} of {pins.group(3)}",
                     pins.group(1) == "PASS"))
        cells = float(find(args.power, r"^POWER (?:PASS|FAIL): standard cells ([0-9.]+) mW", "verdict").group(1))
        rows.append(("cells_power", f"<= {args.cells_max_mw:g} mW", f"{cells:.3f} mW", cells <= args.cells_max_mw))
    except ReportError as error:
        print(f"OWN TARGETS FAIL: {error}")
        return 1

    unknown = sorted(set(args.allow_miss) - {row[0] for row in rows})
    lines = [f"{'target':<20} {'aim':<34} {'measured':<14} verdict"]
    misses = []
    for name, aim, measured, met in rows:
        verdict = "met" if met else ("MISSED, listed" if name in args.allow_miss else "MISSED")
        lines.append(f"{name:<20} {aim:<34} {measured:<14} {verdict}")
        if not met and name not in args.allow_miss:
            misses.append(name)
    for name in unknown:
        lines.append(f"FAIL --allow-miss names {name}, which is no target")
    for name in args.allow_miss:
        if name not in unknown and all(met for row_name, _, _, met in rows if row_name == name):
            lines.append(f"note: {name} is met and need not be listed as a miss")
    verdict = "FAIL" if misses or unknown else "PASS"
    lines.append(f"OWN TARGETS {verdict}: {sum(row[3] for row in rows)} of {len(rows)} met"
                 + (f", missed: {', '.join(misses)}" if misses else ""))
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if verdict == "FAIL" else 0


if __name__ == "__main__":
    sys.exit(main())
