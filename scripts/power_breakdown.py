#!/usr/bin/env python3
import argparse
import json
import math
import re
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

MATCH_TOLERANCE = 0.001
MACRO_SPLIT_TOLERANCE = 0.01
ENGINE_UNITS = ["loader", "coder", "FIFO", "MQ coder", "output", "SRAM wrapper cells", "engine glue", "macros"]
ENGINE_PATHS = [
    ("u_loader.", "loader"),
    ("u_coder.", "coder"),
    ("u_fifo.", "FIFO"),
    ("u_mq.", "MQ coder"),
    ("u_output.", "output"),
]
TOP_PATHS = [
    ("u_distributor.", "distributor"),
    ("u_merger.", "merger"),
    ("u_ring_core.", "ring core"),
    ("u_ring_node.", "ring node"),
    ("u_core_reset.", "reset synchronizers"),
    ("u_ring_reset.", "reset synchronizers"),
]
TOP_UNITS = ["distributor", "merger", "ring core", "ring node", "reset synchronizers", "top-level cells", "clock tree"]
LOW_ENABLE = 0.1
DUTY_BANDS = [("1.0", 0.999, 2.0), ("0.5-1", 0.5, 0.999), ("0.1-0.5", 0.1, 0.5), ("<0.1", -1.0, 0.1)]


class BreakdownError(Exception):
    pass


def fail(message):
    raise BreakdownError(message)


