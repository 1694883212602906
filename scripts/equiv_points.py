#!/usr/bin/env python3
import argparse
import fnmatch
import json
import re
import sys
from pathlib import Path

INSTANCE = re.compile(r"^  (\S+) (\\\S+ |\S+)\s*\((.*?)\n  \);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\((.*?)\)(?=,\s*\n|\s*\n|\s*$)", re.S)
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "COUT", "SUM", "HI", "LO"}


def net_name(text):
    text = text.strip()
    return text[1:].strip() if text.startswith("\\") else text


# An escaped name ends at white space, which the pin's closing parenthesis must not follow directly.
def connection(value):
    return value + " " if value.startswith("\\") else value


def instances(netlist):
    for match in INSTANCE.finditer(netlist):
        cell, name, body = match.group(1), net_name(match.group(2)), match.group(3)
        pins = {pin: connection(value.strip()) for pin, value in PIN.findall(body)}
        yield match, cell, name, pins


# CUT
# Every SRAM clock pin that a clock gate drives is moved to the gate's clock input. The gates and the registers
# that only fed their enables are left without load, and are taken out with the cells of their enable logic.
def cut(args):
    netlist = Path(args.netlist).read_text()
    cells = list(instances(netlist))
    gates = {net_name(pins["GCLK"]): (name, pins["CLK"]) for _, cell, name, pins in cells
             if cell.startswith(args.gate_cell) and "GCLK" in pins}

    points = []
    edits = {}
    for match, cell, name, pins in cells:
        if not any(fnmatch.fnmatch(cell, pattern) for pattern in args.macro):
            continue
        body = match.group(0)
        for pin in args.clock_pin:
            if pin not in pins or net_name(pins[pin]) not in gates:
                continue
            gate, clock = gates[net_name(pins[pin])]
            body = re.sub(rf"\.{pin}\([^)]*\)", lambda _: f".{pin}({clock})", body)
            pins[pin] = clock
            points.append({"point": f"{name}.{pin}", "gate": gate})
        edits[match.start()] = (match.end(), body)
    if not points:
        raise SystemExit(f"{args.netlist}: no macro clock pin is driven by a {args.gate_cell} cell")

    # Cells whose outputs nobody reads any longer go, until none is left.
    removed = set()
    cut_gates = {point["gate"] for point in points}
    assigned = {net_name(net) for right in re.findall(r"^\s*assign\s+[^=]+=([^;]+);", netlist, re.M)
                for net in re.findall(r"\\\S+|[\w\[\]$.]+", right)}
    while True:
        readers = dict.fromkeys(assigned, 1)
        for match, cell, name, pins in cells:
            if name in removed:
                continue
            for pin, value in pins.items():
                if pin not in OUTPUT_PINS:
                    for net in re.findall(r"\\\S+|[\w\[\]$.]+", value):
                        readers[net_name(net)] = readers.get(net_name(net), 0) + 1
        ports = set(re.findall(r"^\s*output\s+(?:\[[^]]*\]\s*)?(\w+)", netlist, re.M))
        dead = []
        for match, cell, name, pins in cells:
            if name in removed or any(fnmatch.fnmatch(cell, pattern) for pattern in args.macro):
                continue
            outputs = [net_name(value) for pin, value in pins.items() if pin in OUTPUT_PINS]
            if outputs and not any(readers.get(net) or net.split("[")[0] in ports for net in outputs):
                if name in cut_gates or re.search(args.dead_register, name) or "CLK" not in pins:
                    dead.append(name)
        if not dead:
            break
        removed.update(dead)

    kept = []
    position = 0
    for match, cell, name, pins in cells:
        end, body = edits.get(match.start(), (match.end(), match.group(0)))
        kept.append(netlist[position:match.start()])
        if name not in removed:
            kept.append(body)
        position = end
    kept.append(netlist[position:])
    Path(args.out).write_text("".join(kept))

    gone_gates = sorted(name for name in removed if name in cut_gates)
    registers = sorted(name for name in removed if re.search(args.dead_register, name))
    summary = {"cut_points": points, "removed_gates": gone_gates, "removed_registers": registers,
               "removed_cells": len(removed)}
    Path(args.summary).write_text(json.dumps(summary, indent=1) + "\n")
    print(f"cut {len(points)} macro clock pins; removed {len(gone_gates)} gates, {len(registers)} registers and "
          f"{len(removed) - len(gone_gates) - len(registers)} cells of their enable logic")
    if len(gone_gates) != len(cut_gates):
        raise SystemExit(f"FAIL: {len(cut_gates) - len(gone_gates)} cut gates still drive something")


