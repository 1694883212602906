#!/usr/bin/env python3
import argparse
import glob
import math
import os
import re
import sys
from collections import defaultdict

DEF_SECTIONS = {"VIAS", "COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS", "NETS", "FILLS", "NONDEFAULTRULES",
                "REGIONS", "GROUPS", "SCANCHAINS", "STYLES", "COMPONENTMASKSHIFT", "PINPROPERTIES", "SLOTS"}
DEF_HEADER = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "TECHNOLOGY", "UNITS", "HISTORY", "DIEAREA", "ROW",
              "TRACKS", "GCELLGRID", "NAMESCASESENSITIVE"}
COMPONENT_KEYS = {"SOURCE": 1, "WEIGHT": 1, "REGION": 1, "EEQMASTER": 1, "MASKSHIFT": 1, "GENERATE": 2}
PLACEMENTS = {"FIXED", "PLACED", "COVER"}
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
LEF_BLOCKS = {"UNITS", "PROPERTYDEFINITIONS", "LAYER", "VIA", "VIARULE", "SITE", "NONDEFAULTRULE", "SPACING",
              "BEGINEXT"}
LEF_STATEMENTS = {"VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE", "MANUFACTURINGGRID",
                  "USEMINSPACING", "CLEARANCEMEASURE", "NOWIREEXTENSIONATPIN", "FIXEDMASK"}
MACRO_STATEMENTS = {"CLASS", "FOREIGN", "ORIGIN", "SIZE", "SYMMETRY", "SITE", "SOURCE", "EEQ", "LEQ", "PROPERTY",
                    "FIXEDMASK"}
PIN_STATEMENTS = {"DIRECTION", "USE", "SHAPE", "MUSTJOIN", "TAPERRULE", "NETEXPR", "SUPPLYSENSITIVITY",
                  "GROUNDSENSITIVITY", "PROPERTY"}
SHAPE_STATEMENTS = {"LAYER", "RECT", "POLYGON", "PATH", "VIA", "WIDTH", "CLASS", "DESIGNRULEWIDTH"}
# The tree's leaf drivers are plain buffers and inverters as often as clock cells, so a driver is judged by its
# function; a clock gate or any other cell fails. The chain may also pass the delay buffer that balances a tap.
CLOCK_DRIVER = re.compile(r"__(clkbuf|clkinv|clkinvlp|buf|inv|bufinv)_\d+$")
CLOCK_CHAIN = re.compile(r"__(clkbuf|clkinv|clkinvlp|buf|inv|bufinv|clkdlybuf4s\d+)_\d+$")
SCAN_PORTS = ("scan_in", "scan_out")
LEAF_TOLERANCE = 1.0
LIST_LIMIT = 20


class CheckError(Exception):
    pass


# SETTINGS

def read_settings(path):
    if not os.path.isfile(path):
        raise CheckError(f"settings file {path} is missing")
    with open(path) as handle:
        text = handle.read()
    values = {}
    for name in ("spare_prefix", "spare_tie", "spare_row_cells", "spare_flop_cells"):
        match = re.search(rf"^\s*set\s+{name}\s+(\{{[^}}]*\}}|\S+)\s*$", text, re.MULTILINE)
        if not match:
            raise CheckError(f"{path} sets no {name}")
        values[name] = match.group(1).strip("{}").split()
    for name in ("spare_row_cells", "spare_flop_cells"):
        if not values[name] or len(values[name]) % 2:
            raise CheckError(f"{name} in {path} is not a list of role and master pairs")
    prefix = values["spare_prefix"][0]
    roles = {"tie": values["spare_tie"][0]}
    row = values["spare_row_cells"]
    flop = values["spare_flop_cells"]
    roles.update(zip(row[0::2], row[1::2]))
    flop_roles = flop[0::2]
    roles.update(zip(flop[0::2], flop[1::2]))
    if len(roles) != 1 + len(row) // 2 + len(flop) // 2:
        raise CheckError(f"{path} names a spare role twice")
    return prefix, roles, flop_roles


