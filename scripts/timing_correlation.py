#!/usr/bin/env python3
import argparse
import fnmatch
import glob
import os
import re
import sys

MQ_LOOP = ["*.u_mq.a_reg*", "*.u_mq.c_reg*", "*.u_mq.context_*", "*.u_mq.loop_*"]
STRIPE_COLUMN_LOOP = ["*.u_coder.*"]


def instance(pin):
    return pin.rsplit("/", 1)[0]


def in_unit(point, kind, patterns):
    return kind == "cell" and any(fnmatch.fnmatchcase(instance(point), pattern) for pattern in patterns)


# CLASSES
# Each class is read at one mode, corner and check, and holds the endpoints whose worst path there fits its rule;
# a row is (endpoint, endpoint kind, startpoint, startpoint kind).
CLASSES = [
    ("inputs", "func", "ss", "setup", lambda row: row[3] == "port" and row[2].startswith("in_")),
    ("outputs", "func", "ss", "setup", lambda row: row[1] == "port" and row[0].startswith("out_")),
    ("mq_loop", "func", "ss", "setup",
     lambda row: in_unit(row[0], row[1], MQ_LOOP) and in_unit(row[2], row[3], MQ_LOOP)),
    ("stripe_column_loop", "func", "ss", "setup",
     lambda row: in_unit(row[0], row[1], STRIPE_COLUMN_LOOP) and in_unit(row[2], row[3], STRIPE_COLUMN_LOOP)),
    ("sram_read", "func", "ss", "setup", lambda row: row[3] == "macro"),
    ("sram_write", "func", "ss", "setup", lambda row: row[1] == "macro"),
    ("shift_setup", "shift", "ss", "setup", lambda row: True),
    ("shift_hold", "shift", "ff", "hold", lambda row: True),
    ("sram_write_hold", "func", "ff", "hold", lambda row: row[1] == "macro"),
]

# The flow's reports from before the endpoint tables hold one path report for some classes: the worst path from
# or to the class, which need not be any endpoint's worst path.
PATH_REPORTS = {
    "inputs": "ports_in.txt",
    "outputs": "ports_out.txt",
    "mq_loop": "mq_loop.txt",
    "stripe_column_loop": "stripe_column_loop.txt",
    "sram_read": "sram_read.txt",
    "sram_write": "sram_write.txt",
}


class InputError(Exception):
    pass


# FLOW REPORTS
def read_endpoint_table(path):
    rows = {"setup": [], "hold": []}
    with open(path) as handle:
        lines = handle.read().split("\n")
    if lines and lines[-1] == "":
        lines.pop()
    if not lines or lines[0] != "check\tslack_ns\tendpoint\tendpoint_kind\tstartpoint\tstartpoint_kind":
        raise InputError(f"{path}: no header line")
    if len(lines) < 2 or not re.fullmatch(r"end\t\d+", lines[-1]):
        raise InputError(f"{path}: no closing count, the table is cut short")
    body = lines[1:-1]
    if int(lines[-1].split("\t")[1]) != len(body):
        raise InputError(f"{path}: {len(body)} rows against the closing count {lines[-1].split()[1]}")
    for number, line in enumerate(body, 2):
        fields = line.split("\t")
        if (len(fields) != 6 or fields[0] not in rows or fields[3] not in ("port", "macro", "cell")
                or fields[5] not in ("port", "macro", "cell")):
            raise InputError(f"{path}:{number}: unparsed line")
        try:
            slack = float(fields[1])
        except ValueError:
            raise InputError(f"{path}:{number}: unparsed slack") from None
        rows[fields[0]].append((slack, tuple(fields[2:])))
    return rows


def read_path_report(path):
    start = end = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("Startpoint:"):
                start = line.split()[1]
            elif line.startswith("Endpoint:"):
                end = line.split()[1]
            else:
                match = re.fullmatch(r"\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)\s*", line)
                if match:
                    if start is None or end is None:
                        raise InputError(f"{path}: slack line without a start or end")
                    return float(match.group(1)), end, start
    raise InputError(f"{path}: no path with a slack")


def flow_side(directory):
    if not os.path.isdir(directory):
        raise InputError(f"{directory}: no such folder")
    tables = sorted(glob.glob(os.path.join(directory, "endpoints_*_*.tsv")))
    found = {}
    if tables:
        read = {}
        for name, mode, corner, check, rule in CLASSES:
            path = os.path.join(directory, f"endpoints_{mode}_{corner}.tsv")
            if not os.path.exists(path):
                continue
            if path not in read:
                read[path] = read_endpoint_table(path)
            found[name] = (select(read[path][check], rule), os.path.basename(path))
        return "endpoint tables (each endpoint's worst path)", found
    for name, file in PATH_REPORTS.items():
        path = os.path.join(directory, file)
        if os.path.exists(path):
            slack, end, start = read_path_report(path)
            found[name] = ((slack, end, start), file)
    return "class path reports (the worst path from or to each class)", found


def select(rows, rule):
    chosen = [(slack, row) for slack, row in rows if rule(row)]
    if not chosen:
        return None
    slack, row = min(chosen, key=lambda item: (item[0], item[1][0]))
    return slack, row[0], row[2]