def escaped(name):
    return f"\\{name} "


# GATES AS ENABLES
# A latch-based gate on a flip-flop's clock is the same as a hold multiplexer in front of its D input, selected by
# the gate's enable or test enable. Each gate that the other netlist lacks is rewritten so, on every flip-flop that
# it clocks, and a gate that clocks anything else is refused.
def enables(args):
    netlist = Path(args.netlist).read_text()
    cells = list(instances(netlist))
    names = {name for _, _, name, _ in cells}
    keep = set()
    if args.except_in:
        keep = {name for _, cell, name, _ in instances(Path(args.except_in).read_text())
                if cell.startswith(args.gate_cell)}
    gates = {}
    for _, cell, name, pins in cells:
        if cell.startswith(args.gate_cell) and name not in keep:
            gates[net_name(pins["GCLK"])] = (name, pins)

    edits = {}
    added = []
    wires = []
    loads = {net: [] for net in gates}
    for match, cell, name, pins in cells:
        for pin, value in pins.items():
            if pin not in OUTPUT_PINS and net_name(value) in gates:
                loads[net_name(value)].append((match, cell, name, pin))
    rewritten = 0
    for net, (gate, pins) in gates.items():
        enable = f"{gate}.hold_enable"
        wires.append(enable)
        added.append(f"  {args.or_cell} {escaped(gate + '.hold_or')} (\n    .A({pins['GATE']}),\n"
                     f"    .B({pins['SCE']}),\n    .X({escaped(enable)})\n  );\n")
        for match, cell, name, pin in loads[net]:
            flop = dict(instances(match.group(0)).__next__()[3])
            if pin != "CLK" or "D" not in flop or "Q" not in flop:
                raise SystemExit(f"FAIL: gate {gate} drives {cell} {name} at {pin}, which is not a flip-flop's clock")
            load = f"{name}.hold_load"
            wires.append(load)
            added.append(f"  {args.mux_cell} {escaped(name + '.hold_mux')} (\n    .A0({flop['Q']}),\n"
                         f"    .A1({flop['D']}),\n    .S({escaped(enable)}),\n    .X({escaped(load)})\n  );\n")
            body = re.sub(r"\.CLK\([^)]*\)", lambda _: f".CLK({pins['CLK']})", match.group(0))
            body = re.sub(r"\.D\([^)]*\)", lambda _: f".D({escaped(load)})", body)
            edits[match.start()] = (match.end(), body)
            rewritten += 1
        gate_match = next(match for match, _, name, _ in cells if name == gate)
        edits[gate_match.start()] = (gate_match.end(), "")
    clash = [name for name in wires if name in names]
    if clash:
        raise SystemExit(f"FAIL: {clash[0]} is already a name in {args.netlist}")

    parts = []
    position = 0
    for start in sorted(edits):
        end, body = edits[start]
        parts.append(netlist[position:start])
        parts.append(body)
        position = end
    parts.append(netlist[position:])
    text = "".join(parts)
    declarations = "".join(f"  wire {escaped(name)};\n" for name in wires)
    first_wire = re.search(r"^  wire ", text, re.M)
    text = text[:first_wire.start()] + declarations + text[first_wire.start():]
    end = text.rindex("endmodule")
    text = text[:end] + "".join(added) + text[end:]
    Path(args.out).write_text(text)
    print(f"{len(gates)} gates rewritten as hold multiplexers on {rewritten} flip-flops")
    if args.list:
        Path(args.list).write_text("".join(f"{gates[net][0]}\n" for net in gates))