# LEF

class Master:
    def __init__(self, name):
        self.name = name
        self.kind = ""
        self.width = None
        self.height = None
        self.pins = {}


def read_lef(path, masters):
    if not os.path.isfile(path):
        raise CheckError(f"LEF {path} is missing")
    block = None
    macro = None
    pin = None
    shapes = False
    with open(path) as handle:
        for number, raw in enumerate(handle, 1):
            line = raw.split("#", 1)[0].strip()
            if not line:
                continue
            words = line.replace(";", " ; ").split()
            key = words[0]
            where = f"{path}:{number}"
            if block is not None:
                if key == "END" and len(words) >= 2 and words[1] == block:
                    block = None
                continue
            if shapes:
                if key == "END" and len(words) == 1:
                    shapes = False
                elif key not in SHAPE_STATEMENTS and not re.match(r"^-?[\d.]+$", key):
                    raise CheckError(f"unparsed LEF line {where}: {line}")
                continue
            if pin is not None:
                if key == "END" and len(words) >= 2 and words[1] == pin[0]:
                    macro.pins[pin[0]] = (pin[1], pin[2])
                    pin = None
                elif key == "PORT":
                    shapes = True
                elif key == "DIRECTION":
                    pin[1] = words[1]
                elif key == "USE":
                    pin[2] = words[1]
                elif key not in PIN_STATEMENTS and not key.startswith("ANTENNA"):
                    raise CheckError(f"unparsed LEF line {where}: {line}")
                continue
            if macro is not None:
                if key == "END" and len(words) >= 2 and words[1] == macro.name:
                    if macro.width is None:
                        raise CheckError(f"LEF macro {macro.name} in {path} has no SIZE")
                    masters[macro.name] = macro
                    macro = None
                elif key == "PIN":
                    pin = [words[1], "", "SIGNAL"]
                elif key == "OBS":
                    shapes = True
                elif key == "CLASS":
                    macro.kind = " ".join(word for word in words[1:] if word != ";")
                elif key == "SIZE":
                    macro.width = float(words[1])
                    macro.height = float(words[3])
                elif key not in MACRO_STATEMENTS:
                    raise CheckError(f"unparsed LEF line {where}: {line}")
                continue
            if key == "MACRO":
                macro = Master(words[1])
            elif key in LEF_BLOCKS:
                block = words[1] if key in ("LAYER", "VIA", "VIARULE", "SITE", "NONDEFAULTRULE") else key
            elif key == "END" and words[1:2] == ["LIBRARY"]:
                continue
            elif key not in LEF_STATEMENTS:
                raise CheckError(f"unparsed LEF line {where}: {line}")
    if block or macro or pin or shapes:
        raise CheckError(f"LEF {path} ends inside a block")


# DEF

class Component:
    def __init__(self, master, status, x, y, orient):
        self.master = master
        self.status = status
        self.x = x
        self.y = y
        self.orient = orient


class Design:
    def __init__(self, path):
        self.path = path
        self.scale = None
        self.components = {}
        self.ports = {}
        self.nets = {}
        self.scan_tokens = set()


