#!/usr/bin/env python3
"""Check that every input pin of the tile meets one buffer at the pin."""

import argparse
import math
import re
import sys

DEF_UNITS = re.compile(r"^UNITS DISTANCE MICRONS (\d+) ;")
COMPONENT = re.compile(r"^\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)")
PIN_START = re.compile(r"^\s*- (\S+) \+ NET (\S+)")
PIN_PLACED = re.compile(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)")
CONNECTION = re.compile(r"\( (\S+) (\S+) \)")
DRIVER_CELL = re.compile(r"^sky130_fd_sc_hd__(buf|clkbuf|inv|clkinv)_\d+$")
DIODE_CELL = re.compile(r"^sky130_fd_sc_hd__diode_\d+$")


def fail(message):
    print(f"INPUT PINS ERROR: {message}")
    sys.exit(2)


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    units = None
    cells = {}
    pins = {}
    nets = {}
    section = None
    pin = None
    net = None
    reading = False
    try:
        lines = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    with lines:
        for line in lines:
            match = DEF_UNITS.match(line)
            if match:
                units = int(match.group(1))
                continue
            if line.startswith("COMPONENTS "):
                section = "components"
                continue
            if line.startswith("PINS "):
                section = "pins"
                continue
            if line.startswith("NETS "):
                section = "nets"
                continue
            if line.startswith("END "):
                section = None
                continue
            if section == "components":
                match = COMPONENT.match(line)
                if match:
                    name, cell, x, y, _ = match.groups()
                    cells[unescape(name)] = (cell, int(x), int(y))
                elif line.strip().startswith("- "):
                    fail(f"component line not read: {line.strip()}")
            elif section == "pins":
                match = PIN_START.match(line)
                if match:
                    pin = {"name": unescape(match.group(1)), "direction": None, "at": None}
                    pins[pin["name"]] = pin
                if pin is not None:
                    if "+ DIRECTION INPUT" in line:
                        pin["direction"] = "INPUT"
                    elif "+ DIRECTION" in line:
                        pin["direction"] = "OTHER"
                    match = PIN_PLACED.search(line)
                    if match:
                        pin["at"] = (int(match.group(1)), int(match.group(2)))
            elif section == "nets":
                if line.lstrip().startswith("- "):
                    net = unescape(line.split()[1])
                    nets[net] = []
                    reading = True
                if net is not None:
                    if reading:
                        # Connections come first; the wiring after the first '+' holds coordinates.
                        head = line.split(" + ")[0] if " + " in line or line.lstrip().startswith("+") else line
                        if line.lstrip().startswith("+"):
                            head = ""
                        for owner, terminal in CONNECTION.findall(head):
                            nets[net].append((unescape(owner), terminal))
                        if " + " in line or line.lstrip().startswith("+"):
                            reading = False
                    if line.rstrip().endswith(";"):
                        net = None
    if units is None or not cells or not pins or not nets:
        fail(f"{path} lacks units, components, pins or nets")
    return units, cells, pins, nets


def read_model_caps(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    caps = {}
    for match in re.finditer(r'pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{([^{}]*)', text):
        body = match.group(2)
        if re.search(r"direction\s*:\s*input\s*;", body):
            cap = re.search(r"\bcapacitance\s*:\s*([\d.eE+-]+)\s*;", body)
            if cap is None:
                fail(f"{path}: input pin {match.group(1)} has no capacitance")
            caps[match.group(1)] = float(cap.group(1)) * 1000.0
    if not caps:
        fail(f"{path}: no input pins found")
    return caps


def read_cell_input_caps(path, cells):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    caps = {}
    for cell in cells:
        start = text.find(f'cell ("{cell}")')
        if start < 0:
            fail(f"{path} has no cell {cell}")
        pin = text.find('pin ("A")', start)
        match = re.search(r"\bcapacitance\s*:\s*([\d.eE+-]+)", text[pin:pin + 4000]) if pin >= 0 else None
        if match is None:
            fail(f"{path}: no input capacitance for {cell}")
        caps[cell] = float(match.group(1)) * 1000.0
    return caps


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--model", help="the tile's Liberty model, for the capacitance that each input presents")
    parser.add_argument("--cells", help="the kit's Liberty at the model's corner")
    parser.add_argument("--reach-um", type=float, default=25.0)
    parser.add_argument("--wire-ff", type=float, default=5.0)
    args = parser.parse_args()
    if bool(args.model) != bool(args.cells):
        fail("--model and --cells go together")

    units, cells, pins, nets = read_def(args.def_path)
    inputs = sorted(name for name, pin in pins.items() if pin["direction"] == "INPUT")
    if not inputs:
        fail("no input pins in the DEF")

    results = []
    for name in inputs:
        pin = pins[name]
        connected = nets.get(name)
        if connected is None:
            results.append((name, None, None, None, "no net"))
            continue
        loads = []
        for owner, terminal in connected:
            if owner == "PIN":
                continue
            if owner not in cells:
                fail(f"net {name} names {owner}, which is not a placed component")
            if DIODE_CELL.match(cells[owner][0]):
                continue
            loads.append((owner, terminal))
        if len(loads) != 1:
            results.append((name, None, None, None, f"{len(loads)} loads"))
            continue
        owner, _ = loads[0]
        cell, x, y = cells[owner]
        if pin["at"] is None:
            fail(f"pin {name} has no placement")
        distance = math.hypot(x - pin["at"][0], y - pin["at"][1]) / units
        problem = ""
        if not DRIVER_CELL.match(cell):
            problem = f"load {owner} is a {cell}, not a buffer"
        elif distance > args.reach_um:
            problem = f"{owner} stands {distance:.0f} um from the pin"
        results.append((name, owner, cell, distance, problem))

    model_caps = read_model_caps(args.model) if args.model else {}
    cell_caps = read_cell_input_caps(args.cells, {r[2] for r in results if r[2]}) if args.cells else {}
    failures = 0
    print(f"{'pin':<20} {'load':<40} {'cell':<28} {'distance':>9} {'model fF':>9} {'bound fF':>9}  verdict")
    for name, owner, cell, distance, problem in results:
        model = model_caps.get(name) if args.model else None
        bound = cell_caps[cell] + args.wire_ff if (args.cells and cell) else None
        if args.model and model is None:
            problem = problem or "not in the model"
        if model is not None and bound is not None and model > bound and not problem:
            problem = f"presents {model:.1f} fF"
        verdict = f"FAIL {problem}" if problem else "ok"
        failures += bool(problem)
        print(f"{name:<20} {owner or '-':<40} {(cell or '-').replace('sky130_fd_sc_hd__', ''):<28} "
              f"{'-' if distance is None else f'{distance:.1f}':>9} {'-' if model is None else f'{model:.1f}':>9} "
              f"{'-' if bound is None else f'{bound:.1f}':>9}  {verdict}")
    print(f"INPUT PINS {'PASS' if failures == 0 else 'FAIL'}: {len(results) - failures} of {len(results)} inputs "
          f"meet one buffer within {args.reach_um:g} um" + (f" and present at most its pin plus {args.wire_ff:g} fF"
                                                            if args.model else ""))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