# PACKED ARRAYS
# The release declares the gated register arrays packed, so that each entry can sit on its own gated clock, and
# synthesis names their flip-flops by the flat bit (queue[100]) where release 1.3's carry entry and bit
# (queue[2][8]). Each such flip-flop of the candidate takes the reference's name, the entry's width coming from
# the reference's own names.
FLOP_NAME = re.compile(r"^(.*)\[(\d+)\](\$_\w+)$")
FLOP_NAME_2D = re.compile(r"^(.*)\[(\d+)\]\[(\d+)\](\$_\w+)$")


def rename(args):
    reference = [name for _, _, name, pins in instances(Path(args.reference).read_text()) if "CLK" in pins]
    widths = {}
    for name in reference:
        match = FLOP_NAME_2D.match(name)
        if match:
            widths[match.group(1)] = max(widths.get(match.group(1), 0), int(match.group(3)) + 1)
    netlist = Path(args.netlist).read_text()
    cells = list(instances(netlist))
    bases_2d = {FLOP_NAME_2D.match(name).group(1) for _, _, name, _ in cells if FLOP_NAME_2D.match(name)}
    edits = {}
    renamed = {}
    for match, cell, name, pins in cells:
        flat = FLOP_NAME.match(name)
        if "CLK" not in pins or not flat or FLOP_NAME_2D.match(name):
            continue
        base, bit, suffix = flat.group(1), int(flat.group(2)), flat.group(3)
        if base not in widths or base in bases_2d:
            continue
        new = f"{base}[{bit // widths[base]}][{bit % widths[base]}]{suffix}"
        body = match.group(0).replace(match.group(2), escaped(new), 1)
        edits[match.start()] = (match.end(), body)
        renamed[base] = renamed.get(base, 0) + 1
    parts = []
    position = 0
    for start in sorted(edits):
        end, body = edits[start]
        parts.append(netlist[position:start])
        parts.append(body)
        position = end
    parts.append(netlist[position:])
    Path(args.out).write_text("".join(parts))
    arrays = sorted({re.sub(r"g_engine\[\d+\]", "g_engine[*]", base) for base in renamed})
    print(f"renamed {len(edits)} flip-flops of {len(renamed)} packed arrays ({len(arrays)} kinds) to entry and bit: "
          f"{', '.join(arrays)}")
    if args.expect_arrays and len(arrays) != args.expect_arrays:
        raise SystemExit(f"FAIL: {len(arrays)} packed arrays renamed, expected {args.expect_arrays}")


# GATED REGISTERS
# Flip-flops of the candidate whose clock is the output of a clock gate that the golden lacks.
def gated_registers(netlist_path, reference_path, gate_cell):
    def gate_outputs(text):
        return {net_name(pins["GCLK"]): name for _, cell, name, pins in instances(text)
                if cell.startswith(gate_cell) and "GCLK" in pins}

    reference_gates = set(gate_outputs(Path(reference_path).read_text()).values())
    text = Path(netlist_path).read_text()
    new_gates = {net: name for net, name in gate_outputs(text).items() if name not in reference_gates}
    registers = []
    for _, cell, name, pins in instances(text):
        if "CLK" in pins and "GCLK" not in pins and net_name(pins["CLK"]) in new_gates:
            registers.append((name, new_gates[net_name(pins["CLK"])]))
    return sorted(new_gates.values()), registers


# CLASSIFY
def read_json(path):
    try:
        return json.loads(Path(path).read_text())
    except (OSError, ValueError) as error:
        raise SystemExit(f"FAIL: cannot read {path}: {error}")


def read_classes(path):
    classes = read_json(path)
    for entry in classes:
        if not {"name", "kind", "reason", "patterns"} <= entry.keys():
            raise SystemExit(f"{path}: class {entry.get('name', '?')} lacks a key")
    return classes


def strip_cell(name):
    return name.split("$")[0]


