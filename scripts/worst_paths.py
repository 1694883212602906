#!/usr/bin/env python3
"""The worst paths of timing reports in report_checks' full format, as a table."""
import argparse
import fnmatch
import re
import sys


def paths(path):
    found = []
    start = end = group = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("Startpoint:"):
                start = line.split()[1]
            elif line.startswith("Endpoint:"):
                end = line.split()[1]
            elif line.startswith("Path Group:"):
                group = line.split(":", 1)[1].strip()
            else:
                match = re.search(r"(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)", line)
                if match:
                    if None in (start, end, group):
                        raise ValueError(f"{path}: slack line without a start, end or group")
                    found.append((float(match.group(1)), group, start, end))
                    start = end = group = None
    if not found:
        raise ValueError(f"{path}: no path with a slack")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reports", nargs="+")
    parser.add_argument("--count", type=int, default=5)
    parser.add_argument("--skip", action="append", default=[],
                        help="leave out paths whose end point matches this pattern (for example 'scan_out*')")
    args = parser.parse_args()
    try:
        for report in args.reports:
            rows = [row for row in sorted(paths(report))
                    if not any(fnmatch.fnmatchcase(row[3], pattern) for pattern in args.skip)][:args.count]
            if not rows:
                raise ValueError(f"{report}: no path left after leaving out {', '.join(args.skip)}")
            print(report + (f" (end points {', '.join(args.skip)} left out)" if args.skip else ""))
            for slack, group, start, end in rows:
                print(f"  {slack:9.4f}  {group:12s} {start} -> {end}")
    except (OSError, ValueError) as error:
        print(f"worst paths: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