def read_text(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


# LIBERTY

def parse_function(text):
    tokens = re.findall(r"[A-Za-z_][\w]*|[01]|[!&|+^*()']", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def parse_or():
        terms = [parse_xor()]
        while peek() in ("|", "+"):
            take()
            terms.append(parse_xor())
        return terms[0] if len(terms) == 1 else ("or", terms)

    def parse_xor():
        terms = [parse_and()]
        while peek() == "^":
            take()
            terms.append(parse_and())
        return terms[0] if len(terms) == 1 else ("xor", terms)

    def parse_and():
        terms = [parse_not()]
        while peek() is not None and peek() not in ("|", "+", "^", ")"):
            if peek() in ("&", "*"):
                take()
            terms.append(parse_not())
        return terms[0] if len(terms) == 1 else ("and", terms)

    def parse_not():
        if peek() == "!":
            take()
            return ("not", [parse_not()])
        if peek() is None:
            fail(f"cannot parse function {text!r}")
        token = take()
        if token in ("0", "1"):
            node = ("constant", token == "1")
        elif token == "(":
            node = parse_or()
            if peek() != ")":
                fail(f"unbalanced function {text!r}")
            take()
        elif re.match(r"[A-Za-z_]", token):
            node = ("pin", token)
        else:
            fail(f"cannot parse function {text!r}")
        while peek() == "'":
            take()
            node = ("not", [node])
        return node

    tree = parse_or()
    if position != len(tokens):
        fail(f"cannot parse function {text!r}")
    return tree


def evaluate(tree, values):
    kind, arguments = tree
    if kind == "pin":
        return values[arguments]
    if kind == "constant":
        return arguments
    results = [evaluate(argument, values) for argument in arguments]
    if kind == "not":
        return not results[0]
    if kind == "and":
        return all(results)
    if kind == "or":
        return any(results)
    return sum(results) % 2 == 1


def read_liberty(path, cells, macro):
    text = read_text(path)
    units = {}
    for name in ("voltage_unit", "capacitive_load_unit"):
        found = re.search(name + r"\s*(?::\s*\"?([\d.]+)\s*(\w+)\"?|\(\s*([\d.]+)\s*,\s*\"?(\w+)\"?\s*\))", text)
        if found is None:
            fail(f"{path}: no {name}")
        number = found.group(1) or found.group(3)
        unit = (found.group(2) or found.group(4)).lower()
        scale = {"v": 1.0, "mv": 1e-3, "pf": 1e-12, "ff": 1e-15, "nf": 1e-9}.get(unit)
        if scale is None:
            fail(f"{path}: unknown {name} {unit}")
        units[name] = float(number) * scale
    energy_unit = units["capacitive_load_unit"] * units["voltage_unit"] ** 2

    token = re.compile(r"(\w+)\s*\(([^)]*)\)\s*\{|\}|(\w+)\s*:\s*(\"[^\"]*\"|[^;{}\n]*)\s*;"
                       r"|(\w+)\s*\(([^{};]*)\)\s*;")
    stack = []
    cell = None
    added = []
    for match in token.finditer(text):
        if match.group(1):
            group, name = match.group(1), match.group(2).split(",")[0].strip().strip('"')
            stack.append((group, name))
            if group == "cell" and len(stack) == 2:
                cell = {"pins": {}, "kind": "logic", "macro": macro, "gate": False,
                        "energy_unit": energy_unit, "clock_pin_energy": {}}
                cells[name] = cell
                added.append(cell)
            elif cell is not None and len(stack) == 3 and group in ("ff", "latch"):
                cell["kind"] = "register"
            elif cell is not None and len(stack) == 3 and group == "pin":
                cell["pins"][name] = {"direction": None, "function": None, "clock": False}
            elif cell is not None and len(stack) == 3 and group == "bus":
                cell["pins"][name] = {"direction": None, "function": None, "clock": False}
            continue
        if match.group(0) == "}":
            if not stack:
                fail(f"{path}: unbalanced braces")
            stack.pop()
            if len(stack) < 2:
                cell = None
            continue
        if cell is None or len(stack) < 2:
            continue
        if match.group(5):
            attribute, value = match.group(5), match.group(6)
        else:
            attribute, value = match.group(3), match.group(4).strip().strip('"')
        depth = len(stack)
        if depth == 2 and attribute == "clock_gating_integrated_cell":
            cell["gate"] = True
        elif depth == 3 and stack[2][0] in ("pin", "bus"):
            pin = cell["pins"][stack[2][1]]
            if attribute == "direction":
                pin["direction"] = value
            elif attribute == "function":
                pin["function"] = value
            elif attribute == "clock":
                pin["clock"] = value == "true"
        elif macro and depth == 5 and stack[2][0] == "pin" and stack[3][0] == "internal_power" and attribute == "values":
            pin_name = stack[2][1]
            if cell["pins"][pin_name]["clock"]:
                numbers = [float(number) for number in re.findall(r"[-\d.eE+]+", value)]
                energies = cell["clock_pin_energy"].setdefault(pin_name, {"rise_power": set(), "fall_power": set()})
                if stack[4][0] in energies:
                    energies[stack[4][0]].update(numbers)
    if stack:
        fail(f"{path}: unbalanced braces")

    for cell in added:
        if cell["gate"]:
            cell["kind"] = "clock gate"
        inputs = [pin for pin, data in cell["pins"].items() if data["direction"] == "input"]
        outputs = [pin for pin, data in cell["pins"].items() if data["direction"] == "output"]
        cell["inputs"], cell["outputs"] = inputs, outputs
        cell["trees"] = {}
        for pin in outputs:
            function = cell["pins"][pin]["function"]
            if function and cell["kind"] == "logic":
                cell["trees"][pin] = parse_function(function)
        cell["buffer"] = None
        if cell["kind"] == "logic" and len(outputs) == 1 and len(inputs) == 1 and outputs[0] in cell["trees"]:
            tree = cell["trees"][outputs[0]]
            if tree == ("pin", inputs[0]):
                cell["buffer"] = "buffer"
            elif tree == ("not", [("pin", inputs[0])]):
                cell["buffer"] = "inverter"


# INPUTS

def read_instances(path):
    rows = []
    with open_or_fail(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"{path}: unexpected header {header}")
        for number, line in enumerate(table, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"{path}:{number}: {len(fields)} fields instead of 6")
            try:
                internal, switching, leakage, total = (float(field) for field in fields[2:])
            except ValueError:
                fail(f"{path}:{number}: a power figure does not parse")
            if not all(math.isfinite(value) for value in (internal, switching, leakage, total)):
                fail(f"{path}:{number}: a power figure is not finite")
            if abs(internal + switching + leakage - total) > 1e-9 + 1e-6 * abs(total):
                fail(f"{path}:{number}: total_w is not the sum of its parts")
            rows.append((fields[0], fields[1], internal, switching, leakage))
    if not rows:
        fail(f"{path}: no instances")
    return rows


def open_or_fail(path):
    try:
        return open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


def read_activity(path):
    activity = {}
    line_format = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
    with open_or_fail(path) as lines:
        for number, line in enumerate(lines, start=1):
            if not line.startswith('set "::so::activity('):
                continue
            found = line_format.match(line.rstrip("\n"))
            if found is None:
                fail(f"{path}:{number}: activity line does not parse")
            try:
                rate, duty = float(found.group(2)), float(found.group(3))
            except ValueError:
                fail(f"{path}:{number}: activity figures do not parse")
            if not (math.isfinite(rate) and rate >= 0.0 and 0.0 <= duty <= 1.0):
                fail(f"{path}:{number}: activity figures out of range")
            activity[re.sub(r"\\(.)", r"\1", found.group(1))] = (rate, duty)
    if not activity:
        fail(f"{path}: no activity")
    return activity


def read_netlist(path):
    text = read_text(path)
    tokens = re.findall(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+(?::\d+)?\])?|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[(){},;.:\[\]]", text)
    instances = {}
    ports = {}
    position = 0
    declarations = ("input", "output", "inout", "wire")
    while position < len(tokens):
        token = tokens[position]
        if token in ("module", "endmodule", "assign"):
            if token == "assign":
                fail(f"{path}: assign statements are not handled")
            while position < len(tokens) and tokens[position] != ";" and token != "endmodule":
                position += 1
            position += 1
            continue
        if token in declarations:
            statement = []
            while tokens[position] != ";":
                statement.append(tokens[position])
                position += 1
            position += 1
            if token != "wire":
                width = re.match(r"\[(\d+):(\d+)\]", "".join(statement[1:6]))
                names = [name for name in statement[1:] if re.match(r"[A-Za-z_\\]", name)]
                for name in names:
                    if width:
                        high, low = int(width.group(1)), int(width.group(2))
                        for bit in range(min(high, low), max(high, low) + 1):
                            ports[f"{name}[{bit}]"] = token
                    else:
                        ports[name] = token
            continue
        cell = token
        name = tokens[position + 1].lstrip("\\")
        if tokens[position + 2] != "(":
            fail(f"{path}: cannot parse the statement at {cell} {name}")
        position += 3
        pins = {}
        while tokens[position] != ")":
            if tokens[position] == ",":
                position += 1
                continue
            if tokens[position] != ".":
                fail(f"{path}: cannot parse the pins of {name}")
            pin = tokens[position + 1]
            position += 3
            nets = []
            depth = 1
            while depth:
                part = tokens[position]
                if part == "(":
                    depth += 1
                elif part == ")":
                    depth -= 1
                elif part not in ("{", "}", ","):
                    nets.append(part.lstrip("\\"))
                position += 1
            if len(nets) == 1:
                pins[pin] = nets[0]
            else:
                for index, net in enumerate(nets):
                    pins[f"{pin}[{len(nets) - 1 - index}]"] = net
        position += 1
        if tokens[position] != ";":
            fail(f"{path}: no ';' after {name}")
        position += 1
        instances[name] = (cell, pins)
    if not instances:
        fail(f"{path}: no instances")
    return instances, ports


# CONNECTIVITY

class Design:
    def __init__(self, instances, ports, cells, activity):
        self.instances = instances
        self.ports = ports
        self.cells = cells
        self.activity = activity
        self.driver = {}
        for port, direction in ports.items():
            if direction == "input":
                self.driver[port] = ("port", port)
        for name, (cell, pins) in instances.items():
            library = cells.get(cell)
            if library is None:
                fail(f"no Liberty cell {cell} for {name}")
            for pin, net in pins.items():
                base = pin.split("[")[0]
                data = library["pins"].get(pin) or library["pins"].get(base)
                if data is None:
                    fail(f"{cell} has no pin {pin} ({name})")
                if data["direction"] == "output" and not re.match(r"\d+'", net):
                    self.driver[net] = (name, pin)
        self.clock_memo = {}
        self.clock_network = set()

    def cell_of(self, name):
        return self.cells[self.instances[name][0]]

    def pin_activity(self, name, pin):
        key = name if name in self.ports and pin is None else f"{name}.{pin}"
        if key not in self.activity:
            fail(f"no activity for {key}")
        return self.activity[key]

    def net_activity(self, net):
        source = self.driver.get(net)
        if source is None:
            fail(f"net {net} has no driver")
        if source[0] == "port":
            return self.pin_activity(source[1], None)
        return self.pin_activity(*source)

    def clock_source(self, net):
        path = []
        while True:
            if net in self.clock_memo:
                source = self.clock_memo[net]
                break
            driver = self.driver.get(net)
            if driver is None:
                fail(f"clock net {net} has no driver")
            if driver[0] == "port":
                source = ("root", driver[1])
                break
            name, pin = driver
            library = self.cell_of(name)
            if library["kind"] == "clock gate":
                source = ("gate", name)
                break
            if library["buffer"] is None:
                source = ("other", name)
                break
            path.append(net)
            self.clock_network.add(name)
            net = self.instances[name][1][library["inputs"][0]]
        for step in path:
            self.clock_memo[step] = source
        self.clock_memo[net] = source
        return source

    def canonical(self, net, limit=6):
        inversions = 0
        for _ in range(limit):
            driver = self.driver.get(net)
            if driver is None or driver[0] == "port":
                break
            library = self.cell_of(driver[0])
            if library["buffer"] is None:
                break
            if library["buffer"] == "inverter":
                inversions += 1
            net = self.instances[driver[0]][1][library["inputs"][0]]
        return net, inversions % 2


# REGISTER ENABLE

FEEDBACK = " Q"
CONE_DEPTH = 5
CONE_LEAVES = 12


def reaches(design, net, target, depth):
    root, _ = design.canonical(net)
    if root == target:
        return True
    driver = design.driver.get(root)
    if depth == 0 or driver is None or driver[0] == "port":
        return False
    cell, pins = design.instances[driver[0]]
    library = design.cells[cell]
    if driver[1] not in library["trees"]:
        return False
    return any(reaches(design, pins[pin], target, depth - 1) for pin in library["inputs"])


def cone(design, net, target, depth, leaves):
    root, invert = design.canonical(net)
    constant = re.fullmatch(r"1'[bB]([01])", root)
    if root == target:
        node = ("pin", FEEDBACK)
    elif constant:
        node = ("constant", constant.group(1) == "1")
    elif depth == 0 or not reaches(design, root, target, depth):
        leaves.add(root)
        node = ("pin", root)
    else:
        name, pin = design.driver[root]
        cell, pins = design.instances[name]
        library = design.cells[cell]
        inputs = {input_pin: cone(design, pins[input_pin], target, depth - 1, leaves)
                  for input_pin in library["inputs"]}
        node = substitute(library["trees"][pin], inputs)
    return ("not", [node]) if invert else node


def substitute(tree, inputs):
    kind, arguments = tree
    if kind == "pin":
        return inputs[arguments]
    if kind == "constant":
        return tree
    return (kind, [substitute(argument, inputs) for argument in arguments])


# The nets that enter the path from Q to D are taken as independent. That is exact for a mux whose selects
# are one net and its inverse, and only an estimate where they share logic.
def hold_structure(design, name):
    pins = design.instances[name][1]
    if "Q" not in pins or "D" not in pins:
        return None
    target = pins["Q"]
    if not reaches(design, pins["D"], target, CONE_DEPTH):
        return None
    leaves = set()
    tree = cone(design, pins["D"], target, CONE_DEPTH, leaves)
    leaves = sorted(leaves)
    if len(leaves) > CONE_LEAVES:
        return None
    probability = [design.net_activity(leaf)[1] for leaf in leaves]

    hold = 0.0
    for assignment in range(1 << len(leaves)):
        weight = 1.0
        values = {}
        for index, leaf in enumerate(leaves):
            bit = (assignment >> index) & 1
            weight *= probability[index] if bit else 1.0 - probability[index]
            values[leaf] = bool(bit)
        if weight == 0.0:
            continue
        values[FEEDBACK] = False
        if evaluate(tree, values):
            continue
        values[FEEDBACK] = True
        if evaluate(tree, values):
            hold += weight
    driver = design.driver[design.canonical(pins["D"])[0]]
    return max(0.0, 1.0 - hold), design.instances[driver[0]][0].replace("sky130_fd_sc_hd__", "")


def register_name(name):
    base = re.sub(r"\$_[A-Z0-9_]+_$", "", name)
    base = re.sub(r"(\[\d+\])+$", "", base)
    return base


def mean(values):
    return sum(values) / len(values)


def table(out, header, body, left=(0,)):
    text = [[cell if isinstance(cell, str) else f"{cell:.3f}" if isinstance(cell, float) else str(cell)
             for cell in row] for row in [header] + body]
    widths = [max(len(row[column]) for row in text) for column in range(len(header))]
    for row in text:
        cells = [cell.ljust(width) if column in left else cell.rjust(width)
                 for column, (cell, width) in enumerate(zip(row, widths))]
        out("  ".join(cells).rstrip())


# REPORT

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--power-dir", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--limits", required=True)
    parser.add_argument("--max-cells-mw", type=float)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    lines = []
    try:
        status = breakdown(arguments, lines)
    except BreakdownError as error:
        print("\n".join(lines))
        print(f"power_breakdown: error: {error}", file=sys.stderr)
        Path(arguments.out).unlink(missing_ok=True)
        sys.exit(2)
    text = "\n".join(lines) + "\n"
    print(text, end="")
    Path(arguments.out).parent.mkdir(parents=True, exist_ok=True)
    Path(arguments.out).write_text(text)
    sys.exit(status)