def classify(args):
    classes = read_classes(args.classes)
    found = {entry["name"]: [] for entry in classes}
    problems = []

    def place(kind, point):
        for entry in classes:
            if entry["kind"] == kind and any(fnmatch.fnmatchcase(strip_cell(point), pattern)
                                             for pattern in entry["patterns"]):
                found[entry["name"]].append(point)
                return
        problems.append(f"{kind} {point} is in no expected class")

    # Plain comparison: registers and clock gates with no partner, and the points that rest on them.
    plain = read_json(args.plain)
    unmatched = plain.get("diagnosis", {}).get("unmatched")
    if plain.get("verdict") != "INCONCLUSIVE" or not isinstance(unmatched, list) or not unmatched:
        raise SystemExit(f"FAIL: {args.plain}: expected an inconclusive verdict that lists registers without a "
                         f"partner, read {plain.get('verdict')} ({plain.get('why', '')})")
    for entry in unmatched:
        place(f"one-sided {entry['design']}", entry["register"])
    if not Path(args.plain_log).is_file():
        raise SystemExit(f"FAIL: {args.plain_log} is missing")
    log = Path(args.plain_log).read_text(errors="replace")
    resting = re.search(r"(\d+) points rest on registers without partner", log)
    if not resting:
        raise SystemExit(f"FAIL: {args.plain_log}: no count of points that rest on registers without a partner")

    # Cut points, and the candidate's registers behind a new gate.
    summary = read_json(args.cut_summary)
    for point in summary["cut_points"]:
        place("cut", point["point"])
    for register in summary["removed_registers"]:
        if register not in [entry["register"] for entry in unmatched if entry["design"] == "candidate"]:
            problems.append(f"removed register {register} has a partner in the golden")
    if int(resting.group(1)) != len(summary["cut_points"]):
        problems.append(f"{resting.group(1)} points rest on registers without partner, "
                        f"but {len(summary['cut_points'])} were cut")
    new_gates, registers = gated_registers(args.candidate, args.golden, args.gate_cell)
    for register, gate in registers:
        place("gated", register)

    # Proof with the cut points taken out.
    proof = read_json(args.cut_report)
    comparison = proof.get("comparison", {})
    compared = comparison.get("compare_points_compared", 0)
    for difference in comparison.get("differences", []):
        problems.append(f"{difference['golden']} differs where nothing is expected to")
    if proof.get("verdict") != "EQUIVALENT" or proof.get("exit_code") != 0:
        problems.append(f"the proof with the cut points taken out ends {proof.get('verdict')}: {proof.get('why', '')}")
    if compared == 0:
        problems.append("the proof with the cut points taken out compared nothing")
    stores = proof.get("counted", {}).get("stores", [0, 0])
    one_sided = proof.get("designs", [{}, {}])[1].get("compare_points", {}).get("one_sided", 0)
    if stores[0] != stores[1] or one_sided:
        problems.append(f"the proof pairs {stores[0]} registers with {stores[1]}, with {one_sided} one-sided points")

    lines = [f"plain comparison: {plain['verdict']}, {len(unmatched)} registers and gates without partner, "
             f"{resting.group(1)} points rest on them"]
    lines.append(f"cut: {len(summary['cut_points'])} macro clock pins, {len(summary['removed_gates'])} gates and "
                 f"{len(summary['removed_registers'])} registers taken out")
    lines.append(f"candidate: {len(new_gates)} clock gates that the golden lacks, {len(registers)} flip-flops on "
                 f"the {len(new_gates) - len(summary['cut_points'])} that are not cut")
    lines.append("")
    for entry in classes:
        points = found[entry["name"]]
        lines.append(f"{entry['name']:<28} {len(points):>5}  {entry['reason']}")
        for point in sorted(points)[:args.show]:
            lines.append(f"    {point}")
        if len(points) > args.show:
            lines.append(f"    ... {len(points) - args.show} more")
        if not points:
            problems.append(f"expected class {entry['name']} has no point")
    lines.append("")
    points = proof.get("designs", [{}, {}])[1].get("compare_points", {})
    lines.append(f"proof with the cut points taken out: {proof.get('verdict')} (exit {proof.get('exit_code')}), "
                 f"{compared} compare points {'proved equal' if not problems else 'compared'}"
                 + (f", {compared - len(summary['cut_points'])} without the cut pins, which now compare clock with clock"
                    if compared else ""))
    lines.append(f"  {points.get('top_outputs', 0)} outputs, {points.get('sequential_inputs', 0)} register inputs, "
                 f"{points.get('other', 0)} macro pins; {stores[0]} registers paired one to one")
    for assumption in proof.get("assumes", []):
        lines.append(f"  assuming {assumption}")
    Path(args.out).write_text("\n".join(lines) + "\n")
    with open(args.points, "w") as stream:
        for entry in classes:
            for point in sorted(found[entry["name"]]):
                stream.write(f"{entry['name']} {point}\n")
    print("\n".join(lines))
    for problem in problems:
        print(f"FAIL: {problem}")
    return 1 if problems else 0


