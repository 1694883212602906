#!/usr/bin/env python3
import argparse
import bisect
import re
import sys
from collections import defaultdict

from check_abstract import read_abstract
from check_rules import CheckError

SCALE = 1000

# Port groups of the timing table, with the load that the functional constraints put on each output group.
GROUPS = (
    ("in_* inputs", r"in_(valid|data\[\d+\]|first|last|band\[\d+\])", None),
    ("out_ready", r"out_ready", None),
    ("in_ready", r"in_ready", 0.010),
    ("out_* outputs", r"out_(valid|data\[\d+\]|keep\[\d+\]|tag\[\d+\]|first|last|pass_valid|pass_length\[\d+\])", 0.020),
    ("ring_in_*", r"ring_in_(data\[\d+\]|frame)", None),
    ("ring_out_*", r"ring_out_(data\[\d+\]|frame)", 0.010),
    ("scan_out", r"scan_out\[\d+\]", 0.010),
    ("scan_en", r"scan_en", None),
    ("scan_in", r"scan_in\[\d+\]", None),
    ("rst_n", r"rst_n", None),
    ("ring_rst_n", r"ring_rst_n", None),
)
# The resets are bounded without a hold check, so their arcs are setup checks alone.
SETUP_ONLY = ("rst_n", "ring_rst_n")
CLOCKS = ("clk", "ring_clk")


def fail(message):
    sys.exit(f"integration_tables: {message}")