def statements(path):
    """Each DEF statement as (section, line, tokens); a net's routing after its first '+' is left out."""
    if not os.path.isfile(path):
        raise CheckError(f"DEF {path} is missing")
    section = None
    declared = seen = 0
    tokens = []
    start = 0
    skipping = False
    ended = False
    with open(path) as handle:
        for number, raw in enumerate(handle, 1):
            if skipping:
                if ";" not in raw:
                    continue
                words = raw.split()
                if words.count(";") != 1 or words[-1] != ";":
                    raise CheckError(f"unparsed DEF line {path}:{number}")
                skipping = False
                seen += 1
                yield section, start, tokens
                tokens = []
                continue
            words = raw.split()
            if not words or words[0].startswith("#"):
                continue
            if ended:
                raise CheckError(f"DEF text after END DESIGN at {path}:{number}")
            if not tokens and words[0] == "END":
                if section is not None and words[1:] == [section]:
                    if declared is not None and seen != declared:
                        raise CheckError(f"{path}: {section} declares {declared} statements and holds {seen}")
                    section = None
                    continue
                if section is None and words[1:] == ["DESIGN"]:
                    ended = True
                    continue
                raise CheckError(f"unparsed DEF line {path}:{number}: {raw.strip()}")
            if not tokens and section is None and words == ["PROPERTYDEFINITIONS"]:
                section, declared, seen = "PROPERTYDEFINITIONS", None, 0
                continue
            depth = 0
            for index, word in enumerate(words):
                if not tokens:
                    start = number
                if word == ";":
                    if section is None and len(tokens) == 2 and tokens[0] in DEF_SECTIONS:
                        section, declared, seen = tokens[0], int(tokens[1]), 0
                    else:
                        if section is not None:
                            seen += 1
                        yield section, start, tokens
                    tokens = []
                    depth = 0
                    continue
                if section in ("NETS", "SPECIALNETS") and word == "+" and depth == 0 and tokens:
                    skipping = True
                    rest = words[index:]
                    break
                depth += (word == "(") - (word == ")")
                tokens.append(word)
            if skipping and ";" in rest:
                if rest.count(";") != 1 or rest[-1] != ";":
                    raise CheckError(f"unparsed DEF line {path}:{number}")
                skipping = False
                seen += 1
                yield section, start, tokens
                tokens = []
    if tokens or skipping or section is not None:
        raise CheckError(f"DEF {path} ends inside a statement or section")
    if not ended:
        raise CheckError(f"DEF {path} has no END DESIGN")