def main():
    parser = argparse.ArgumentParser(description="Cut points and classes of differences between two netlists")
    commands = parser.add_subparsers(dest="command", required=True)

    cut_parser = commands.add_parser("cut", help="move gated macro clock pins to the ungated clock")
    cut_parser.add_argument("--netlist", required=True)
    cut_parser.add_argument("--out", required=True)
    cut_parser.add_argument("--summary", required=True)
    cut_parser.add_argument("--macro", action="append", required=True, help="cell name pattern of a macro")
    cut_parser.add_argument("--clock-pin", action="append", required=True)
    cut_parser.add_argument("--gate-cell", default="sky130_fd_sc_hd__sdlclkp")
    cut_parser.add_argument("--dead-register", default=r"_selected_before\$",
                            help="pattern of registers that may go when nothing reads them")

    rename_parser = commands.add_parser("rename", help="give packed arrays' flip-flops the reference's names")
    rename_parser.add_argument("--netlist", required=True)
    rename_parser.add_argument("--reference", required=True)
    rename_parser.add_argument("--out", required=True)
    rename_parser.add_argument("--expect-arrays", type=int, default=0)

    enables_parser = commands.add_parser("enables", help="rewrite clock gates as hold multiplexers")
    enables_parser.add_argument("--netlist", required=True)
    enables_parser.add_argument("--out", required=True)
    enables_parser.add_argument("--except-in", help="keep the gates whose names this netlist also has")
    enables_parser.add_argument("--gate-cell", default="sky130_fd_sc_hd__sdlclkp")
    enables_parser.add_argument("--or-cell", default="sky130_fd_sc_hd__or2_1")
    enables_parser.add_argument("--mux-cell", default="sky130_fd_sc_hd__mux2_1")
    enables_parser.add_argument("--list", help="file that receives the names of the rewritten gates")

    classify_parser = commands.add_parser("classify", help="sort the points into the expected classes")
    classify_parser.add_argument("--classes", required=True)
    classify_parser.add_argument("--plain", required=True, help="report of the plain comparison")
    classify_parser.add_argument("--plain-log", required=True)
    classify_parser.add_argument("--cut-summary", required=True)
    classify_parser.add_argument("--cut-report", required=True, help="report of the proof without the cut points")
    classify_parser.add_argument("--golden", required=True)
    classify_parser.add_argument("--candidate", required=True)
    classify_parser.add_argument("--gate-cell", default="sky130_fd_sc_hd__sdlclkp")
    classify_parser.add_argument("--show", type=int, default=4)
    classify_parser.add_argument("--out", required=True)
    classify_parser.add_argument("--points", required=True)

    args = parser.parse_args()
    if args.command == "cut":
        cut(args)
        return 0
    if args.command == "enables":
        enables(args)
        return 0
    if args.command == "rename":
        rename(args)
        return 0
    return classify(args)


if __name__ == "__main__":
    sys.exit(main())
