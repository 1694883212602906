#!/usr/bin/env python3
import argparse
import itertools
import os
import re
import subprocess
import sys
from collections import defaultdict

REGISTER = re.compile(r"^sky130_fd_sc_hd__s?dfxtp_[0-9]+$")
TIE = re.compile(r"^sky130_fd_sc_hd__conb_[0-9]+$")
BUFFER = re.compile(r"^sky130_fd_sc_hd__(buf|clkbuf|bufbuf|dlygate4sd[0-9]|dlymetal6s[0-9]s|clkdlybuf4s[0-9]+)_[0-9]+$")
CELL_PREFIX = "sky130_fd_sc_hd__"


class PatchError(Exception):
    pass


# LIBERTY

def read_liberty(paths):
    """Pin directions and output functions by cell, with bus pins under their base name."""
    directions = {}
    functions = {}
    for path in paths:
        depth = 0
        cell = None
        cell_depth = 0
        pin = None
        pin_depth = 0
        with open(path) as handle:
            for line in handle:
                match = re.match(r'\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)', line)
                if match and cell is None:
                    cell = match.group(1)
                    cell_depth = depth
                    directions.setdefault(cell, {})
                    functions.setdefault(cell, {})
                match = re.match(r'\s*(pin|bus)\s*\(\s*"?([^")\s]+)"?\s*\)', line)
                if match and cell is not None and pin is None:
                    pin = match.group(2)
                    pin_depth = depth
                match = re.match(r'\s*direction\s*:\s*"?(\w+)"?', line)
                if match and pin is not None and pin not in directions[cell]:
                    directions[cell][pin] = match.group(1)
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and pin is not None and pin not in functions[cell]:
                    functions[cell][pin] = match.group(1)
                depth += line.count("{") - line.count("}")
                if pin is not None and depth <= pin_depth:
                    pin = None
                if cell is not None and depth <= cell_depth:
                    cell = None
    return directions, functions


# NETLIST

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bh][0-9a-fA-F]+|\d+|\S")