def read_def(path):
    design = Design(path)
    for section, line, tokens in statements(path):
        where = f"{path}:{line}"
        if section is None:
            if tokens[0] not in DEF_HEADER:
                raise CheckError(f"unparsed DEF statement {where}: {' '.join(tokens[:4])}")
            if tokens[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                design.scale = int(tokens[3])
        elif section == "PROPERTYDEFINITIONS":
            continue
        elif tokens[0] != "-":
            raise CheckError(f"unparsed DEF statement {where} in {section}: {' '.join(tokens[:4])}")
        elif section == "COMPONENTS":
            read_component(design, tokens, where)
        elif section == "PINS":
            read_port(design, tokens, where)
        elif section == "NETS":
            read_net(design, tokens, where)
        elif section == "SCANCHAINS":
            design.scan_tokens.update(tokens)
    if design.scale is None:
        raise CheckError(f"DEF {path} has no UNITS DISTANCE MICRONS")
    return design


def read_component(design, tokens, where):
    name, master = tokens[1], tokens[2]
    status, x, y, orient = "UNPLACED", None, None, None
    index = 3
    while index < len(tokens):
        if tokens[index] != "+":
            raise CheckError(f"unparsed component {name} at {where}")
        key = tokens[index + 1]
        if key in PLACEMENTS:
            if tokens[index + 2] != "(" or tokens[index + 5] != ")" or tokens[index + 6] not in ORIENTATIONS:
                raise CheckError(f"unparsed placement of {name} at {where}")
            status, x, y, orient = key, int(tokens[index + 3]), int(tokens[index + 4]), tokens[index + 6]
            index += 7
        elif key == "UNPLACED":
            index += 2
        elif key in COMPONENT_KEYS:
            index += 2 + COMPONENT_KEYS[key]
        elif key in ("HALO", "ROUTEHALO", "PROPERTY"):
            index += 2
            while index < len(tokens) and tokens[index] != "+":
                index += 1
        else:
            raise CheckError(f"unparsed component {name} at {where}: + {key}")
    if name in design.components:
        raise CheckError(f"component {name} stands twice in {design.path}")
    design.components[name] = Component(master, status, x, y, orient)


def read_port(design, tokens, where):
    name = tokens[1]
    net = direction = None
    for index in range(2, len(tokens) - 2):
        if tokens[index] == "+" and tokens[index + 1] == "NET":
            net = tokens[index + 2]
        elif tokens[index] == "+" and tokens[index + 1] == "DIRECTION":
            direction = tokens[index + 2]
    if net is None or direction is None:
        raise CheckError(f"port {name} at {where} has no NET or DIRECTION")
    design.ports[name] = (net, direction)


def read_net(design, tokens, where):
    name = tokens[1]
    terminals = []
    index = 2
    while index < len(tokens):
        if tokens[index] != "(":
            raise CheckError(f"unparsed net {name} at {where}")
        end = tokens.index(")", index)
        body = tokens[index + 1:end]
        if len(body) == 4 and body[2:] == ["+", "SYNTHESIZED"]:
            body = body[:2]
        if len(body) != 2 or body[0] == "*":
            raise CheckError(f"unparsed net {name} at {where}: ( {' '.join(body)} )")
        terminals.append((body[0], body[1]))
        index = end + 1
    if name in design.nets:
        raise CheckError(f"net {name} stands twice in {design.path}")
    design.nets[name] = terminals


# CONNECTIVITY

class Netlist:
    def __init__(self, design, masters):
        self.design = design
        self.masters = masters
        self.pin_net = {}
        self.drivers = {}
        missing = sorted({c.master for c in design.components.values() if c.master not in masters})
        if missing:
            raise CheckError(f"masters without a LEF view: {', '.join(missing[:10])}")
        for net, terminals in design.nets.items():
            drivers = []
            for component, pin in terminals:
                if component == "PIN":
                    if pin not in design.ports:
                        raise CheckError(f"net {net} names port {pin}, which the PINS section lacks")
                    if design.ports[pin][1] == "INPUT":
                        drivers.append((component, pin))
                    continue
                if component not in design.components:
                    raise CheckError(f"net {net} names component {component}, which COMPONENTS lacks")
                master = masters[design.components[component].master]
                if pin not in master.pins:
                    raise CheckError(f"net {net} names pin {pin} of {component}, which {master.name} lacks")
                if master.pins[pin][0] == "OUTPUT":
                    drivers.append((component, pin))
                self.pin_net[(component, pin)] = net
            self.drivers[net] = drivers

    def centre(self, name):
        component = self.design.components[name]
        if component.x is None:
            return None
        master = self.masters[component.master]
        width, height = master.width, master.height
        if component.orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        scale = self.design.scale
        return component.x / scale + width / 2, component.y / scale + height / 2

    def distance(self, first, second):
        if self.centre(first) is None or self.centre(second) is None:
            return None
        (ax, ay), (bx, by) = self.centre(first), self.centre(second)
        return math.hypot(ax - bx, ay - by)


def short(master):
    return master.split("__")[-1]


def kind_of(master):
    name = short(master.name)
    if "WELLTAP" in master.kind or name.startswith("tap"):
        return "tap"
    if name.startswith("decap") or name.startswith("lpflow_decap"):
        return "decap"
    if "SPACER" in master.kind or name.startswith("fill"):
        return "fill"
    if "ANTENNACELL" in master.kind or name.startswith("diode"):
        return "diode"
    if master.kind.startswith("BLOCK") or master.kind.startswith("RING") or master.kind.startswith("PAD"):
        return "macro"
    return "logic"


# CHECKS

class Checks:
    def __init__(self):
        self.failures = []
        self.notes = []

    def fail(self, text):
        self.failures.append(text)
        print(f"FAIL {text}")

    def note(self, text):
        self.notes.append(text)
        print(text)


def clusters_of(names, prefix, roles):
    pattern = re.compile(rf"^({re.escape(prefix)}c\d+)_(\w+)$")
    clusters = defaultdict(dict)
    strays = []
    for name in names:
        match = pattern.match(name)
        if match and match.group(2) in roles:
            clusters[match.group(1)][match.group(2)] = name
        else:
            strays.append(name)
    return clusters, strays


def place(component, scale):
    if component.x is None:
        return f"{component.master} unplaced"
    return f"{component.master} at ({component.x / scale:.3f}, {component.y / scale:.3f}) {component.orient}"


def check_placement(checks, final, floorplan, prefix, roles):
    spares = sorted(name for name in final.components if name.startswith(prefix))
    planned = sorted(name for name in floorplan.components if name.startswith(prefix))
    clusters, strays = clusters_of(spares, prefix, roles)
    planned_clusters, planned_strays = clusters_of(planned, prefix, roles)
    for name in strays:
        checks.fail(f"{name} ({final.components[name].master}) has the spare prefix but no cluster role")
    for name in planned_strays:
        checks.fail(f"{name} in the floorplan DEF has the spare prefix but no cluster role")
    complete = {}
    for cluster in sorted(set(clusters) | set(planned_clusters)):
        cells = clusters.get(cluster, {})
        good = True
        for role, master in roles.items():
            name = f"{cluster}_{role}"
            if role not in cells:
                if name not in floorplan.components:
                    checks.fail(f"{cluster}: no {role} cell ({master})")
                good = False
                continue
            component = final.components[name]
            if component.master != master:
                checks.fail(f"{name} is a {component.master}, the settings give {master}")
                good = False
            if component.status != "FIXED":
                checks.fail(f"{name} is {component.status}, not FIXED")
                good = False
            plan = floorplan.components.get(name)
            if plan is None:
                checks.fail(f"{name} is not in the floorplan DEF")
                good = False
            elif (plan.master, plan.x, plan.y, plan.orient) != (component.master, component.x, component.y,
                                                               component.orient):
                checks.fail(f"{name} moved or changed since the floorplan: {place(plan, floorplan.scale)}, now "
                            f"{place(component, final.scale)}")
                good = False
        for name in sorted(set(planned_clusters.get(cluster, {}).values()) - set(cells.values())):
            checks.fail(f"{name} of the floorplan DEF is missing from {final.path}")
            good = False
        complete[cluster] = good
    return clusters, complete


def check_wiring(checks, netlist, clusters, roles, flop_roles):
    design = netlist.design
    for cluster, cells in sorted(clusters.items()):
        members = set(cells.values())
        tie = cells.get("tie")
        tie_net = netlist.pin_net.get((tie, "LO")) if tie else None
        if tie and tie_net is None:
            checks.fail(f"{tie} LO is unconnected")
        elif tie_net is not None:
            if tie_net != f"{cluster}_tie_lo":
                checks.fail(f"{tie} LO drives {tie_net}, not {cluster}_tie_lo")
            if netlist.drivers[tie_net] != [(tie, "LO")]:
                checks.fail(f"{tie_net} has drivers {netlist.drivers[tie_net]}, not {tie} LO alone")
            for component, pin in design.nets[tie_net]:
                if component not in members:
                    checks.fail(f"{tie_net} reaches {component} {pin}, outside {cluster}")
        for role, name in sorted(cells.items()):
            master = netlist.masters[design.components[name].master]
            for pin, (direction, use) in sorted(master.pins.items()):
                if use in ("POWER", "GROUND"):
                    continue
                net = netlist.pin_net.get((name, pin))
                if direction == "OUTPUT":
                    if role == "tie" and pin == "LO":
                        continue
                    others = [t for t in design.nets[net] if t != (name, pin)] if net else []
                    if others:
                        checks.fail(f"{name} {pin} drives {net} with {len(others)} other pins, first "
                                    f"{' '.join(others[0])}")
                elif role in flop_roles and use == "CLOCK":
                    continue
                elif net is None:
                    checks.fail(f"{name} {pin} is unconnected, not tied low")
                elif net != tie_net:
                    checks.fail(f"{name} {pin} is on {net}, not on its cluster's tie net")


def clock_source(netlist, net):
    """The driver of a flop's clock net and the failure, if any, of its chain back to the port clk."""
    design = netlist.design
    drivers = netlist.drivers.get(net, [])
    if len(drivers) != 1:
        return None, f"{net} has {len(drivers)} drivers"
    driver = drivers[0]
    if driver[0] == "PIN":
        return None, f"{net} comes straight from port {driver[1]}, not from a clock buffer"
    master = design.components[driver[0]].master
    if not CLOCK_DRIVER.search(master):
        return None, f"{net} is driven by {driver[0]} {driver[1]} ({master}), not a clock buffer or inverter"
    here = driver
    for _ in range(200):
        master_name = design.components[here[0]].master
        if not CLOCK_CHAIN.search(master_name):
            return driver, f"the chain of {driver[0]} passes {here[0]} ({master_name})"
        inputs = [pin for pin, (direction, use) in netlist.masters[master_name].pins.items()
                  if direction == "INPUT" and use in ("SIGNAL", "CLOCK")]
        if len(inputs) != 1 or (here[0], inputs[0]) not in netlist.pin_net:
            return driver, f"the chain of {driver[0]} stops at {here[0]}, which has no single connected input"
        upstream = netlist.pin_net[(here[0], inputs[0])]
        sources = netlist.drivers[upstream]
        if len(sources) != 1:
            return driver, f"the chain of {driver[0]} reaches {upstream} with {len(sources)} drivers"
        here = sources[0]
        if here[0] == "PIN":
            if here[1] != "clk":
                return driver, f"the chain of {driver[0]} leads to port {here[1]}, not clk"
            return driver, None
    return driver, f"the chain of {driver[0]} does not reach a port within 200 cells"


def check_clocks(checks, netlist, clusters, flop_roles, reach, prefix):
    design = netlist.design
    clocks = {}
    scan_flops = {name for name, component in design.components.items()
                  if not name.startswith(prefix) and "SCD" in netlist.masters[component.master].pins}

    # LEAF NETS
    # A leaf net of the free tree reaches the clock pin of a flop that is no spare and leads back to clk through
    # buffers and inverters alone; its registers stand at the centres of their cells.
    leaf_pins = defaultdict(list)
    for net, terminals in design.nets.items():
        sinks = [component for component, pin in terminals
                 if component in scan_flops and netlist.masters[design.components[component].master].pins[pin][1] == "CLOCK"]
        if not sinks or clock_source(netlist, net)[1] is not None:
            continue
        leaf_pins[net] = [netlist.centre(component) for component in sinks if netlist.centre(component) is not None]
    if not leaf_pins:
        checks.fail("no leaf clock net found")

    def nearest(point, points):
        return min(math.hypot(point[0] - x, point[1] - y) for x, y in points) if points else None

    leaf_stats = []
    for cluster, cells in sorted(clusters.items()):
        for role in flop_roles:
            name = cells.get(role)
            if name is None:
                continue
            master = netlist.masters[design.components[name].master]
            clock_pins = [pin for pin, (_, use) in master.pins.items() if use == "CLOCK"]
            if len(clock_pins) != 1:
                checks.fail(f"{name} ({master.name}) has {len(clock_pins)} clock pins in the LEF")
                continue
            net = netlist.pin_net.get((name, clock_pins[0]))
            if net is None:
                checks.fail(f"{name} {clock_pins[0]} is unconnected")
                clocks[name] = ("-", None)
                continue
            driver, problem = clock_source(netlist, net)
            # The tree builder hangs each spare flop on the leaf of the sink cluster that it forms around it. The
            # distance to that leaf's nearest register and to the nearest register of any leaf are reported.
            here = netlist.centre(name)
            own = [netlist.centre(component) for component, pin in design.nets[net] if component not in ("PIN", name)
                   and component in design.components and netlist.centre(component) is not None]
            distance = nearest(here, own)
            others = [nearest(here, points) for other, points in leaf_pins.items() if other != net]
            closest = min(others) if others else None
            clocks[name] = (driver[0] if driver else "-", distance)
            leaf_stats.append((distance, closest))
            if problem:
                checks.fail(f"{name} {clock_pins[0]}: {problem}")
            if driver and driver[0].startswith(prefix):
                checks.fail(f"{name} {clock_pins[0]} is clocked by the spare {driver[0]}")

            # SCAN CHAIN
            for pin in ("SCD", "Q"):
                net = netlist.pin_net.get((name, pin))
                if net is None:
                    continue
                for component, other in design.nets[net]:
                    if component == "PIN" and other.startswith(SCAN_PORTS):
                        checks.fail(f"spare on a scan chain: {name} {pin} is on {net} with port {other}")
                    elif component in scan_flops and other in ("SCD", "Q"):
                        checks.fail(f"spare on a scan chain: {name} {pin} is on {net} with {component} {other}")
            if name in design.scan_tokens:
                checks.fail(f"spare on a scan chain: {name} stands in the SCANCHAINS section")
    nearer = [d for d, c in leaf_stats if d is not None and c is not None and c < d - LEAF_TOLERANCE]
    checks.note(f"spare flops: {len(leaf_stats)}, {len(leaf_stats) - len(nearer)} on the nearest leaf of the free tree, "
                f"{len(nearer)} with another leaf's register nearer, by {max((d - c for d, c in leaf_stats if d is not None and c is not None), default=0):.1f} um at most; "
                f"own leaf's nearest pin at most {max((d for d, _ in leaf_stats if d is not None), default=0):.1f} um away")
    return clocks


def check_reach(checks, netlist, clusters, complete, reach, lines):
    design = netlist.design
    spares = [name for cluster, cells in clusters.items() if complete.get(cluster) for name in cells.values()]
    centres = [netlist.centre(name) for name in spares if netlist.centre(name) is not None]
    buckets = defaultdict(list)
    for x, y in centres:
        buckets[(int(x // reach), int(y // reach))].append((x, y))
    spare_names = {name for cells in clusters.values() for name in cells.values()}
    far = []
    logic = 0
    for name, component in design.components.items():
        if name in spare_names or kind_of(netlist.masters[component.master]) != "logic":
            continue
        if component.x is None:
            checks.fail(f"logic cell {name} is not placed")
            continue
        logic += 1
        x, y = netlist.centre(name)
        column, row = int(x // reach), int(y // reach)
        near = [math.hypot(x - sx, y - sy) for dx in (-1, 0, 1) for dy in (-1, 0, 1)
                for sx, sy in buckets.get((column + dx, row + dy), [])]
        best = min(near) if near else math.inf
        if best > reach:
            best = min((math.hypot(x - sx, y - sy) for sx, sy in centres), default=math.inf)
            far.append((best, name, component.master, x, y))
    far.sort(reverse=True)
    worst = far[0][0] if far else None
    lines.append(f"logic cells: {logic}, out of reach ({reach:g} um) of a complete cluster: {len(far)}"
                 + (f", worst {worst:.1f} um" if far else ""))
    for distance, name, master, x, y in far[:LIST_LIMIT]:
        lines.append(f"  {name:<64} {short(master):<12} ({x:9.2f}, {y:9.2f}) {distance:8.1f} um")
    if far:
        checks.fail(f"{len(far)} of {logic} logic cells lie over {reach:g} um from a complete cluster, "
                    f"worst {worst:.1f} um ({far[0][1]})")
    if logic == 0:
        checks.fail("no logic cell found")
    return logic, len(far), worst


# REPORT

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="final", required=True)
    parser.add_argument("--floorplan-def", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--reach", type=float, required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    checks = Checks()
    lines = [f"spare cells of {arguments.final}",
             "command: " + " ".join(["python3"] + sys.argv),
             f"floorplan DEF {arguments.floorplan_def}, settings {arguments.settings}, reach {arguments.reach:g} um",
             "Distances are straight lines between cell centres."]
    table = []
    summary = None
    try:
        prefix, roles, flop_roles = read_settings(arguments.settings)
        kit = os.environ.get("PDK_ROOT")
        if not kit:
            raise CheckError("PDK_ROOT is not set, so the SRAM views cannot be read")
        macro_lefs = sorted(glob.glob(os.path.join(kit, "sky130A", "libs.ref", "sky130_sram_macros", "lef",
                                                   "sky130_sram_*.lef")))
        if not macro_lefs:
            raise CheckError(f"no SRAM LEF in {kit}")
        masters = {}
        for path in arguments.lef + macro_lefs:
            read_lef(path, masters)
        lines.append(f"LEF: {', '.join(arguments.lef + macro_lefs)}")
        for role, master in roles.items():
            if master not in masters:
                raise CheckError(f"spare master {master} ({role}) has no LEF view")
        final = read_def(arguments.final)
        floorplan = read_def(arguments.floorplan_def)
        netlist = Netlist(final, masters)
        lines.append("roles: " + ", ".join(f"{role} {short(master)}" for role, master in roles.items()))

        clusters, complete = check_placement(checks, final, floorplan, prefix, roles)
        present = {cluster: cells for cluster, cells in clusters.items() if cells}
        check_wiring(checks, netlist, present, roles, flop_roles)
        clocks = check_clocks(checks, netlist, present, flop_roles, arguments.reach, prefix)

        # CLUSTER TABLE
        table.append(f"{'cluster':<12} {'x um':>9} {'y um':>9} {'cells':>5}  {'complete':<8}  {'flop':<6} "
                     f"{'clock driver':<48} {'nearest leaf pin um':>19}")
        for cluster in sorted(complete):
            cells = clusters.get(cluster, {})
            boxes = [(final.components[name].x, final.components[name].y) for name in cells.values()
                     if final.components[name].x is not None]
            x = f"{min(b[0] for b in boxes) / final.scale:9.2f}" if boxes else f"{'-':>9}"
            y = f"{min(b[1] for b in boxes) / final.scale:9.2f}" if boxes else f"{'-':>9}"
            first = f"{cluster:<12} {x} {y} {len(cells):>5}  {'yes' if complete[cluster] else 'no':<8}"
            for index, role in enumerate(flop_roles):
                driver, distance = clocks.get(cells.get(role), ("-", None))
                lead = first if index == 0 else " " * len(first)
                table.append(f"{lead}  {role:<6} {driver:<48} "
                             + (f"{distance:19.1f}" if distance is not None else f"{'-':>19}"))

        # REACH AND SHARE
        reach_lines = []
        logic, far, worst = check_reach(checks, netlist, clusters, complete, arguments.reach, reach_lines)
        kinds = defaultdict(int)
        for component in final.components.values():
            kinds[kind_of(masters[component.master])] += 1
        spare_count = sum(len(cells) for cells in clusters.values())
        placed = sum(count for kind, count in kinds.items() if kind not in ("tap", "fill", "decap", "macro"))
        whole = sum(complete.values())
        summary = (f"{len(complete)} clusters ({whole} complete), {spare_count} spare cells, "
                   f"{100 * spare_count / placed:.2f} % of {placed} placed cells (taps, fill, decap and macros left "
                   f"out); {far} of {logic} logic cells out of reach" + (f", worst {worst:.1f} um" if far else ""))
        lines += [""] + table + [""] + reach_lines + checks.notes
    except CheckError as error:
        checks.fail(str(error))
        lines += ["", "not run: the checks stopped at the error below, so no cluster, wiring, clock or reach "
                      "figure stands in this report"]

    verdict = "FAIL" if checks.failures else "PASS"
    lines.append("")
    lines += [f"FAIL {text}" for text in checks.failures]
    count = len(checks.failures)
    tail = f"; {count} failure{'s' if count > 1 else ''}" if count else ""
    lines.append(f"SPARES {verdict}: {summary or 'not checked'}{tail}")
    os.makedirs(os.path.dirname(os.path.abspath(arguments.report)), exist_ok=True)
    with open(arguments.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(lines[-1])
    return 1 if checks.failures else 0


if __name__ == "__main__":
    sys.exit(main())