# SIGN-OFF OUTPUTS
def read_signoff_table(path):
    rows = {"max": [], "min": []}
    worst = {}
    macro_pins = set()
    ports = set()
    ended = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            try:
                if kind == "slack":
                    if len(fields) != 7 or fields[1] not in rows:
                        raise ValueError
                    rows[fields[1]].append((float(fields[4]), fields[2], fields[3] == "1", fields[5], fields[6]))
                elif kind == "worst":
                    if len(fields) != 3:
                        raise ValueError
                    worst[fields[1]] = float(fields[2])
                elif kind == "macro_pin":
                    if len(fields) != 2:
                        raise ValueError
                    macro_pins.add(fields[1])
                elif kind == "port":
                    if len(fields) < 3:
                        raise ValueError
                    ports.add(fields[1])
                elif kind == "end":
                    ended = True
            except ValueError:
                raise InputError(f"{path}:{number}: unparsed {kind} line") from None
    if not ended:
        raise InputError(f"{path}: no end line, the table is cut short")
    for side in rows:
        if side not in worst:
            raise InputError(f"{path}: no worst {side} slack")
        if rows[side] and abs(min(row[0] for row in rows[side]) - worst[side]) > 1e-5:
            raise InputError(f"{path}: the {side} slacks do not reach the worst one, {worst[side]}")

    def kind_of(point):
        return "port" if point in ports else "macro" if point in macro_pins else "cell"

    table = {"setup": [], "hold": []}
    for side, check in (("max", "setup"), ("min", "hold")):
        for slack, role, is_port, end, start in rows[side]:
            table[check].append((slack, (end, kind_of(end), start, kind_of(start))))
    return table


def signoff_side(directory):
    timing = os.path.join(directory, "timing")
    if not os.path.isdir(timing):
        raise InputError(f"{timing}: no such folder")
    found = {}
    read = {}
    for name, mode, corner, check, rule in CLASSES:
        folders = glob.glob(os.path.join(timing, mode, corner + "_*"))
        if len(folders) != 1:
            continue
        path = os.path.join(folders[0], "sta.tsv")
        if not os.path.exists(path):
            raise InputError(f"{path}: no such file")
        if path not in read:
            read[path] = read_signoff_table(path)
        found[name] = (select(read[path][check], rule), os.path.relpath(path, directory))
    return found


# TABLE
def compare(flow_directory, signoff_directory, limit):
    lines = [f"flow reports: {flow_directory}", f"sign-off outputs: {signoff_directory}", f"limit: {limit:.3f} ns", ""]
    try:
        source, flow = flow_side(flow_directory)
        signoff = signoff_side(signoff_directory)
    except (OSError, InputError) as error:
        lines.append(f"FAIL: {error}")
        return lines, False
    lines.insert(1, f"flow figures from the {source}")
    header = f"{'class':19s} {'check':16s} {'worst endpoint (sign-off)':70s} {'flow ns':>8s} {'sign-off ns':>11s} " \
             f"{'diff ns':>8s}  verdict"
    lines += [header, "-" * len(header)]
    failed = 0
    for name, mode, corner, check, rule in CLASSES:
        label = f"{mode} {corner} {check}"
        flow_figure, flow_file = flow.get(name, (None, None))
        signoff_figure, signoff_file = signoff.get(name, (None, None))
        if flow_file is None or signoff_file is None or flow_figure is None or signoff_figure is None:
            missing = "flow" if flow_figure is None else "sign-off"
            lines.append(f"{name:19s} {label:16s} {'(no ' + missing + ' figure)':70s} {'':>8s} {'':>11s} {'':>8s}  "
                         f"FAIL missing")
            failed += 1
            continue
        difference = round(flow_figure[0] - signoff_figure[0], 3) + 0.0
        verdict = "PASS" if abs(difference) <= limit else "FAIL"
        failed += verdict == "FAIL"
        lines.append(f"{name:19s} {label:16s} {signoff_figure[1]:70s} {flow_figure[0]:8.3f} {signoff_figure[0]:11.3f} "
                     f"{difference:+8.3f}  {verdict}")
        if flow_figure[1] not in (signoff_figure[1], instance(signoff_figure[1])):
            lines.append(f"{'':19s} {'':16s} flow's worst endpoint: {flow_figure[1]}")
    lines.append("")
    lines.append(f"FAIL: {failed} of {len(CLASSES)} classes" if failed else
                 f"PASS: all {len(CLASSES)} classes within {limit:.3f} ns")
    return lines, not failed


def main():
    parser = argparse.ArgumentParser(
        description="Compares the flow's routed timing of one release with sign-off's, class by class; exits with 1 "
                    "on any class out of the limit or missing, and on an input that cannot be read.")
    parser.add_argument("--flow-reports", required=True, help="the routed reports, final/reports/paths of a release")
    parser.add_argument("--signoff-dir", required=True, help="the --out folder of a sign-off run with the slack check")
    parser.add_argument("--limit", type=float, default=0.1, help="largest difference in ns (0.1)")
    parser.add_argument("--out", required=True, help="file for the table")
    args = parser.parse_args()
    lines, passed = compare(args.flow_reports, args.signoff_dir, args.limit)
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    with open(args.out, "w") as handle:
        handle.write(text)
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
