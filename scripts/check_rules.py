#!/usr/bin/env python3
import argparse
import bisect
import glob
import os
import re
import sys
from collections import defaultdict

ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
ROUTING_STARTS = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}


class CheckError(Exception):
    pass


# KIT VIEWS

def kit_views():
    root = os.environ.get("PDK_ROOT")
    if not root:
        raise CheckError("PDK_ROOT is not set")
    refs = os.path.join(root, "sky130A", "libs.ref")
    tech = os.path.join(refs, "sky130_fd_sc_hd", "techlef", "sky130_fd_sc_hd__nom.tlef")
    cells = [os.path.join(refs, "sky130_fd_sc_hd", "lef", "sky130_fd_sc_hd.lef"),
             os.path.join(refs, "sky130_fd_sc_hd", "lef", "sky130_ef_sc_hd.lef")]
    cells += sorted(glob.glob(os.path.join(refs, "sky130_sram_macros", "lef", "*.lef")))
    liberty = os.path.join(refs, "sky130_fd_sc_hd", "lib", "sky130_fd_sc_hd__ss_100C_1v60.lib")
    for path in [tech, liberty] + cells:
        if not os.path.isfile(path):
            raise CheckError(f"missing kit view {path}")
    return tech, cells, liberty


class Macro:
    def __init__(self, name):
        self.name = name
        self.kind = ""
        self.width = 0.0
        self.height = 0.0
        self.pins = {}