def tokens(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for token in TOKEN.findall(text):
        yield token[1:] if token.startswith("\\") else token


class Netlist:
    def __init__(self, path, liberty):
        self.path = path
        self.ports = {}         # bit name: input or output
        self.cells = {}         # instance: (master, {pin: net})
        self.read(path)
        self.directions, self.functions = liberty
        self.driver = {}        # net: (instance, pin) or ("", port)
        self.loads = defaultdict(list)
        for name, direction in self.ports.items():
            if direction == "input":
                self.driver[name] = ("", name)
            else:
                self.loads[name].append(("", name))
        for inst, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                if self.is_output(master, pin):
                    if net in self.driver:
                        raise PatchError(f"{path}: net {net} has two drivers")
                    self.driver[net] = (inst, pin)
                else:
                    self.loads[net].append((inst, pin))

    def is_output(self, master, pin):
        base = pin.split("[")[0]
        cell = self.directions.get(master)
        if cell is None or base not in cell:
            raise PatchError(f"{self.path}: no direction for {master}/{pin}")
        return cell[base] == "output"

    def read(self, path):
        stream = list(tokens(path))
        position = 0

        def bit_names(start):
            nonlocal position
            width = None
            if stream[position] == "[":
                high, low = int(stream[position + 1]), int(stream[position + 3])
                width = (high, low)
                position += 5
            names = []
            while stream[position] != ";":
                if stream[position] != ",":
                    names.append(stream[position])
                position += 1
            position += 1
            bits = []
            for name in names:
                if width is None:
                    bits.append(name)
                else:
                    step = -1 if width[0] >= width[1] else 1
                    bits += [f"{name}[{index}]" for index in range(width[0], width[1] + step, step)]
            return bits

        def net_name():
            nonlocal position
            name = stream[position]
            position += 1
            if stream[position] == "[" and not name.endswith("]"):
                name = f"{name}[{stream[position + 1]}]"
                position += 3
            return name

        while position < len(stream):
            token = stream[position]
            if token in ("module",):
                while stream[position] != ";":
                    position += 1
                position += 1
            elif token in ("input", "output"):
                position += 1
                for bit in bit_names(position):
                    self.ports[bit] = token
            elif token in ("wire", "inout", "supply0", "supply1"):
                position += 1
                bit_names(position)
            elif token == "endmodule":
                position += 1
            elif token == "assign":
                raise PatchError(f"{path}: assign statements are not read")
            else:
                master, inst = stream[position], stream[position + 1]
                position += 2
                if stream[position] != "(":
                    raise PatchError(f"{path}: unexpected {stream[position]} after {master} {inst}")
                position += 1
                pins = {}
                while stream[position] != ")":
                    if stream[position] == ",":
                        position += 1
                        continue
                    if stream[position] != ".":
                        raise PatchError(f"{path}: named connections only, in {inst}")
                    pin = stream[position + 1]
                    position += 3
                    if stream[position] == "{":
                        position += 1
                        bits = []
                        while stream[position] != "}":
                            if stream[position] == ",":
                                position += 1
                            else:
                                bits.append(net_name())
                        position += 1
                        for index, net in enumerate(bits):
                            pins[f"{pin}[{len(bits) - 1 - index}]"] = net
                    elif stream[position] != ")":
                        pins[pin] = net_name()
                    position += 1
                position += 2
                self.cells[inst] = (master, pins)

    def is_boundary(self, master, pin):
        """Outputs that end a cone: registers, macros, and cells such as clock gates that have no function."""
        return REGISTER.match(master) or not master.startswith(CELL_PREFIX) or pin not in self.functions.get(master, {})

    def registers(self):
        return sorted(inst for inst, (master, _) in self.cells.items() if REGISTER.match(master))

    def macros(self):
        return sorted(inst for inst, (master, _) in self.cells.items() if not master.startswith(CELL_PREFIX))


# FUNCTION COMPARISON
# The two netlists become one combinational miter: register outputs, ports and macro outputs are free inputs
# shared by name, and each endpoint that both netlists have gets an output that is the XOR of its two functions.
# SAT sweeping in ABC reduces every output of equal functions to constant 0. Each output left is simulated
# exhaustively over its support in the reduced network: a pattern that sets it proves a change, and an output
# whose support is too wide to enumerate counts as changed, so that the set is never short.

def cover_rows(function, names):
    expression = re.sub(r"[A-Za-z_]\w*", lambda match: f"v['{match.group(0)}']", function).replace("!", "~")
    rows = []
    for bits in itertools.product((0, 1), repeat=len(names)):
        if function.strip() in ("0", "1"):
            value = int(function.strip())
        else:
            value = eval(expression, {}, {"v": dict(zip(names, bits))}) & 1
        if value:
            rows.append("".join(map(str, bits)))
    return rows


def write_miter(netlists, points, path):
    """BLIF miter of two netlists; returns the output names with their endpoints."""
    leaves = {}
    body = []
    covers = {}
    net_names = []
    for tag, netlist in zip("ba", netlists):
        names = {}

        def name_of(net, names=names, netlist=netlist, tag=tag):
            if net in names:
                return names[net]
            if net not in netlist.driver:
                key = f"undriven {net}"
            else:
                inst, pin = netlist.driver[net]
                if inst == "":
                    key = f"port {pin}"
                elif netlist.is_boundary(netlist.cells[inst][0], pin):
                    key = f"output {inst}/{pin}"
                else:
                    names[net] = f"{tag}{len(names)}"
                    return names[net]
            leaves.setdefault(key, f"i{len(leaves)}")
            names[net] = leaves[key]
            return names[net]

        for net in sorted(netlist.driver):
            inst, pin = netlist.driver[net]
            if inst == "" or netlist.is_boundary(netlist.cells[inst][0], pin):
                continue
            master, pins = netlist.cells[inst]
            inputs = sorted((name, other) for name, other in pins.items() if not netlist.is_output(master, name))
            key = (master, pin)
            if key not in covers:
                covers[key] = cover_rows(netlist.functions[master][pin], [name for name, _ in inputs])
            rows = covers[key]
            signals = " ".join(name_of(other) for _, other in inputs)
            body.append(f".names {signals} {name_of(net)}\n" + "".join(f"{row} 1\n" if row else "1\n" for row in rows))
        net_names.append(name_of)
    outputs = []
    for index, (point, before_net, after_net) in enumerate(points):
        output = f"o{index}"
        outputs.append((output, point))
        body.append(f".names {net_names[0](before_net)} {net_names[1](after_net)} {output}\n01 1\n10 1\n")
    with open(path, "w") as out:
        out.write(".model miter\n.inputs " + " ".join(sorted(leaves.values(), key=lambda name: int(name[1:]))) + "\n")
        out.write(".outputs " + " ".join(name for name, _ in outputs) + "\n")
        out.writelines(body)
        out.write(".end\n")
    return outputs


def read_blif(path):
    inputs, outputs, gates = [], [], {}
    with open(path) as handle:
        text = handle.read().replace("\\\n", " ")
    current = None
    for line in text.splitlines():
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == ".inputs":
            inputs += words[1:]
        elif words[0] == ".outputs":
            outputs += words[1:]
        elif words[0] == ".names":
            current = (words[1:-1], [])
            gates[words[-1]] = current
        elif words[0].startswith("."):
            current = None
        elif current is not None:
            current[1].append(words)
    return inputs, outputs, gates


def decide(path, outputs, widest):
    """Each output of the reduced miter: equal, different, or open when its support is too wide."""
    inputs, _, gates = read_blif(path)
    verdicts = {}
    for output, point in outputs:
        support = set()
        pending = [output]
        seen = set()
        while pending:
            signal = pending.pop()
            if signal in seen:
                continue
            seen.add(signal)
            if signal in gates:
                pending += gates[signal][0]
            else:
                support.add(signal)
        if output in gates and not gates[output][0] and all(row[-1] == "0" for row in gates[output][1]):
            verdicts[point] = "equal"
            continue
        if len(support) > widest:
            verdicts[point] = "open"
            continue
        order = sorted(support)
        size = 1 << len(order)
        mask = (1 << size) - 1
        values = {}
        for position, signal in enumerate(order):
            block = 1 << position
            pattern = ((1 << block) - 1) << block
            length = 2 * block
            while length < size:
                pattern |= pattern << length
                length *= 2
            values[signal] = pattern

        def evaluate(signal):
            stack = [signal]
            while stack:
                top = stack[-1]
                if top in values:
                    stack.pop()
                    continue
                fanin, rows = gates[top]
                waiting = [other for other in fanin if other not in values]
                if waiting:
                    stack += waiting
                    continue
                union = 0
                for row in rows:
                    cube = mask
                    literals = row[0] if len(row) == 2 else ""
                    for other, literal in zip(fanin, literals):
                        if literal == "1":
                            cube &= values[other]
                        elif literal == "0":
                            cube &= ~values[other] & mask
                    union |= cube
                offset = bool(rows) and rows[0][-1] == "0"
                values[top] = (~union & mask) if offset else union
                stack.pop()
            return values[signal]

        verdicts[point] = "different" if evaluate(output) else "equal"
    return verdicts


def endpoints(netlist):
    """Register D pins, macro inputs and output ports, each with its net."""
    points = {}
    for inst, (master, pins) in netlist.cells.items():
        if REGISTER.match(master):
            points[f"register {inst}"] = pins["D"]
        elif not master.startswith(CELL_PREFIX):
            for pin, net in pins.items():
                if not netlist.is_output(master, pin):
                    points[f"macro {inst}/{pin}"] = net
    for port, direction in netlist.ports.items():
        if direction == "output":
            points[f"port {port}"] = port
    return points


# CONES

def cone(netlist, roots):
    """Gates of the fan-in cones of the given nets, up to register outputs, ports, macros and ties."""
    gates = set()
    pending = list(roots)
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if net not in netlist.driver:
            raise PatchError(f"undriven net {net} in a cone")
        inst, pin = netlist.driver[net]
        if inst == "":
            continue
        master, pins = netlist.cells[inst]
        if netlist.is_boundary(master, pin) or TIE.match(master):
            continue
        gates.add(inst)
        pending += [other for name, other in pins.items() if not netlist.is_output(master, name)]
    return gates


def tcl_word(text):
    return "{" + text + "}" if re.search(r"[\s\[\]$\\;\"{}]", text) else text


def main():
    parser = argparse.ArgumentParser(description="Netlist patch of the functional ECO from two synthesized netlists.")
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--before", required=True, help="synthesized netlist of the start database")
    parser.add_argument("--after", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--prefix", default="eco1_")
    parser.add_argument("--abc", default="yosys-abc")
    parser.add_argument("--conflicts", type=int, default=100000, help="conflict limit of the second sweep")
    parser.add_argument("--widest", type=int, default=22, help="widest support that is enumerated")
    parser.add_argument("--patch", required=True, help="Tcl data for the layout edit")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    liberty = read_liberty(args.lib)
    before = Netlist(args.before, liberty)
    after = Netlist(args.after, liberty)

    # REGISTER SETS
    registers_before = set(before.registers())
    registers_after = set(after.registers())
    added = sorted(registers_after - registers_before)
    removed = sorted(registers_before - registers_after)
    points_before = endpoints(before)
    points_after = endpoints(after)
    common = sorted(set(points_before) & set(points_after))
    work = os.path.dirname(os.path.abspath(args.report))
    miter = os.path.join(work, "miter.blif")
    reduced = os.path.join(work, "miter_swept.blif")
    outputs = write_miter((before, after), [(point, points_before[point], points_after[point]) for point in common], miter)
    script = f"read_blif {miter}; strash; fraig; fraig -C {args.conflicts}; write_blif {reduced}"
    result = subprocess.run([args.abc, "-c", script], capture_output=True, text=True)
    if result.returncode != 0 or not os.path.isfile(reduced):
        raise PatchError(f"SAT sweeping failed: {result.stdout[-2000:]}{result.stderr[-2000:]}")
    verdicts = decide(reduced, outputs, args.widest)
    changed = []
    other_points = []
    for point in common:
        if verdicts[point] != "equal":
            kind, name = point.split(" ", 1)
            if kind == "register":
                changed.append(name)
            else:
                other_points.append(point)
    if other_points:
        raise PatchError("logic changed ahead of endpoints other than registers: " + ", ".join(other_points))
    for name in added:
        if after.cells[name][0] not in ("sky130_fd_sc_hd__dfxtp_1", "sky130_fd_sc_hd__dfxtp_2", "sky130_fd_sc_hd__dfxtp_4"):
            raise PatchError(f"added register {name} is a {after.cells[name][0]}")

    # CLOCKS
    # Each added register takes the clock port that its clock pin traces to through buffers.
    def clock_port(netlist, inst):
        net = netlist.cells[inst][1]["CLK"]
        while True:
            driver, pin = netlist.driver[net]
            if driver == "":
                return pin
            master, pins = netlist.cells[driver]
            if not BUFFER.match(master):
                raise PatchError(f"clock of {inst} passes {master} {driver}")
            net = [other for name, other in pins.items() if not netlist.is_output(master, name)][0]

    # CONE COPY
    targets = sorted(changed + added)
    gates = sorted(cone(after, [after.cells[name][1]["D"] for name in targets]))
    net_names = {}

    def new_net(net):
        if net not in net_names:
            net_names[net] = f"{args.prefix}n{len(net_names)}"
        return net_names[net]

    def reference(net):
        """The database net for a net of the patched netlist."""
        inst, pin = after.driver[net]
        if inst == "":
            return f"port {tcl_word(pin)}"
        master = after.cells[inst][0]
        if TIE.match(master):
            return "one" if pin == "HI" else "zero"
        if REGISTER.match(master):
            return f"register {tcl_word(inst)}"
        if after.is_boundary(master, pin):
            return f"pin {tcl_word(inst)} {pin}"
        if BUFFER.match(master):
            source = [other for name, other in after.cells[inst][1].items() if not after.is_output(master, name)][0]
            return reference(source)
        return f"new {new_net(net)}"

    cells = []
    for index, inst in enumerate(gates):
        master, pins = after.cells[inst]
        if BUFFER.match(master):
            continue
        connections = []
        for pin in sorted(pins):
            net = pins[pin]
            connections.append(f"{pin} {{{reference(net)}}}")
        cells.append((f"{args.prefix}{len(cells)}", master, inst, connections))
    kept_buffers = sum(1 for inst in gates if BUFFER.match(after.cells[inst][0]))

    # PATCH DATA
    with open(args.patch, "w") as out:
        out.write("# REGISTERS\n")
        out.write("set patch_removed {\n")
        for name in removed:
            out.write(f"  {tcl_word(name)}\n")
        out.write("}\n")
        out.write("set patch_changed {\n")
        for name in changed:
            out.write(f"  {{{tcl_word(name)} {{{reference(after.cells[name][1]['D'])}}}}}\n")
        out.write("}\n")
        out.write("set patch_added {\n")
        for name in added:
            module = name.split(".")[0]
            out.write(f"  {{{tcl_word(name)} {clock_port(after, name)} {module} {{{reference(after.cells[name][1]['D'])}}}}}\n")
        out.write("}\n\n# GATES\n")
        out.write("set patch_cells {\n")
        for name, master, source, connections in cells:
            out.write(f"  {{{name} {master} {{{' '.join(connections)}}}}}\n")
        out.write("}\n")

    with open(args.report, "w") as out:
        out.write(f"registers before {len(registers_before)}, after {len(registers_after)}\n")
        out.write(f"endpoints compared {len(common)}: ")
        out.write(", ".join(f"{sum(1 for v in verdicts.values() if v == kind)} {kind}" for kind in ("equal", "different", "open")))
        out.write("\n")
        for point in common:
            if verdicts[point] != "equal":
                out.write(f"  {verdicts[point]}: {point}\n")
        out.write("\n")
        for title, names in (("added", added), ("removed", removed), ("changed", changed)):
            out.write(f"{title} registers: {len(names)}\n")
            for name in names:
                out.write(f"  {name}\n")
        out.write(f"\ncone gates copied: {len(cells)} (buffers left out: {kept_buffers})\n")
        kinds = defaultdict(int)
        for _, master, _, _ in cells:
            kinds[master] += 1
        for master in sorted(kinds):
            out.write(f"  {master} {kinds[master]}\n")
        out.write("\ncopies\n")
        for name, master, source, _ in cells:
            out.write(f"  {name} {master} {source}\n")
    print(open(args.report).read().split("\ncopies")[0])


if __name__ == "__main__":
    try:
        main()
    except PatchError as error:
        print(f"FAIL: {error}", file=sys.stderr)
        sys.exit(1)