def breakdown(arguments, lines):
    power_dir = Path(arguments.power_dir)
    out = lines.append

    try:
        report = json.loads(read_text(power_dir / "report.json"))
    except json.JSONDecodeError as error:
        fail(f"{power_dir / 'report.json'}: {error}")
    reference_mw = report.get("figures", {}).get("power_mw")
    if not isinstance(reference_mw, (int, float)):
        fail(f"{power_dir / 'report.json'}: no figures.power_mw")

    try:
        limits = tomllib.loads(read_text(arguments.limits))
    except tomllib.TOMLDecodeError as error:
        fail(f"{arguments.limits}: {error}")
    fixed_mw = limits.get("power", {}).get("macro_mw")
    if not isinstance(fixed_mw, dict) or not fixed_mw:
        fail(f"{arguments.limits}: no [power] macro_mw")

    script = read_text(power_dir / "power" / "power.tcl")
    found = re.search(r"set ::so::libs \[list (.*)\]", script)
    if found is None:
        fail("power/power.tcl does not name its libraries")
    cells = {}
    for index, library in enumerate(re.findall(r'"([^"]+)"', found.group(1))):
        read_liberty(library, cells, macro=index > 0)

    rows = read_instances(power_dir / "power" / "instances.tsv")
    activity = read_activity(power_dir / "activity" / "activity.tcl")
    instances, ports = read_netlist(arguments.netlist)
    design = Design(instances, ports, cells, activity)

    clock_rate = {}
    for port in ("clk", "ring_clk"):
        if port not in activity:
            fail(f"no activity for the clock port {port}")
        clock_rate[port] = activity[port][0] / 2.0
    core_rate = clock_rate["clk"]

    # CLOCK NETWORK
    for name, (cell, pins) in instances.items():
        library = cells[cell]
        for pin, net in pins.items():
            data = library["pins"].get(pin)
            if data and data["clock"] and data["direction"] == "input":
                design.clock_source(net)
        if library["kind"] == "register" and not any(
            (library["pins"].get(pin) or {}).get("clock") for pin in pins
        ):
            fail(f"register {name} has no clock pin")

    # GROUPS AND UNITS
    macro_cells = {cell for cell in cells if cells[cell]["macro"]}
    groups = defaultdict(float)
    group_counts = defaultdict(int)
    units = defaultdict(float)
    top_cells = defaultdict(lambda: [0, 0.0])
    macros = []
    registers = {}
    engines = set()
    seen = set()
    for name, cell, internal, switching, leakage in rows:
        if name in seen:
            fail(f"instance {name} has two power rows")
        seen.add(name)
        library = cells.get(cell)
        if library is None and (internal, switching, leakage) != (0.0, 0.0, 0.0):
            fail(f"no Liberty cell {cell} for {name}, which draws power")
        if library is None:
            groups["physical cells"] += 0.0
            group_counts["physical cells"] += 1
        elif cell in macro_cells:
            if cell not in fixed_mw:
                fail(f"{arguments.limits}: no fixed power for the macro cell {cell}")
            macros.append((name, cell, internal))
            groups["macros, fixed"] += fixed_mw[cell] * 1e-3
            groups["macros, clock-pin internal"] += internal
            groups["macros, leakage"] += leakage
            groups["macros, pin switching"] += switching
            group_counts["macros, fixed"] += 1
        else:
            if library["kind"] == "clock gate":
                group = "clock gates"
            elif library["kind"] == "register":
                group = "registers"
                registers[name] = (cell, internal + leakage)
            elif not library["outputs"]:
                group = "physical cells"
            elif name in design.clock_network:
                group = "clock buffers and inverters"
            elif library["kind"] == "logic":
                group = "combinational logic"
            else:
                fail(f"no group takes {name} ({cell})")
            groups[group] += internal + leakage
            group_counts[group] += 1
            wire = "clock nets" if group in ("clock gates", "clock buffers and inverters") else "data nets"
            groups[wire] += switching
            group_counts[wire] += 1

        power = internal + switching + leakage
        engine = re.match(r"g_engine\[(\d+)\]\.u_engine\.(.*)$", name)
        if engine:
            index, rest = int(engine.group(1)), engine.group(2)
            engines.add(index)
            if cell in macro_cells:
                unit = "macros"
                power += fixed_mw[cell] * 1e-3
            elif rest.startswith(("g_data[", "u_state.")):
                unit = "SRAM wrapper cells"
            elif "." not in rest:
                unit = "engine glue"
            else:
                unit = next((label for prefix, label in ENGINE_PATHS if rest.startswith(prefix)), None)
            if unit is None:
                fail(f"no unit takes {name}")
            units[(index, unit)] += power
        elif "." in name:
            unit = next((label for prefix, label in TOP_PATHS if name.startswith(prefix)), None)
            if unit is None:
                fail(f"no unit takes {name}")
            units[(None, unit)] += power
        elif name in design.clock_network:
            units[(None, "clock tree")] += power
        else:
            units[(None, "top-level cells")] += power
            kind = re.sub(r"_?\d+(_\d+)*_?$", "", name) or name
            top_cells[kind][0] += 1
            top_cells[kind][1] += power

    missing = set(instances) - seen
    if missing:
        fail(f"{len(missing)} netlist instances have no power row, for example {sorted(missing)[0]}")

    cells_w = sum(value for key, value in groups.items() if not key.startswith("macros"))
    macros_w = sum(value for key, value in groups.items() if key.startswith("macros"))
    total_w = cells_w + macros_w
    difference = (total_w * 1e3 - reference_mw) / reference_mw
    unit_total = sum(units.values())
    if abs(unit_total - total_w) > 1e-9:
        fail(f"units add up to {unit_total * 1e3:.3f} mW, groups to {total_w * 1e3:.3f} mW")

    out(f"Power breakdown of {power_dir}")
    out(f"clk {clock_rate['clk'] / 1e6:.2f} MHz, ring_clk {clock_rate['ring_clk'] / 1e6:.2f} MHz, "
        f"{len(rows)} instances")
    out("")

    # BY GROUP
    def share(watts):
        return f"{watts / total_w * 100:.1f}%"

    counts_by_cell = defaultdict(int)
    for _, cell, _ in macros:
        counts_by_cell[cell] += 1
    clock_w = groups["clock buffers and inverters"] + groups["clock gates"]
    wires_w = groups["clock nets"] + groups["data nets"]
    body = [["macros, fixed", group_counts["macros, fixed"], groups["macros, fixed"] * 1e3,
             share(groups["macros, fixed"])]]
    for cell, count in sorted(counts_by_cell.items()):
        body.append([f"  {cell} ({fixed_mw[cell]:g} mW each)", count, count * fixed_mw[cell], ""])
    for label in ("macros, clock-pin internal", "macros, leakage", "macros, pin switching"):
        body.append([label, "", groups[label] * 1e3, share(groups[label])])
    body.append(["macros", "", macros_w * 1e3, share(macros_w)])
    body.append(["clock tree", group_counts["clock buffers and inverters"] + group_counts["clock gates"],
                 clock_w * 1e3, share(clock_w)])
    for label in ("clock buffers and inverters", "clock gates"):
        body.append(["  " + label, group_counts[label], groups[label] * 1e3, share(groups[label])])
    for label in ("registers", "combinational logic", "physical cells"):
        body.append([label, group_counts[label], groups[label] * 1e3, share(groups[label])])
    body.append(["wires", group_counts["clock nets"] + group_counts["data nets"], wires_w * 1e3, share(wires_w)])
    for label in ("clock nets", "data nets"):
        body.append(["  " + label, group_counts[label], groups[label] * 1e3, share(groups[label])])
    body.append(["standard cells", "", cells_w * 1e3, share(cells_w)])
    body.append(["total", "", total_w * 1e3, share(total_w)])
    out("BY GROUP")
    table(out, ["group", "cells", "mW", "share"], body)
    out(f"report.json power_mw {reference_mw:.3f}, difference {difference * 100:+.3f}%")
    out("Cells are internal plus leakage power. Wires are the switching power of each standard cell's output net,")
    out("clock nets being those driven by clock buffers, inverters and gates.")
    if abs(difference) > MATCH_TOLERANCE:
        fail(f"total {total_w * 1e3:.3f} mW differs from report.json power_mw {reference_mw:.3f} by "
             f"{difference * 100:+.3f}%")
    out("")

    # BY UNIT
    engine_list = sorted(engines)
    body = []
    for unit in ENGINE_UNITS + ["engine"]:
        listed = ENGINE_UNITS if unit == "engine" else [unit]
        values = [sum(units[(index, part)] for part in listed) * 1e3 for index in engine_list]
        body.append([unit] + values + [sum(values)])
    out("BY UNIT (internal, switching and leakage power; macros with their fixed power)")
    table(out, ["unit"] + [f"engine {index}" for index in engine_list] + ["sum"], body)
    out("")
    body = []
    for unit in TOP_UNITS:
        body.append([unit, "", units[(None, unit)] * 1e3])
        if unit == "top-level cells":
            for kind, (count, watts) in sorted(top_cells.items(), key=lambda item: -item[1][1]):
                if watts >= 1e-6:
                    body.append([f"  {kind}*", count, watts * 1e3])
    body.append(["engines", "", sum(units[(index, unit)] for index in engine_list for unit in ENGINE_UNITS) * 1e3])
    body.append(["total", "", unit_total * 1e3])
    table(out, ["unit", "cells", "mW"], body)
    out("")

    # MACRO PORTS
    out("MACRO PORTS")
    for cell in sorted(counts_by_cell):
        library = cells[cell]
        for pin, energies in sorted(library["clock_pin_energy"].items()):
            rise, fall = energies["rise_power"], energies["fall_power"]
            if len(rise) != 1 or len(fall) != 1:
                fail(f"{cell} {pin}: internal power depends on its when condition ({sorted(rise | fall)})")
            out(f"Liberty {cell} {pin}: rise_power {next(iter(rise)):g} and fall_power {next(iter(fall)):g} "
                f"in every when condition (unit {library['energy_unit'] / 1e-12:g} pJ)")
    body = []
    for name, cell, internal in sorted(macros):
        library = cells[cell]
        split_w = 0.0
        for port in ("0", "1"):
            clock = f"clk{port}"
            energies = library["clock_pin_energy"].get(clock)
            if energies is None:
                fail(f"{cell} has no internal power on {clock}")
            rate = design.pin_activity(name, clock)[0]
            select = 1.0 - design.pin_activity(name, f"csb{port}")[1]
            rise = next(iter(energies["rise_power"])) * library["energy_unit"]
            fall = next(iter(energies["fall_power"])) * library["energy_unit"]
            pin_w = rate / 2.0 * (rise + fall)
            split_w += pin_w
            body.append([name, clock, f"{select:.3f}", f"{rate / 2.0 / core_rate:.3f}", f"{rise * 1e12:.2f}",
                         pin_w * 1e3])
        if abs(split_w - internal) > MACRO_SPLIT_TOLERANCE * internal:
            fail(f"{name}: its clock pins give {split_w * 1e3:.3f} mW, the power run {internal * 1e3:.3f} mW")
    table(out, ["macro", "pin", "select", "edges", "pJ", "mW"], body)
    out("clk0 is the write port and clk1 the read port. Select is 1 - duty of csb0 or csb1. Edges are the rising edges")
    out("of the pin per core cycle, and the energy (pJ) is charged on every rising and every falling edge.")
    out("")

    # REGISTERS
    summary = defaultdict(lambda: {"flops": 0, "watts": 0.0, "clocks": set(), "pass": [], "duty": [],
                                   "toggle": [], "structures": defaultdict(int), "unknown": 0})
    bands = defaultdict(lambda: [0, 0.0])
    gate_pass = {}
    below = 0
    for name, (cell, watts) in registers.items():
        if name not in instances:
            fail(f"register {name} is not in the netlist")
        library = cells[cell]
        pins = instances[name][1]
        clock_pin = next(pin for pin in pins if (library["pins"].get(pin) or {}).get("clock"))
        kind, source = design.clock_source(pins[clock_pin])
        if kind == "gate":
            if source not in gate_pass:
                if design.clock_source(instances[source][1]["CLK"])[0] != "root":
                    fail(f"clock gate {source} is not driven from a clock port")
                gate_pass[source] = design.pin_activity(source, "GCLK")[0] / design.pin_activity(source, "CLK")[0]
            label = re.sub(r"^g_engine\[\d+\]\.u_engine\.", "", source.removesuffix(".u_gate"))
            root_rate = clock_rate["clk"]
        elif kind == "root" and source in clock_rate:
            label = source
            root_rate = clock_rate[source]
        else:
            fail(f"the clock of {name} comes from {source}, neither a clock gate nor a clock port")

        mapped = re.search(r"\$_(S?DFFE?)_", name)
        if mapped is None or "E" not in mapped.group(1):
            duty, mux = 1.0, "-"
        else:
            duty, mux = hold_structure(design, name) or (None, "?")
        # A spare flip-flop's output is left open, and its data is constant.
        output = "Q" if "Q" in pins else next((pin for pin in pins if library["pins"][pin]["direction"] == "output"), None)
        toggle = design.pin_activity(name, output)[0] / 2.0 / root_rate if output else 0.0
        if duty is not None and duty < toggle - 1e-3:
            below += 1

        group = summary[re.sub(r"^g_engine\[\d+\]", "g_engine[*]", register_name(name))]
        group["flops"] += 1
        group["watts"] += watts
        group["clocks"].add(label)
        if kind == "gate":
            group["pass"].append(gate_pass[source])
        group["toggle"].append(toggle)
        group["structures"][mux] += 1
        if duty is None:
            group["unknown"] += 1
            band = "unresolved"
        else:
            group["duty"].append(duty)
            band = next(label for label, low, high in DUTY_BANDS if low <= duty < high)
        bands[(band, kind == "gate")][0] += 1
        bands[(band, kind == "gate")][1] += watts

    body = []
    for register, group in sorted(summary.items(), key=lambda item: -item[1]["watts"])[:40]:
        enable = f"{mean(group['duty']):.3f}" if group["duty"] else "?"
        if group["unknown"] and group["duty"]:
            enable += "?"
        structures = sorted(group["structures"].items(), key=lambda item: -item[1])
        mux = structures[0][0] + (f" +{len(structures) - 1}" if len(structures) > 1 else "")
        body.append([register, group["flops"], group["watts"] * 1e3, ", ".join(sorted(group["clocks"])),
                     f"{mean(group['pass']):.3f}" if group["pass"] else "-", enable, f"{mean(group['toggle']):.3f}",
                     mux])
    out("REGISTERS (the 40 groups of most power, engines merged)")
    table(out, ["register", "flops", "mW", "clock", "pass", "enable", "Q/cycle", "D cone"], body, left=(0, 3, 7))
    out("Power is internal plus leakage. Pass is the clock gate's GCLK transitions over its CLK transitions. Enable is")
    out("the share of cycles in which the logic before D does not pass Q straight back (1 for a flop without an")
    out("enable), from the duties of the nets that enter the path from Q to D, taken as independent. D cone names the")
    out("cell that drives D and how many other kinds of cell do so in the group. Q/cycle is Q's rising and falling")
    out(f"edges per clock cycle. {below} flops have an enable below their Q toggle rate, where that independence does")
    out("not hold. A '?' marks flops whose path from Q to D was too deep or had too many inputs to evaluate.")
    out("")

    body = []
    for register, group in sorted(summary.items(), key=lambda item: -item[1]["watts"]):
        if not group["pass"] and group["duty"] and mean(group["duty"]) < LOW_ENABLE and len(body) < 20:
            body.append([register, group["flops"], group["watts"] * 1e3, f"{mean(group['duty']):.3f}",
                         f"{mean(group['toggle']):.3f}"])
    out(f"UNGATED REGISTERS WITH ENABLE BELOW {LOW_ENABLE} (the 20 of most power)")
    table(out, ["register", "flops", "mW", "enable", "Q/cycle"], body)
    out("")
    body = []
    for band in [label for label, _, _ in DUTY_BANDS] + ["unresolved"]:
        free, gated = bands[(band, False)], bands[(band, True)]
        body.append([band, free[0], free[1] * 1e3, gated[0], gated[1] * 1e3])
    body.append(["all", sum(bands[(band, False)][0] for band, *_ in body),
                 sum(bands[(band, False)][1] for band, *_ in body) * 1e3,
                 sum(bands[(band, True)][0] for band, *_ in body),
                 sum(bands[(band, True)][1] for band, *_ in body) * 1e3])
    out("REGISTERS BY ENABLE")
    table(out, ["enable", "ungated", "mW", "gated", "mW"], body)
    out("")

    status = 0
    if arguments.max_cells_mw is not None:
        if cells_w * 1e3 <= arguments.max_cells_mw:
            out(f"POWER PASS: standard cells {cells_w * 1e3:.3f} mW <= {arguments.max_cells_mw:g}")
        else:
            out(f"POWER FAIL: standard cells {cells_w * 1e3:.3f} mW > {arguments.max_cells_mw:g}")
            status = 1
    return status


if __name__ == "__main__":
    main()