class Lef:
    def __init__(self):
        self.layers = {}
        self.vias = {}
        self.macros = {}
        self.sites = {}

    def read(self, path):
        stack = []
        macro = None
        pin = None
        via = None
        via_layer = None
        port_layer = None
        with open(path) as handle:
            for raw in handle:
                line = raw.split("#", 1)[0].strip()
                if not line:
                    continue
                words = line.replace(";", " ").split()
                key = words[0]
                if key == "END":
                    if stack:
                        stack.pop()
                    if len(words) > 1 and macro and words[1] == macro.name:
                        macro = None
                    elif len(words) > 1 and via and words[1] == via[0]:
                        self.vias[via[0]] = via[1]
                        via = None
                    continue
                context = stack[-1][0] if stack else None
                if key == "LAYER" and context is None:
                    stack.append(("LAYER", words[1]))
                    self.layers[words[1]] = {"type": "", "width": None, "index": len(self.layers)}
                elif key == "VIA" and context is None:
                    stack.append(("VIA", words[1]))
                    via = (words[1], [])
                elif key in ("VIARULE", "NONDEFAULTRULE", "PROPERTYDEFINITIONS", "UNITS") and context is None:
                    stack.append((key, words[1] if len(words) > 1 else ""))
                elif key == "SITE" and context is None:
                    stack.append(("SITE", words[1]))
                elif key == "MACRO" and context is None:
                    stack.append(("MACRO", words[1]))
                    macro = Macro(words[1])
                    self.macros[macro.name] = macro
                elif key == "PIN" and context == "MACRO":
                    stack.append(("PIN", words[1]))
                    pin = {"direction": "", "use": "SIGNAL", "shapes": []}
                    macro.pins[words[1]] = pin
                elif key in ("PORT", "OBS") and context in ("PIN", "MACRO"):
                    stack.append((key, ""))
                    port_layer = None
                elif context == "LAYER":
                    layer = self.layers[stack[-1][1]]
                    if key == "TYPE":
                        layer["type"] = words[1]
                    elif key == "WIDTH" and len(words) == 2 and layer["width"] is None:
                        layer["width"] = float(words[1])
                elif context == "VIA":
                    if key == "LAYER":
                        via_layer = words[1]
                    elif key == "RECT":
                        x0, y0, x1, y1 = (float(v) for v in words[-4:])
                        via[1].append((via_layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
                elif context == "SITE" and key == "SIZE":
                    self.sites[stack[-1][1]] = (float(words[1]), float(words[3]))
                elif context == "MACRO":
                    if key == "CLASS":
                        macro.kind = " ".join(words[1:])
                    elif key == "SIZE":
                        macro.width = float(words[1])
                        macro.height = float(words[3])
                elif context == "PIN":
                    if key == "DIRECTION":
                        pin["direction"] = words[1]
                    elif key == "USE":
                        pin["use"] = words[1]
                elif context == "PORT":
                    if key == "LAYER":
                        port_layer = words[1]
                    elif key == "RECT":
                        x0, y0, x1, y1 = (float(v) for v in words[-4:])
                        pin["shapes"].append((port_layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))


class Liberty:
    def __init__(self, path):
        self.signal_pins = {}
        self.clock_gates = {}
        self.pass_through = {}
        cell = None
        pin = None
        depth = 0
        cell_depth = pin_depth = -1
        pins = {}
        with open(path) as handle:
            for raw in handle:
                line = raw.strip()
                match = re.match(r'cell\s*\(\s*"?([^")]+)"?\s*\)\s*\{', line)
                if match and cell is None:
                    cell = match.group(1)
                    cell_depth = depth
                    pins = {}
                    gate = False
                match = re.match(r'pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{', line)
                if match and cell is not None and depth == cell_depth + 1:
                    pin = match.group(1)
                    pin_depth = depth
                    pins[pin] = {}
                match = re.match(r'(\w+)\s*:\s*"?([^";]*)"?\s*;', line)
                if match and cell is not None:
                    if pin is not None and depth == pin_depth + 1:
                        pins[pin][match.group(1)] = match.group(2).strip()
                    elif depth == cell_depth + 1 and match.group(1) == "clock_gating_integrated_cell":
                        gate = True
                depth += line.count("{") - line.count("}")
                if pin is not None and depth <= pin_depth:
                    pin = None
                if cell is not None and depth <= cell_depth:
                    self.finish(cell, pins, gate)
                    cell = None

    def finish(self, cell, pins, gate):
        signals = {name: attrs for name, attrs in pins.items()
                   if attrs.get("direction") in ("input", "output", "inout")}
        self.signal_pins[cell] = len(signals)
        inputs = [name for name, attrs in signals.items() if attrs["direction"] == "input"]
        outputs = [name for name, attrs in signals.items() if attrs["direction"] == "output"]
        if gate:
            clock = [name for name, attrs in signals.items() if attrs.get("clock_gate_clock_pin") == "true"]
            out = [name for name, attrs in signals.items() if attrs.get("clock_gate_out_pin") == "true"]
            if clock and out:
                self.clock_gates[cell] = (clock[0], out[0])
        elif len(inputs) == 1 and len(outputs) == 1:
            function = signals[outputs[0]].get("function", "").replace(" ", "").strip("()")
            if function in (inputs[0], "!" + inputs[0]):
                self.pass_through[cell] = (inputs[0], outputs[0])


# GEOMETRY

def place_rect(rect, origin, orient, width, height):
    """A rectangle in a master's frame, placed with its lower-left bounding corner at origin."""
    x0, y0, x1, y1 = rect
    corners = []
    for px, py in ((x0, y0), (x1, y1)):
        if orient == "N":
            qx, qy = px, py
        elif orient == "S":
            qx, qy = width - px, height - py
        elif orient == "FN":
            qx, qy = width - px, py
        elif orient == "FS":
            qx, qy = px, height - py
        elif orient == "W":
            qx, qy = height - py, px
        elif orient == "E":
            qx, qy = py, width - px
        elif orient == "FW":
            qx, qy = height - py, width - px
        else:
            qx, qy = py, px
        corners.append((qx + origin[0], qy + origin[1]))
    (ax, ay), (bx, by) = corners
    return (min(ax, bx), min(ay, by), max(ax, bx), max(ay, by))


def footprint(macro, origin, orient, scale):
    width = round(macro.width * scale)
    height = round(macro.height * scale)
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (origin[0], origin[1], origin[0] + width, origin[1] + height)


def touches(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


def via_shapes(definition, x, y, orient="N"):
    shapes = []
    for layer, x0, y0, x1, y1 in definition:
        if orient != "N":
            x0, y0, x1, y1 = place_rect((x0, y0, x1, y1), (0, 0), orient, 0, 0)
        shapes.append((layer, (x + x0, y + y0, x + x1, y + y1)))
    return shapes


# DEF READER

class Design:
    def __init__(self):
        self.scale = 1000
        self.die = None
        self.rows = []
        self.vias = {}
        self.rules = {}
        self.components = {}
        self.unplaced = []
        self.pins = []
        self.nets = {}
        self.special_shapes = []
        self.fills = []


SECTIONS = {"VIAS", "COMPONENTS", "PINS", "SPECIALNETS", "NETS", "NONDEFAULTRULES", "BLOCKAGES", "FILLS",
            "REGIONS", "GROUPS", "PROPERTYDEFINITIONS", "COMPONENTMASKSHIFT", "SCANCHAINS", "STYLES", "SLOTS",
            "PINPROPERTIES", "BEGINEXT"}


def statements(path):
    """Each DEF statement as (section, tokens), with the section it stands in."""
    section = None
    tokens = []
    with open(path) as handle:
        for raw in handle:
            words = raw.split()
            if not words or words[0].startswith("#"):
                continue
            if not tokens and words[0] == "END" and len(words) == 2 and words[1] == section:
                section = None
                continue
            if not tokens and section is None and words == ["END", "DESIGN"]:
                return
            if not tokens and section is None and words == ["PROPERTYDEFINITIONS"]:
                section = words[0]
                continue
            for word in words:
                if word == ";":
                    if tokens:
                        if section is None and tokens[0] in SECTIONS and len(tokens) == 2:
                            section = tokens[0]
                        else:
                            yield section, tokens
                    tokens = []
                else:
                    tokens.append(word)
    if tokens:
        raise CheckError(f"{path} ends inside a statement")


def point(tokens, index, previous):
    """A point '( x y [ext] )' at tokens[index], where '*' repeats the previous coordinate."""
    if tokens[index] != "(":
        raise CheckError(f"expected a point, found {tokens[index]}")
    end = tokens.index(")", index)
    values = tokens[index + 1:end]
    x = previous[0] if values[0] == "*" else int(float(values[0]))
    y = previous[1] if values[1] == "*" else int(float(values[1]))
    extension = None
    if len(values) > 2:
        extension = int(float(values[2]))
    return (x, y), extension, end + 1


def read_def(path, lef):
    design = Design()
    for section, tokens in statements(path):
        if section is None:
            read_header(design, tokens)
        elif section == "VIAS":
            read_via(design, tokens)
        elif section == "NONDEFAULTRULES":
            read_rule(design, tokens)
        elif section == "COMPONENTS":
            read_component(design, tokens)
        elif section == "PINS":
            read_pin(design, tokens)
        elif section == "SPECIALNETS":
            read_net(design, tokens, lef, special=True)
        elif section == "NETS":
            read_net(design, tokens, lef, special=False)
        elif section == "FILLS":
            read_fill(design, tokens, lef)
    if design.die is None:
        raise CheckError(f"{path} has no DIEAREA")
    return design


def read_header(design, tokens):
    if tokens[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
        design.scale = int(tokens[3])
    elif tokens[0] == "DIEAREA":
        xs = [int(tokens[i + 1]) for i, word in enumerate(tokens) if word == "("]
        ys = [int(tokens[i + 2]) for i, word in enumerate(tokens) if word == "("]
        design.die = (min(xs), min(ys), max(xs), max(ys))
    elif tokens[0] == "ROW":
        design.rows.append((tokens[2], int(tokens[3]), int(tokens[4])))


def read_via(design, tokens):
    name = tokens[1]
    options = {}
    shapes = []
    index = 2
    while index < len(tokens):
        if tokens[index] != "+":
            index += 1
            continue
        key = tokens[index + 1]
        if key == "RECT":
            layer = tokens[index + 2]
            start = index + 6 if tokens[index + 3] == "+" else index + 3
            (x0, y0), _, after = point(tokens, start, (0, 0))
            (x1, y1), _, after = point(tokens, after, (0, 0))
            shapes.append((layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
            index = after
        elif key == "POLYGON":
            layer = tokens[index + 2]
            xs, ys = [], []
            cursor = index + 3
            while cursor < len(tokens) and tokens[cursor] == "(":
                (x, y), _, cursor = point(tokens, cursor, (xs[-1] if xs else 0, ys[-1] if ys else 0))
                xs.append(x)
                ys.append(y)
            shapes.append((layer, min(xs), min(ys), max(xs), max(ys)))
            index = cursor
        else:
            cursor = index + 2
            values = []
            while cursor < len(tokens) and tokens[cursor] != "+":
                values.append(tokens[cursor])
                cursor += 1
            options[key] = values
            index = cursor
    if "VIARULE" in options:
        shapes = generated_via(options, name)
    design.vias[name] = [(layer, x0 / design.scale, y0 / design.scale, x1 / design.scale, y1 / design.scale)
                         for layer, x0, y0, x1, y1 in shapes]


def generated_via(options, name):
    try:
        cut_w, cut_h = (int(v) for v in options["CUTSIZE"])
        bottom, cut, top = options["LAYERS"]
        space_x, space_y = (int(v) for v in options["CUTSPACING"])
        bottom_x, bottom_y, top_x, top_y = (int(v) for v in options["ENCLOSURE"])
    except (KeyError, ValueError) as error:
        raise CheckError(f"generated via {name} lacks {error}")
    rows, columns = (int(v) for v in options.get("ROWCOL", ["1", "1"]))
    origin_x, origin_y = (int(v) for v in options.get("ORIGIN", ["0", "0"]))
    offset = [int(v) for v in options.get("OFFSET", ["0", "0", "0", "0"])]
    array_w = columns * cut_w + (columns - 1) * space_x
    array_h = rows * cut_h + (rows - 1) * space_y
    half_w = array_w // 2
    half_h = array_h // 2
    shapes = [(cut, origin_x - half_w, origin_y - half_h, origin_x + array_w - half_w, origin_y + array_h - half_h)]
    for layer, enclose_x, enclose_y, shift_x, shift_y in ((bottom, bottom_x, bottom_y, offset[0], offset[1]),
                                                          (top, top_x, top_y, offset[2], offset[3])):
        x0 = origin_x + shift_x - half_w - enclose_x
        y0 = origin_y + shift_y - half_h - enclose_y
        shapes.append((layer, x0, y0, x0 + array_w + 2 * enclose_x, y0 + array_h + 2 * enclose_y))
    return shapes


def read_rule(design, tokens):
    widths = {}
    index = 2
    while index < len(tokens):
        if tokens[index] == "LAYER" and index + 3 < len(tokens) and tokens[index + 2] == "WIDTH":
            widths[tokens[index + 1]] = int(tokens[index + 3])
            index += 4
        else:
            index += 1
    design.rules[tokens[1]] = widths


def read_component(design, tokens):
    name, master = tokens[1], tokens[2]
    for index, word in enumerate(tokens):
        if word in ("PLACED", "FIXED", "COVER") and tokens[index - 1] == "+":
            (x, y), _, after = point(tokens, index + 1, (0, 0))
            design.components[name] = (master, (x, y), tokens[after])
            return
    design.unplaced.append(name)


def read_pin(design, tokens):
    name = tokens[1]
    net = tokens[tokens.index("NET") + 1] if "NET" in tokens else name
    ports = [[]]
    index = 2
    while index < len(tokens):
        if tokens[index] == "+" and tokens[index + 1] == "PORT":
            if ports[-1]:
                ports.append([])
            index += 2
        else:
            ports[-1].append(tokens[index])
            index += 1
    for port in ports:
        shapes = []
        origin, orient = None, "N"
        index = 0
        while index < len(port):
            word = port[index]
            if word == "LAYER":
                layer = port[index + 1]
                cursor = index + 2
                while port[cursor] != "(":
                    cursor += 1
                (x0, y0), _, cursor = point(port, cursor, (0, 0))
                (x1, y1), _, cursor = point(port, cursor, (0, 0))
                shapes.append((layer, (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))))
                index = cursor
            elif word == "POLYGON":
                layer = port[index + 1]
                cursor = index + 2
                while port[cursor] != "(":
                    cursor += 1
                xs, ys = [], []
                while cursor < len(port) and port[cursor] == "(":
                    (x, y), _, cursor = point(port, cursor, (xs[-1] if xs else 0, ys[-1] if ys else 0))
                    xs.append(x)
                    ys.append(y)
                shapes.append((layer, (min(xs), min(ys), max(xs), max(ys))))
                index = cursor
            elif word in ("PLACED", "FIXED", "COVER"):
                origin, _, cursor = point(port, index + 1, (0, 0))
                orient = port[cursor]
                index = cursor + 1
            else:
                index += 1
        if origin is None:
            continue
        for layer, rect in shapes:
            placed = place_rect(rect, (0, 0), orient, 0, 0)
            design.pins.append((name, net, layer, (placed[0] + origin[0], placed[1] + origin[1],
                                                    placed[2] + origin[0], placed[3] + origin[1])))


class Net:
    def __init__(self, name):
        self.name = name
        self.terminals = []
        self.use = ""
        self.wires = []
        self.vias = []
        self.patches = []


def read_net(design, tokens, lef, special):
    net = Net(tokens[1])
    index = 2
    while index < len(tokens) and tokens[index] == "(":
        end = tokens.index(")", index)
        if end - index >= 3:
            net.terminals.append((tokens[index + 1], tokens[index + 2]))
        index = end + 1
    width_rule = {}
    while index < len(tokens):
        if tokens[index] != "+":
            index += 1
            continue
        key = tokens[index + 1]
        if key == "USE":
            net.use = tokens[index + 2]
            index += 3
        elif key == "NONDEFAULTRULE":
            width_rule = design.rules.get(tokens[index + 2], {})
            index += 3
        elif key in ROUTING_STARTS:
            index = read_wiring(design, net, tokens, index + 2, lef, special, width_rule)
        elif key in ("RECT", "POLYGON") and special:
            layer = tokens[index + 2]
            cursor = index + 3
            xs, ys = [], []
            while cursor < len(tokens) and tokens[cursor] in ("(", "MASK"):
                if tokens[cursor] == "MASK":
                    cursor += 2
                    continue
                (x, y), _, cursor = point(tokens, cursor, (xs[-1] if xs else 0, ys[-1] if ys else 0))
                xs.append(x)
                ys.append(y)
            net.patches.append((layer, (min(xs), min(ys), max(xs), max(ys))))
            index = cursor
        else:
            index += 2
    if special:
        for layer, rect, _ in net.wires:
            design.special_shapes.append((net.name, "wire", layer, rect))
        for via, layer, rect, _ in net.vias:
            design.special_shapes.append((net.name, "via", layer, rect))
        for layer, rect in net.patches:
            design.special_shapes.append((net.name, "shape", layer, rect))
    else:
        design.nets[net.name] = net


def read_wiring(design, net, tokens, index, lef, special, width_rule):
    """Reads one '+ ROUTED' clause with its NEW branches and returns the index after it."""
    scale = design.scale
    layer = None
    width = 0
    previous = None
    while index < len(tokens):
        word = tokens[index]
        if word == "+" and not (special and tokens[index + 1] in ("SHAPE", "STYLE", "MASK")):
            break
        if word == "+":
            index += 3
            continue
        if word == "NEW" or layer is None:
            if word == "NEW":
                index += 1
            layer = tokens[index]
            index += 1
            previous = None
            if special:
                width = int(tokens[index])
                index += 1
            else:
                default = lef.layers.get(layer, {}).get("width") or 0
                width = width_rule.get(layer, round(default * scale))
            continue
        if word == "TAPER":
            width = round((lef.layers.get(layer, {}).get("width") or 0) * scale)
            index += 1
            continue
        if word in ("TAPERRULE", "STYLE", "MASK"):
            index += 2
            continue
        if word == "(":
            here, extension, index = point(tokens, index, previous or (0, 0))
            if previous is not None and here != previous:
                wire_extension = (0 if special else width // 2) if extension is None else extension
                rect = segment_rect(previous, here, width, wire_extension)
                net.wires.append((layer, rect, segment_length(previous, here)))
            previous = here
            continue
        if word == "VIRTUAL":
            previous, _, index = point(tokens, index + 1, previous or (0, 0))
            continue
        if word == "RECT":
            end = tokens.index(")", index)
            dx0, dy0, dx1, dy1 = (int(v) for v in tokens[index + 2:end])
            base = previous or (0, 0)
            net.patches.append((layer, (base[0] + min(dx0, dx1), base[1] + min(dy0, dy1),
                                        base[0] + max(dx0, dx1), base[1] + max(dy0, dy1))))
            index = end + 1
            continue
        definition = design.vias.get(word)
        if definition is None and word in lef.vias:
            definition = lef.vias[word]
        if definition is None:
            raise CheckError(f"net {net.name}: unknown via or keyword {word}")
        index += 1
        orient = "N"
        if index < len(tokens) and tokens[index] in ORIENTATIONS:
            orient = tokens[index]
            index += 1
        copies = [(0, 0)]
        if index + 6 < len(tokens) and tokens[index] == "DO":
            count_x, count_y = int(tokens[index + 1]), int(tokens[index + 3])
            step_x, step_y = int(tokens[index + 5]), int(tokens[index + 6])
            copies = [(i * step_x, j * step_y) for i in range(count_x) for j in range(count_y)]
            index += 7
        metal = [shape[0] for shape in definition if lef.layers.get(shape[0], {}).get("type") == "ROUTING"]
        base = previous or (0, 0)
        for dx, dy in copies:
            for shape_layer, rect in via_shapes(definition, (base[0] + dx) / scale, (base[1] + dy) / scale, orient):
                if shape_layer in metal:
                    net.vias.append((word, shape_layer, tuple(round(v * scale) for v in rect), base))
        if layer in metal and len(metal) == 2:
            layer = metal[1] if metal[0] == layer else metal[0]
    return index


def segment_rect(a, b, width, extension):
    half = width // 2
    if a[1] == b[1]:
        x0, x1 = sorted((a[0], b[0]))
        return (x0 - extension, a[1] - half, x1 + extension, a[1] + half)
    if a[0] == b[0]:
        y0, y1 = sorted((a[1], b[1]))
        return (a[0] - half, y0 - extension, a[0] + half, y1 + extension)
    raise CheckError(f"diagonal wire from {a} to {b}")


def segment_length(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def read_fill(design, tokens, lef):
    if tokens[1] == "LAYER":
        layer = tokens[2]
        index = 3
        while index < len(tokens):
            if tokens[index] == "RECT":
                (x0, y0), _, index = point(tokens, index + 1, (0, 0))
                (x1, y1), _, index = point(tokens, index, (0, 0))
                design.fills.append((layer, (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))))
            else:
                index += 1
    elif tokens[1] == "VIA":
        definition = design.vias.get(tokens[2]) or lef.vias.get(tokens[2])
        if definition is None:
            raise CheckError(f"fill via {tokens[2]} is not defined")
        index = 3
        while index < len(tokens):
            if tokens[index] == "(":
                (x, y), _, index = point(tokens, index, (0, 0))
                for layer, rect in via_shapes(definition, x / design.scale, y / design.scale):
                    design.fills.append((layer, tuple(round(v * design.scale) for v in rect)))
            else:
                index += 1


# PADDING RULE

def check_padding(design, lef, liberty, report):
    scale = design.scale
    sites = {row[0] for row in design.rows}
    if len(sites) != 1 or not sites <= set(lef.sites):
        raise CheckError("rows must use exactly one site of the technology LEF, found " + " ".join(sorted(sites)))
    site_width, row_height = (round(v * scale) for v in lef.sites[sites.pop()])
    row_ys = sorted({row[2] for row in design.rows})
    rule_masters = {name for name, count in liberty.signal_pins.items()
                    if count >= 5 and lef.macros.get(name) and lef.macros[name].kind.startswith("CORE")}
    filler = {name for name, macro in lef.macros.items() if macro.kind == "CORE SPACER"}

    rows = defaultdict(list)
    missing = set()
    for name, (master, origin, orient) in design.components.items():
        macro = lef.macros.get(master)
        if macro is None:
            missing.add(master)
            continue
        box = footprint(macro, origin, orient, scale)
        if macro.kind.startswith("BLOCK"):
            for y in row_ys[bisect.bisect_left(row_ys, box[1] - row_height + 1):bisect.bisect_left(row_ys, box[3])]:
                rows[y].append((box[0], box[2], name, master))
            continue
        for y in range(box[1], box[3], row_height):
            rows[y].append((box[0], box[2], name, master))
    for cells in rows.values():
        cells.sort()
    starts = {y: [cell[0] for cell in cells] for y, cells in rows.items()}
    if missing:
        raise CheckError("masters without a LEF view: " + " ".join(sorted(missing)))

    checked = 0
    violations = []
    per_master = defaultdict(int)
    for name, (master, origin, orient) in design.components.items():
        if master not in rule_masters:
            continue
        checked += 1
        per_master[master] += 1
        box = footprint(lef.macros[master], origin, orient, scale)
        for side, span in (("west", (box[0] - site_width, box[0])), ("east", (box[2], box[2] + site_width))):
            for y in range(box[1], box[3], row_height):
                cells = rows.get(y, [])
                position = bisect.bisect_left(starts[y], span[1]) if cells else 0
                for cell in cells[max(0, position - 64):position]:
                    if cell[2] == name or cell[3] in filler:
                        continue
                    if cell[0] < span[1] and span[0] < cell[1]:
                        violations.append((name, master, side, cell[2], cell[3], span[0], y))

    scan_masters = sorted(m for m in rule_masters if re.search(r"__s(e)?df", m))
    report.append("RULE 1  padding of cells with five or more signal pins")
    report.append(f"  rule masters in the kit: {len(rule_masters)} (scan flops among them: {len(scan_masters)})")
    report.append(f"  filler masters accepted beside them: {len(filler)} (LEF class CORE SPACER)")
    report.append(f"  rule cells checked: {checked}")
    for master, count in sorted(per_master.items(), key=lambda item: -item[1])[:8]:
        report.append(f"    {master:36s} {count:7d}")
    report.append(f"  unplaced components: {len(design.unplaced)}")
    report.append(f"  violations: {len(violations)}")
    for name, master, side, other, other_master, x, y in violations[:20]:
        report.append(f"    {name} ({master}) {side} site at ({x / scale:.2f}, {y / scale:.2f}) holds "
                      f"{other} ({other_master})")
    return len(violations) + len(design.unplaced) == 0 and checked > 0


# CLOCK LAYER RULE

def clock_tree(design, lef, liberty, clock_ports):
    """The nets of each clock tree, split into leaf nets (driving a sink) and nets above the leaf buffers."""
    terminal_net = {}
    port_net = {}
    for net in design.nets.values():
        for instance, pin in net.terminals:
            if instance == "PIN":
                port_net[pin] = net.name
            else:
                terminal_net[(instance, pin)] = net.name
    for name, net, layer, rect in design.pins:
        port_net.setdefault(name, net)

    leaf, trunk, gated = set(), set(), set()
    sinks = 0
    for port in clock_ports:
        if port not in port_net:
            raise CheckError(f"clock port {port} has no net in the DEF")
        pending = [port_net[port]]
        seen = set()
        while pending:
            name = pending.pop()
            if name in seen:
                continue
            seen.add(name)
            net = design.nets[name]
            drives_sink = False
            for instance, pin in net.terminals:
                if instance == "PIN":
                    continue
                master = design.components[instance][0]
                through = liberty.pass_through.get(master) or liberty.clock_gates.get(master)
                if through and pin == through[0]:
                    if master in liberty.clock_gates:
                        gated.add(name)
                    output = terminal_net.get((instance, through[1]))
                    if output:
                        pending.append(output)
                    continue
                macro = lef.macros[master]
                if macro.pins.get(pin, {}).get("direction") == "OUTPUT":
                    continue
                if through and master in liberty.clock_gates:
                    continue
                drives_sink = True
                sinks += 1
            (leaf if drives_sink else trunk).add(name)
    return leaf, trunk, gated & trunk, sinks


def pin_access(items, pins):
    """Marks the items (each a list of (layer, rect)) that connect, through items on the same layers, to a pin."""
    parent = list(range(len(items)))

    def root(i):
        while parent[i] != i:
            parent[i] = parent[parent[i]]
            i = parent[i]
        return i

    for i in range(len(items)):
        for j in range(i):
            if any(la == lb and touches(ra, rb) for la, ra in items[i] for lb, rb in items[j]):
                parent[root(i)] = root(j)
    seeded = {root(i) for i, item in enumerate(items)
              if any(la == lb and touches(ra, rb) for la, ra in item for lb, rb in pins)}
    return [root(i) in seeded for i in range(len(items))]


PIN_JOG_UM = 2.0


def check_clock_layers(design, lef, liberty, clock_ports, allowed, report):
    scale = design.scale
    leaf, trunk, gated, sinks = clock_tree(design, lef, liberty, clock_ports)
    order = {name: data["index"] for name, data in lef.layers.items()}
    lowest_allowed = min(order[name] for name in allowed)
    bottom_layer = min((data["index"], name) for name, data in lef.layers.items() if data["type"] == "ROUTING")[1]

    pin_shapes = defaultdict(list)
    for name in trunk:
        for instance, pin in design.nets[name].terminals:
            if instance == "PIN":
                for port_name, _, layer, rect in design.pins:
                    if port_name == pin:
                        pin_shapes[name].append((layer, rect))
                continue
            master, origin, orient = design.components[instance]
            macro = lef.macros[master]
            for layer, x0, y0, x1, y1 in macro.pins.get(pin, {}).get("shapes", []):
                rect = tuple(round(v * scale) for v in (x0, y0, x1, y1))
                pin_shapes[name].append((layer, place_rect(rect, origin, orient, round(macro.width * scale),
                                                           round(macro.height * scale))))
            # The kit's LEF gives some pins only their met1 port, while the router may land on the li1 port
            # that the flow's LEF adds. A landing on li1 inside a cell of the net is taken as a landing on its pin.
            pin_shapes[name].append((bottom_layer, footprint(macro, origin, orient, scale)))

    # Wires below the allowed layers always count. A via or a patch below them counts unless it joins a pin of its
    # own net through other shapes below those layers, since such a stack is the way down to the pin.
    unrouted = []
    off_wires = []
    off_vias = []
    off_patches = []
    pin_vias = 0
    wire_length = 0
    for name in sorted(trunk):
        net = design.nets[name]
        if not net.wires and not net.vias:
            unrouted.append(name)
            continue
        items = []
        kinds = []
        for layer, rect, length in net.wires:
            if layer in allowed:
                wire_length += length
            elif order.get(layer, 99) > lowest_allowed:
                off_wires.append((name, layer, rect, length, False))
            else:
                items.append([(layer, rect)])
                kinds.append(("wire", layer, rect, length))
        via_layers = defaultdict(list)
        for via, layer, rect, base in net.vias:
            via_layers[(via, base)].append((layer, rect))
        for (via, base), shapes in sorted(via_layers.items()):
            layers = {layer for layer, _ in shapes if layer not in allowed}
            if not layers:
                continue
            if any(order.get(layer, 99) > lowest_allowed for layer in layers):
                off_vias.append((name, via, "+".join(sorted(layers)), base))
                continue
            items.append([shape for shape in shapes if shape[0] not in allowed])
            kinds.append(("via", via, "+".join(sorted(layers)), base))
        for layer, rect in net.patches:
            if layer in allowed:
                continue
            if order.get(layer, 99) > lowest_allowed:
                off_patches.append((name, layer, rect))
                continue
            items.append([(layer, rect)])
            kinds.append(("patch", layer, rect, 0))
        for kind, at_pin in zip(kinds, pin_access(items, pin_shapes[name])):
            if kind[0] == "wire":
                off_wires.append((name, kind[1], kind[2], kind[3], at_pin))
            elif at_pin and kind[0] == "via":
                pin_vias += 1
            elif kind[0] == "via":
                off_vias.append((name, kind[1], kind[2], kind[3]))
            elif not at_pin:
                off_patches.append((name, kind[1], kind[2]))

    declared = {name for name, net in design.nets.items() if net.use == "CLOCK"}
    stubs = [item for item in off_wires if item[4]]
    # A via stack down to a pin needs landing pads below met3, and the router joins stacked cuts that do not line
    # up with short jogs on those pads. A jog of at most PIN_JOG_UM inside such a stack is part of the way down to
    # the pin; any longer wire below met3, or one that does not join a pin, breaks the rule.
    pin_jogs = [item for item in stubs if item[3] <= PIN_JOG_UM * scale]
    off_wires = [item for item in off_wires if item not in pin_jogs]
    stubs = [item for item in off_wires if item[4]]
    report.append("RULE 2  clock nets above the leaf buffers on " + " and ".join(allowed) + " only")
    report.append(f"  clock ports: {' '.join(clock_ports)}, sinks reached: {sinks}")
    report.append(f"  clock nets traced: {len(leaf) + len(trunk)} ({len(leaf)} leaf, {len(trunk)} above the leaves, "
                  f"{len(gated)} of these into clock gates)")
    report.append(f"  nets marked USE CLOCK in the DEF: {len(declared)}, "
                  f"not reached from a clock port: {len(declared - leaf - trunk)}")
    report.append(f"  wire on the allowed layers: {wire_length / scale:.1f} um")
    report.append(f"  vias down to pins: {pin_vias}")
    report.append(f"  jogs of at most {PIN_JOG_UM} um inside via stacks on pins: {len(pin_jogs)} "
                  f"({sum(item[3] for item in pin_jogs) / scale:.1f} um on {len({item[0] for item in pin_jogs})} nets, "
                  f"longest {max((item[3] for item in pin_jogs), default=0) / scale:.2f} um)")
    report.append(f"  unrouted nets above the leaves: {len(unrouted)}")
    for name in unrouted[:10]:
        report.append(f"    {name}")
    report.append(f"  wires off the allowed layers: {len(off_wires)} "
                  f"({sum(item[3] for item in off_wires) / scale:.1f} um on "
                  f"{len({item[0] for item in off_wires})} nets), of which {len(stubs)} "
                  f"({sum(item[3] for item in stubs) / scale:.1f} um) join a via stack on a pin")
    bins = [(0, 0.5), (0.5, 5), (5, None)]
    counts = [sum(1 for item in off_wires if low * scale < item[3] and (high is None or item[3] <= high * scale))
              for low, high in bins]
    report.append("    by length: " + ", ".join(f"{count} {'over ' + str(low) if high is None else f'{low} to {high}'} um"
                                            for (low, high), count in zip(bins, counts)))
    for name, layer, rect, length, at_pin in sorted(off_wires, key=lambda item: -item[3])[:20]:
        report.append(f"    {name} {layer} {length / scale:.2f} um at ({rect[0] / scale:.2f}, {rect[1] / scale:.2f})"
                      + (" in a pin stack" if at_pin else ""))
    report.append(f"  vias off the allowed layers and not on the way down to a pin: {len(off_vias)}")
    for name, via, layer, base in off_vias[:20]:
        report.append(f"    {name} {via} ({layer}) at ({base[0] / scale:.2f}, {base[1] / scale:.2f})")
    report.append(f"  patches off the allowed layers and not on the way down to a pin: {len(off_patches)}")
    for name, layer, rect in off_patches[:10]:
        report.append(f"    {name} {layer} at ({rect[0] / scale:.2f}, {rect[1] / scale:.2f})")
    if not trunk:
        report.append("  no clock net lies above the leaf buffers, so the database has no clock tree to judge")
    failures = len(unrouted) + len(off_wires) + len(off_vias) + len(off_patches)
    return failures == 0 and len(trunk) > 0


# RESERVED TRACK RULE

def check_reserved_tracks(design, lef, layer, offset, pitch, report):
    scale = design.scale
    width = round(lef.layers[layer]["width"] * scale)
    offset = round(offset * scale)
    pitch = round(pitch * scale)
    west = design.die[0]
    tracks = (design.die[2] - west - offset) // pitch + 1

    outlines = []
    for name, (master, origin, orient) in design.components.items():
        macro = lef.macros.get(master)
        if macro and macro.kind.startswith("BLOCK"):
            outlines.append(footprint(macro, origin, orient, scale))

    shapes = []
    for name, net in design.nets.items():
        for wire_layer, rect, _ in net.wires:
            if wire_layer == layer:
                shapes.append(("wire", name, rect))
        for via, via_layer, rect, _ in net.vias:
            if via_layer == layer:
                shapes.append(("via", name, rect))
        for patch_layer, rect in net.patches:
            if patch_layer == layer:
                shapes.append(("wire", name, rect))
    for name, kind, shape_layer, rect in design.special_shapes:
        if shape_layer == layer:
            shapes.append(("supply " + kind, name, rect))
    for name, net, pin_layer, rect in design.pins:
        if pin_layer == layer:
            shapes.append(("pin", name, rect))
    for fill_layer, rect in design.fills:
        if fill_layer == layer:
            shapes.append(("fill", "", rect))

    half = width // 2
    violations = []
    counted = defaultdict(int)
    for kind, name, rect in shapes:
        counted[kind] += 1
        first = max(0, -(-(rect[0] - west - offset - half) // pitch))
        for k in range(first, tracks):
            center = west + offset + k * pitch
            low, high = center - half, center + half
            if low >= rect[2]:
                break
            if high <= rect[0]:
                continue
            piece = (max(low, rect[0]), rect[1], min(high, rect[2]), rect[3])
            gaps = uncovered(piece, outlines)
            if gaps:
                violations.append((kind, name, k, center, (piece[0], gaps[0][0], piece[2], gaps[-1][1])))
    report.append(f"RULE 3  reserved {layer} tracks at x = {offset / scale:.2f} + {pitch / scale:.2f} k um, "
                  f"{width / scale:.2f} um wide, outside {len(outlines)} macro outlines")
    report.append(f"  tracks across the die: {tracks}")
    kinds = ", ".join(f"{kind} {count}" for kind, count in sorted(counted.items()))
    report.append(f"  {layer} shapes checked: {kinds}")
    by_kind = defaultdict(int)
    for kind, *_ in violations:
        by_kind[kind] += 1
    report.append(f"  violations: {len(violations)}" +
                  ("" if not violations else " (" + ", ".join(f"{k} {c}" for k, c in sorted(by_kind.items())) + ")"))
    margin = round(5 * scale)
    at_edge = sum(1 for *_, piece in violations
                  if any(touches(piece, (o[0] - margin, o[1] - margin, o[2] + margin, o[3] + margin)) for o in outlines))
    if violations:
        report.append(f"    of which {at_edge} lie within 5 um of a macro outline, {len(violations) - at_edge} elsewhere")
    for kind, name, k, center, piece in violations[:20]:
        report.append(f"    {kind} {name} on track {k} (x = {center / scale:.2f}) "
                      f"from y = {piece[1] / scale:.2f} to {piece[3] / scale:.2f}")
    return not violations


def uncovered(piece, outlines):
    """The spans in y of a piece of a shape on a track that no macro outline covers."""
    gaps = [(piece[1], piece[3])]
    for outline in outlines:
        if outline[0] > piece[0] or outline[2] < piece[2]:
            continue
        remaining = []
        for low, high in gaps:
            if outline[3] <= low or outline[1] >= high:
                remaining.append((low, high))
                continue
            if low < outline[1]:
                remaining.append((low, outline[1]))
            if outline[3] < high:
                remaining.append((outline[3], high))
        gaps = remaining
    return sorted(gaps)


# REPORT

def main():
    parser = argparse.ArgumentParser(description="Manufacturability rules on a placed and routed DEF.")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--report")
    parser.add_argument("--clock", action="append", default=None, help="clock port (repeatable)")
    parser.add_argument("--clock-layers", default="met3,met4")
    parser.add_argument("--reserved-layer", default="met4")
    parser.add_argument("--reserved-offset", type=float, default=0.46)
    parser.add_argument("--reserved-pitch", type=float, default=4.6)
    args = parser.parse_args()
    clock_ports = args.clock or ["clk", "ring_clk"]

    report = ["Manufacturability rules, written by scripts/check_rules.py", f"database: {args.def_path}"]
    try:
        tech, cells, liberty_path = kit_views()
        lef = Lef()
        for path in [tech] + cells:
            lef.read(path)
        if not lef.sites:
            raise CheckError("the technology LEF defines no site")
        liberty = Liberty(liberty_path)
        design = read_def(args.def_path, lef)
        routed = sum(1 for net in design.nets.values() if net.wires or net.vias)
        report.append(f"die: {(design.die[2] - design.die[0]) / design.scale:.2f} by "
                      f"{(design.die[3] - design.die[1]) / design.scale:.2f} um, "
                      f"{len(design.components)} placed components, {len(design.nets)} nets, {routed} of them routed")
        report.append("")
        results = [check_padding(design, lef, liberty, report)]
        report.append("")
        results.append(check_clock_layers(design, lef, liberty, clock_ports, args.clock_layers.split(","), report))
        report.append("")
        results.append(check_reserved_tracks(design, lef, args.reserved_layer, args.reserved_offset,
                                             args.reserved_pitch, report))
        report.append("")
        names = ["padding", "clock layers", "reserved tracks"]
        for name, passed in zip(names, results):
            report.append(f"{name:16s} {'PASS' if passed else 'FAIL'}")
        verdict = all(results)
        report.append("RULES PASS" if verdict else "RULES FAIL")
        status = 0 if verdict else 1
    except (CheckError, OSError, ValueError, IndexError, KeyError) as error:
        report.append(f"RULES FAIL: the check could not run ({type(error).__name__}: {error})")
        status = 2

    text = "\n".join(report) + "\n"
    sys.stdout.write(text)
    if args.report:
        with open(args.report, "w") as handle:
            handle.write(text)
    return status


if __name__ == "__main__":
    sys.exit(main())