def rst_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append(" ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def um(value):
    return f"{value / SCALE:.2f}"


# PINS

def pin_table(abstract):
    width, height = abstract.size
    buses = defaultdict(list)
    kinds = set()
    for name, pin in abstract.pins.items():
        if pin["use"] != "SIGNAL":
            continue
        if len(pin["shapes"]) != 1:
            raise CheckError(f"pin {name} has {len(pin['shapes'])} shapes, not one")
        layer, (x0, y0, x1, y1) = pin["shapes"][0]
        edge = "west" if x0 == 0 else "east" if x1 == width else None
        if edge is None:
            raise CheckError(f"pin {name} touches neither the west nor the east edge")
        kinds.add((layer, x1 - x0, y1 - y0))
        base = re.sub(r"\[\d+\]$", "", name)
        buses[(edge, base)].append((pin["direction"].lower(), (y0 + y1) / 2))
    if not buses:
        raise CheckError("the abstract has no signal pin")
    count = sum(len(pins) for pins in buses.values())
    shapes = ", ".join(f"{layer} {um(across)} x {um(along)} um" for layer, across, along in sorted(kinds))
    print(f"outline {um(width)} x {um(height)} um, {count} signal pins ({shapes})")
    for side in ("west", "east"):
        rows = []
        for (edge, base), pins in sorted(buses.items(), key=lambda item: min(pin[1] for pin in item[1])):
            if edge != side:
                continue
            directions = {pin[0] for pin in pins}
            if len(directions) != 1:
                raise CheckError(f"the bits of {base} differ in direction")
            ys = sorted(pin[1] for pin in pins)
            position = um(ys[0]) if len(ys) == 1 else f"{um(ys[0])} to {um(ys[-1])}"
            name = base if len(ys) == 1 else f"{base}[{len(ys) - 1}:0]"
            rows.append((name, directions.pop(), str(len(ys)), position))
        print(f"{side} edge, {sum(int(row[2]) for row in rows)} pins")
        print(rst_table(("pin", "dir", "bits", "y (um)"), rows))


# RESERVED TRACKS

def track_table(abstract, offset, pitch, width):
    die_width, die_height = abstract.size
    blocks = abstract.obstructions.get("met4", [])
    if not blocks:
        raise CheckError("the abstract has no met4 obstruction")
    half = round(width * SCALE / 2)
    spans = []
    x = round(offset * SCALE)
    while x + half <= die_width:
        closed = sorted((y0, y1) for x0, y0, x1, y1 in blocks if x0 < x + half and x1 > x - half)
        open_spans = []
        y = 0
        for y0, y1 in closed:
            if y0 > y:
                open_spans.append((y, y0))
            y = max(y, y1)
        if y < die_height:
            open_spans.append((y, die_height))
        spans.append((x, tuple(open_spans)))
        x += round(pitch * SCALE)
    rows = []
    for x, open_spans in spans:
        if rows and rows[-1][2] == open_spans and x - rows[-1][1] == round(pitch * SCALE):
            rows[-1][1] = x
            rows[-1][3] += 1
        else:
            rows.append([x, x, open_spans, 1])
    table = []
    for first, last, open_spans, count in rows:
        if open_spans == ((0, die_height),):
            text = "whole height"
        elif not open_spans:
            text = "none"
        else:
            text = ", ".join(f"{um(y0)} to {um(y1)}" for y0, y1 in open_spans)
        table.append((f"{um(first)} to {um(last)}", str(count), text))
    whole = sum(row[3] for row in rows if row[2] == ((0, die_height),))
    if whole == 0:
        raise CheckError(f"no track at {offset} + {pitch} k um is open over the whole height")
    print(f"{len(spans)} tracks, {whole} open over the whole height")
    print(rst_table(("x (um)", "tracks", "open in y (um)"), table))


# LIBERTY

TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|(?P<string>"[^"]*")|(?P<word>[-+\w.\[\]\']+)|(?P<mark>[(){}:;,])|(?P<bad>.)', re.S)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def tokens(text):
    for match in TOKEN.finditer(text):
        if match.group("bad"):
            line = text.count("\n", 0, match.start()) + 1
            raise CheckError(f"unreadable character {match.group('bad')!r} on line {line}")
        for kind in ("string", "word", "mark"):
            if match.group(kind):
                yield match.group(kind).strip('"') if kind == "string" else match.group(kind)


def read_liberty(path):
    stream = list(tokens(open(path).read()))
    position = 0

    def take(expected=None):
        nonlocal position
        if position >= len(stream):
            raise CheckError(f"{path} ends inside a group")
        token = stream[position]
        if expected is not None and token != expected:
            raise CheckError(f"{path}: '{expected}' expected, '{token}' found")
        position += 1
        return token

    def body(group):
        while stream[position] != "}":
            name = take()
            if stream[position] == ":":
                take(":")
                words = []
                while stream[position] != ";":
                    words.append(take())
                take(";")
                group.attributes[name] = " ".join(words)
                continue
            take("(")
            args = []
            while stream[position] != ")":
                token = take()
                if token != ",":
                    args.append(token)
            take(")")
            if stream[position] == "{":
                take("{")
                child = Group(name, args)
                body(child)
                take("}")
                group.groups.append(child)
            else:
                if stream[position] == ";":
                    take(";")
                group.attributes[name] = args

    top = Group("top", [])
    body_end = len(stream)
    stream.append("}")
    body(top)
    if position != body_end:
        raise CheckError(f"{path}: text after the last group")
    libraries = top.find("library")
    if len(libraries) != 1:
        raise CheckError(f"{path} holds {len(libraries)} libraries")
    return libraries[0]


def numbers(text):
    return [float(value) for value in text.split(",")]


def interpolate(axis, values, point):
    if len(axis) == 1:
        return values[0]
    index = min(max(bisect.bisect_right(axis, point) - 1, 0), len(axis) - 2)
    low, high = axis[index], axis[index + 1]
    share = (point - low) / (high - low)
    return values[index] + share * (values[index + 1] - values[index])


def table_value(library, table, point):
    templates = {template.args[0]: template for template in library.find("lu_table_template")}
    if table.args[0] == "scalar":
        return float(table.attributes["values"][0])
    template = templates.get(table.args[0])
    if template is None:
        raise CheckError(f"no template {table.args[0]}")
    variables = [template.attributes[key] for key in ("variable_1", "variable_2") if key in template.attributes]
    axes = []
    for number, variable in enumerate(variables, 1):
        source = table.attributes.get(f"index_{number}", template.attributes.get(f"index_{number}"))
        if variable not in point:
            raise CheckError(f"no reference value for {variable}")
        axes.append((numbers(source[0]), point[variable]))
    rows = [numbers(row) for row in table.attributes["values"]]
    if len(axes) == 1:
        return interpolate(axes[0][0], rows[0], axes[0][1])
    column = [interpolate(axes[1][0], row, axes[1][1]) for row in rows]
    return interpolate(axes[0][0], column, axes[0][1])


def port_arcs(library, clock_slew, data_slew):
    cells = library.find("cell")
    if len(cells) != 1:
        raise CheckError(f"the library holds {len(cells)} cells")
    figures = {}
    clocks = {}
    pins = cells[0].find("pin") + [pin for bus in cells[0].find("bus") for pin in bus.find("pin")]
    for pin in pins:
        name = pin.args[0]
        if pin.attributes.get("direction") == "input":
            figures[(name, "capacitance", None)] = float(pin.attributes["capacitance"])
        for arc in pin.find("timing"):
            kind = arc.attributes.get("timing_type")
            related = arc.attributes.get("related_pin")
            if kind in ("setup_rising", "hold_rising"):
                point = {"related_pin_transition": clock_slew, "constrained_pin_transition": data_slew}
                tables = arc.find("rise_constraint") + arc.find("fall_constraint")
                value = max(table_value(library, table, point) for table in tables)
                figures[(name, kind, related)] = value
            elif kind == "rising_edge":
                tables = arc.find("cell_rise") + arc.find("cell_fall")
                early = "sdf_cond" in arc.attributes
                figures[(name, "early" if early else "late", related)] = tables
            elif kind in ("min_clock_tree_path", "max_clock_tree_path", "minimum_period"):
                point = {"input_net_transition": clock_slew}
                tables = arc.find("cell_rise") + arc.find("cell_fall") + arc.find("rise_constraint")
                pick = min if kind == "min_clock_tree_path" else max
                clocks[(name, kind)] = pick(table_value(library, table, point) for table in tables)
            elif kind != "min_pulse_width":
                raise CheckError(f"pin {name} has an arc of type {kind}")
    return figures, clocks


def output_delay(library, tables, clock_slew, load, pick):
    point = {"input_net_transition": clock_slew, "total_output_net_capacitance": load}
    return pick(table_value(library, table, point) for table in tables)


def timing_table(paths, clock_slew, data_slew):
    corners = []
    for path in paths:
        library = read_liberty(path)
        figures, clocks = port_arcs(library, clock_slew, data_slew)
        corners.append((library.attributes.get("default_operating_conditions", path), library, figures, clocks))
    arcs = sorted({(key[0], key[2]) for _, _, figures, _ in corners for key in figures if key[1] != "capacitance"})
    grouped = defaultdict(list)
    for port, clock in arcs:
        matches = [group for group in GROUPS if re.fullmatch(group[1], port)]
        if len(matches) != 1:
            raise CheckError(f"port {port} is in {len(matches)} groups")
        grouped[(matches[0][0], clock)].append(port)
    names = [corner.split("_")[0] for corner, _, _, _ in corners]
    inputs = []
    outputs = []
    for label, _, load in GROUPS:
        clocks_of_group = sorted(clock for group, clock in grouped if group == label)
        for clock in clocks_of_group:
            members = grouped[(label, clock)]
            cells = {}
            for name, (corner, library, figures, _) in zip(names, corners):
                if load is None:
                    setup = [figures[(port, "setup_rising", clock)] for port in members
                             if (port, "setup_rising", clock) in figures]
                    hold = [figures[(port, "hold_rising", clock)] for port in members
                            if (port, "hold_rising", clock) in figures]
                    setup_only = all(port in SETUP_ONLY for port in members)
                    if len(setup) != len(members) or len(hold) != (0 if setup_only else len(members)):
                        raise CheckError(f"{label} at {corner}: a port lacks its setup or hold arc against {clock}")
                    cells[name] = (f"{max(figures[(port, 'capacitance', None)] for port in members) * 1000:.1f}",
                                   f"{max(setup):.3f}", f"{max(hold):.3f}" if hold else "none")
                else:
                    late = [output_delay(library, figures[(port, "late", clock)], clock_slew, load, max)
                            for port in members]
                    early = [output_delay(library, figures[(port, "early", clock)], clock_slew, load, min)
                             for port in members]
                    cells[name] = (f"{max(late):.3f}", f"{min(early):.3f}")
            row_label = label
            bits = sorted(int(match.group(1)) for match in (re.fullmatch(r"\w+\[(\d+)\]", port) for port in members)
                          if match)
            if len(clocks_of_group) > 1 and len(bits) == len(members):
                base = members[0].split("[")[0]
                row_label = f"{base}[{bits[0]}]" if len(bits) == 1 else f"{base}[{bits[-1]}:{bits[0]}]"
            row = [row_label, clock]
            if load is None:
                for column in range(3):
                    row += [cells[name][column] for name in names]
                inputs.append(row)
            else:
                row.append(f"{load * 1000:.0f}")
                for column in range(2):
                    row += [cells[name][column] for name in names]
                outputs.append(row)
    print(f"{', '.join(paths)}: clock transition {clock_slew} ns, data transition {data_slew} ns")
    header = ["ports", "clock"]
    for title, unit in (("cap", "fF"), ("setup", "ns"), ("hold", "ns")):
        header += [f"{title} {name} ({unit})" for name in names]
    print(rst_table(header, inputs))
    header = ["ports", "clock", "load (fF)"]
    for title in ("max", "min"):
        header += [f"{title} {name} (ns)" for name in names]
    print(rst_table(header, outputs))
    clock_rows = []
    for clock in CLOCKS:
        for name, (corner, _, _, clocks) in zip(names, corners):
            values = [clocks.get((clock, kind)) for kind in ("min_clock_tree_path", "max_clock_tree_path", "minimum_period")]
            if None in values:
                raise CheckError(f"{clock} at {corner} lacks a clock tree path or minimum period")
            clock_rows.append((clock, name, *(f"{value:.3f}" for value in values)))
    header = ("clock", "corner", "tree path min (ns)", "tree path max (ns)", "minimum period (ns)")
    print(rst_table(header, clock_rows))


def main():
    parser = argparse.ArgumentParser(description="Prints the integration notes' tables from the hand-off views.")
    parser.add_argument("table", choices=("pins", "tracks", "timing"))
    parser.add_argument("--lef", default="views/millau_t1.lef")
    parser.add_argument("--lib", action="append", help="a timing model, once for each corner")
    parser.add_argument("--mode", choices=("func", "shift"), default="func", help="the models' mode, without --lib")
    parser.add_argument("--offset", type=float, default=0.46, help="first reserved track from the west edge, um")
    parser.add_argument("--pitch", type=float, default=4.6, help="reserved track pitch, um")
    parser.add_argument("--width", type=float, default=0.3, help="reserved track width, um")
    parser.add_argument("--clock-slew", type=float, default=0.1, help="clock transition at the clock pins, ns")
    parser.add_argument("--data-slew", type=float, default=0.1, help="transition at the input pins, ns")
    args = parser.parse_args()
    try:
        if args.table == "timing":
            paths = args.lib or [f"views/millau_t1_{args.mode}_{corner}.lib" for corner in ("ss", "ff")]
            timing_table(paths, args.clock_slew, args.data_slew)
        else:
            abstract = read_abstract(args.lef, SCALE)
            if args.table == "pins":
                pin_table(abstract)
            else:
                track_table(abstract, args.offset, args.pitch, args.width)
    except (CheckError, OSError, KeyError, ValueError, IndexError) as error:
        fail(f"{type(error).__name__}: {error}")


if __name__ == "__main__":
    main()
