#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

from check_rules import CheckError, Lef, footprint, kit_views, read_def

LOWER_LAYERS = ("li1", "met1", "met2", "met3")
SUPPLIES = ("VDD", "VSS")


# ABSTRACT

class Abstract:
    def __init__(self):
        self.name = None
        self.size = None
        self.pins = {}
        self.obstructions = defaultdict(list)


def read_abstract(path, scale):
    abstract = Abstract()
    pin = None
    block = None
    layer = None
    with open(path) as handle:
        for number, raw in enumerate(handle, 1):
            line = raw.split("#", 1)[0].strip()
            if not line:
                continue
            words = line.replace(";", " ").split()
            key = words[0]
            if key == "MACRO" and abstract.name is None:
                abstract.name = words[1]
                block = "MACRO"
            elif abstract.name is None or block is None:
                continue
            elif key == "SIZE" and block == "MACRO":
                abstract.size = (round(float(words[1]) * scale), round(float(words[3]) * scale))
            elif key == "PIN" and block == "MACRO":
                pin = {"direction": "", "use": "SIGNAL", "shapes": []}
                abstract.pins[words[1]] = pin
                block = "PIN"
            elif key == "DIRECTION" and block == "PIN":
                pin["direction"] = words[1]
            elif key == "USE" and block == "PIN":
                pin["use"] = words[1]
            elif key == "PORT" and block == "PIN":
                block = "PORT"
            elif key == "OBS" and block == "MACRO":
                block = "OBS"
            elif key == "LAYER" and block in ("PORT", "OBS"):
                layer = words[1]
            elif key == "RECT" and block in ("PORT", "OBS"):
                values = words[1:]
                if values[0] == "MASK":
                    values = values[2:]
                if len(values) != 4:
                    raise CheckError(f"{path}:{number}: unreadable RECT")
                x0, y0, x1, y1 = (round(float(value) * scale) for value in values)
                rect = (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))
                if block == "PORT":
                    pin["shapes"].append((layer, rect))
                else:
                    abstract.obstructions[layer].append(rect)
            elif key in ("POLYGON", "PATH", "VIA"):
                raise CheckError(f"{path}:{number}: {key} is not read by this check")
            elif key == "END":
                if block == "PORT":
                    block = "PIN"
                elif block == "PIN" or block == "OBS":
                    block = "MACRO"
                elif block == "MACRO" and len(words) > 1 and words[1] == abstract.name:
                    break
    if abstract.name is None or abstract.size is None:
        raise CheckError(f"{path} has no macro with a size")
    return abstract


# DEF EXTRAS
# Pin directions and the track grid, which the rule script's DEF reader leaves out.

def def_extras(path, layer):
    directions = {}
    tracks = None
    section = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "PINS":
                section = "PINS"
            elif words[0] == "END" and len(words) > 1 and words[1] == "PINS":
                break
            elif words[0] == "TRACKS" and words[1] == "X" and words[-2:] == [layer, ";"]:
                tracks = (int(words[2]), int(words[4]), int(words[6]))
            elif section == "PINS" and words[0] == "-":
                match = re.search(r"\+ DIRECTION (\w+)", line)
                directions[words[1]] = match.group(1) if match else ""
    if tracks is None:
        raise CheckError(f"{path} has no vertical track grid on {layer}")
    return directions, tracks


def read_settings(path):
    values = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*set\s+(reserved_\w+)\s+(\S+)\s*$", line)
            if match:
                values[match.group(1)] = match.group(2)
    for key in ("reserved_layer", "reserved_every", "reserved_width"):
        if key not in values:
            raise CheckError(f"{path} sets no {key}")
    return values["reserved_layer"], int(values["reserved_every"]), float(values["reserved_width"])


def layer_spacing(tech_path, layer):
    with open(tech_path) as handle:
        text = handle.read()
    match = re.search(r"^LAYER " + layer + r"\b(.*?)^END " + layer + r"\b", text, re.S | re.M)
    if not match:
        raise CheckError(f"{tech_path} has no layer {layer}")
    body = "\n".join(line.split("#", 1)[0] for line in match.group(1).splitlines())
    plain = re.search(r"^\s*SPACING\s+([0-9.]+)\s*;", body, re.M)
    if plain:
        return float(plain.group(1))
    table = re.search(r"SPACINGTABLE\s+PARALLELRUNLENGTH\s+[0-9.\s]+?WIDTH\s+0\s+([0-9.]+)", body)
    if table:
        return float(table.group(1))
    raise CheckError(f"{tech_path} gives no spacing for {layer}")


# GEOMETRY

def merge(spans):
    merged = []
    for low, high in sorted(spans):
        if merged and low <= merged[-1][1]:
            merged[-1] = (merged[-1][0], max(merged[-1][1], high))
        else:
            merged.append((low, high))
    return merged


def subtract(spans, cuts):
    left = []
    for low, high in spans:
        pieces = [(low, high)]
        for cut_low, cut_high in cuts:
            pieces = [piece for start, end in pieces
                      for piece in ((start, min(end, cut_low)), (max(start, cut_high), end)) if piece[1] > piece[0]]
        left.extend(pieces)
    return merge(left)


def covered(rect, boxes):
    return any(box[0] <= rect[0] and box[1] <= rect[1] and rect[2] <= box[2] and rect[3] <= box[3] for box in boxes)


def microns(value, scale):
    return f"{value / scale:.3f}".rstrip("0").rstrip(".")


def box_text(rect, scale):
    return "(" + " ".join(microns(value, scale) for value in rect) + ")"


# CHECKS

def check_outline(abstract, design, report):
    die = design.die
    size = (die[2] - die[0], die[3] - die[1])
    passed = abstract.size == size and die[:2] == (0, 0)
    report.append(f"OUTLINE  abstract {microns(abstract.size[0], design.scale)} x "
                  f"{microns(abstract.size[1], design.scale)} um, die {box_text(die, design.scale)}")
    return passed


def check_signal_pins(abstract, design, directions, report):
    scale = design.scale
    layout = defaultdict(set)
    for name, net, layer, rect in design.pins:
        if name not in SUPPLIES:
            layout[name].add((layer, rect))
    lef = {name: set(pin["shapes"]) for name, pin in abstract.pins.items() if name not in SUPPLIES}
    problems = []
    for name in sorted(set(layout) - set(lef)):
        problems.append(f"{name} is in the layout but not in the abstract")
    for name in sorted(set(lef) - set(layout)):
        problems.append(f"{name} is in the abstract but not in the layout")
    for name in sorted(set(lef) & set(layout)):
        if lef[name] != layout[name]:
            problems.append(f"{name}: abstract " + ", ".join(f"{layer} {box_text(rect, scale)}" for layer, rect
                                                            in sorted(lef[name])) +
                            "; layout " + ", ".join(f"{layer} {box_text(rect, scale)}" for layer, rect
                                                    in sorted(layout[name])))
        if abstract.pins[name]["direction"] != directions.get(name):
            problems.append(f"{name}: direction {abstract.pins[name]['direction']} in the abstract, "
                            f"{directions.get(name)} in the layout")
    layers = sorted({layer for shapes in layout.values() for layer, _ in shapes})
    report.append(f"SIGNAL PINS  {len(layout)} in the layout on {', '.join(layers)}, {len(lef)} in the abstract, "
                  f"{len(problems)} differences")
    report.extend("  " + problem for problem in problems[:40])
    return not problems and len(layout) > 0


# The supply pins are the met5 straps that cross the whole die, where the chip joins them. Every other supply
# shape of the layout's pins must lie under the straps or under the met5 obstruction.
def check_supply_pins(abstract, design, report):
    scale = design.scale
    die = design.die
    problems = []
    counts = []
    for name in SUPPLIES:
        layout = [(layer, rect) for pin, net, layer, rect in design.pins if pin == name]
        straps = {(layer, rect) for layer, rect in layout
                  if layer == "met5" and rect[0] == die[0] and rect[2] == die[2]}
        pin = abstract.pins.get(name)
        if pin is None:
            problems.append(f"no pin {name} in the abstract")
            continue
        if pin["use"] != ("POWER" if name == "VDD" else "GROUND"):
            problems.append(f"{name} is USE {pin['use']}")
        shapes = set(pin["shapes"])
        for layer, rect in sorted(shapes - straps):
            problems.append(f"{name} {layer} {box_text(rect, scale)} is no strap of the layout across the die")
        for layer, rect in sorted(straps - shapes):
            problems.append(f"{name} strap {box_text(rect, scale)} is missing from the abstract")
        boxes = [rect for layer, rect in shapes if layer == "met5"] + abstract.obstructions.get("met5", [])
        for layer, rect in layout:
            if layer == "met5" and not covered(rect, boxes):
                problems.append(f"{name} met5 {box_text(rect, scale)} is neither pin nor obstruction")
        counts.append(f"{name} {len(straps)} straps")
    report.append(f"SUPPLY PINS  {', '.join(counts)} across the die, {len(problems)} differences")
    report.extend("  " + problem for problem in problems[:40])
    return not problems and len(counts) == len(SUPPLIES)


def check_lower_layers(abstract, design, report):
    missing = [layer for layer in LOWER_LAYERS if not covered(design.die, abstract.obstructions.get(layer, []))]
    report.append(f"LOWER LAYERS  {', '.join(LOWER_LAYERS)} obstructed over the die" +
                  ("" if not missing else f": not so on {', '.join(missing)}"))
    return not missing


def check_met5(abstract, design, report):
    boxes = abstract.obstructions.get("met5", []) + [rect for name in SUPPLIES
                                                      for layer, rect in abstract.pins.get(name, {}).get("shapes", [])
                                                      if layer == "met5"]
    shapes = [(name, kind, rect) for name, kind, layer, rect in design.special_shapes if layer == "met5"]
    for name, net in design.nets.items():
        shapes += [(name, "wire", rect) for layer, rect, _ in net.wires if layer == "met5"]
        shapes += [(name, "via", rect) for via, layer, rect, _ in net.vias if layer == "met5"]
    bare = [(name, kind, rect) for name, kind, rect in shapes if not covered(rect, boxes)]
    report.append(f"MET5  {len(shapes)} layout shapes, {len(bare)} outside the pins and obstructions")
    for name, kind, rect in bare[:20]:
        report.append(f"  {name} {kind} {box_text(rect, design.scale)}")
    return not bare


# RESERVED TRACKS
# A track is open where no met4 obstruction comes into its band: its own width plus the layer's spacing on
# either side, so that a chip wire on it keeps its distance. It must be open over every part of the die height
# that no SRAM outline covers. Outside the bands, met4 must be obstructed everywhere, and any met4 shape of the
# layout inside a band must lie under an obstruction.
def check_tracks(abstract, design, lef, layer, every, width, spacing, tracks, report):
    scale = design.scale
    die = design.die
    start, count, step = tracks
    pitch = every * step
    half_width = round(width * scale) // 2
    half_band = half_width + round(spacing * scale)
    outlines = [footprint(lef.macros[master], origin, orient, scale)
                for master, origin, orient in design.components.values()
                if master in lef.macros and lef.macros[master].kind.startswith("BLOCK")]
    obstructions = abstract.obstructions.get(layer, [])

    centers = list(range(die[0] + start, die[2], pitch))
    closed = []
    for index, center in enumerate(centers):
        low, high = center - half_band, center + half_band
        crossed = [(box[1], box[3]) for box in outlines
                   if box[0] < center + half_width and box[2] > center - half_width]
        required = subtract([(die[1], die[3])], crossed)
        blocked = merge([(rect[1], rect[3]) for rect in obstructions if rect[0] < high and rect[2] > low])
        spans = []
        for bottom, top in required:
            spans += [(max(bottom, b), min(top, t)) for b, t in blocked if b < top and t > bottom]
        if spans:
            closed.append((index, center, spans))

    # Coverage outside the bands: sweep the die's x range between the band edges.
    edges = sorted({die[0], die[2]} | {x for center in centers for x in (center - half_band, center + half_band)} |
                   {x for rect in obstructions for x in (rect[0], rect[2]) if die[0] < x < die[2]})
    bands = [(center - half_band, center + half_band) for center in centers]
    uncovered = []
    for left, right in zip(edges, edges[1:]):
        if right <= left or any(low <= left and right <= high for low, high in bands):
            continue
        spans = merge([(rect[1], rect[3]) for rect in obstructions if rect[0] <= left and right <= rect[2]])
        gaps = subtract([(die[1], die[3])], spans)
        if gaps:
            uncovered.append((left, right, gaps))

    # Layout shapes in the bands.
    shapes = [(name, kind, rect) for name, kind, shape_layer, rect in design.special_shapes if shape_layer == layer]
    for name, net in design.nets.items():
        shapes += [(name, "wire", rect) for shape_layer, rect, _ in net.wires if shape_layer == layer]
        shapes += [(name, "via", rect) for via, shape_layer, rect, _ in net.vias if shape_layer == layer]
        shapes += [(name, "patch", rect) for shape_layer, rect in net.patches if shape_layer == layer]
    in_bands = 0
    unsafe = []
    for name, kind, rect in shapes:
        first = max(0, -(-(rect[0] - die[0] - start - half_band) // pitch))
        for index in range(first, len(centers)):
            low, high = centers[index] - half_band, centers[index] + half_band
            if low >= rect[2]:
                break
            if high <= rect[0]:
                continue
            in_bands += 1
            spans = merge([(box[1], box[3]) for box in obstructions if box[0] <= max(low, rect[0])
                           and min(high, rect[2]) <= box[2]])
            if subtract([(rect[1], rect[3])], spans):
                unsafe.append((name, kind, index, rect))

    open_count = len(centers) - len(closed)
    report.append(f"RESERVED TRACKS  {layer} at x = {microns(start, scale)} + {microns(pitch, scale)} k um "
                  f"(every {every}th track of the DEF's grid), bands {microns(2 * half_band, scale)} um wide "
                  f"(track {microns(2 * half_width, scale)} um and {microns(round(spacing * scale), scale)} um "
                  f"spacing each side), {len(outlines)} SRAM outlines")
    report.append(f"  tracks: {len(centers)}, open over the whole height outside the SRAMs: {open_count}, "
                  f"closed in places: {len(closed)}")
    for index, center, spans in closed[:40]:
        where = ", ".join(f"{microns(b, scale)} to {microns(t, scale)}" for b, t in spans)
        report.append(f"    track {index} (x = {microns(center, scale)}) obstructed at y = {where}")
    if len(closed) > 40:
        report.append(f"    and {len(closed) - 40} more")
    report.append(f"  {layer} left open outside the bands: {len(uncovered)} places")
    for left, right, gaps in uncovered[:20]:
        report.append(f"    x = {microns(left, scale)} to {microns(right, scale)}, y = " +
                      ", ".join(f"{microns(b, scale)} to {microns(t, scale)}" for b, t in gaps))
    report.append(f"  layout {layer} shapes in the bands: {in_bands}, of them not under an obstruction: {len(unsafe)}")
    for name, kind, index, rect in unsafe[:20]:
        report.append(f"    {kind} of {name} on track {index} at {box_text(rect, scale)}")
    return not closed and not uncovered and not unsafe and len(centers) > 0


def main():
    parser = argparse.ArgumentParser(description="Holds the abstract LEF against the final DEF.")
    parser.add_argument("--lef", required=True, help="the abstract")
    parser.add_argument("--def", dest="def_path", required=True, help="the final layout")
    parser.add_argument("--settings", required=True, help="flow settings with the reserved-track figures")
    parser.add_argument("--report")
    args = parser.parse_args()

    report = [f"abstract: {args.lef}", f"layout: {args.def_path}", ""]
    try:
        layer, every, width = read_settings(args.settings)
        tech, cells, _ = kit_views()
        lef = Lef()
        for path in [tech] + cells:
            lef.read(path)
        spacing = layer_spacing(tech, layer)
        design = read_def(args.def_path, lef)
        directions, tracks = def_extras(args.def_path, layer)
        abstract = read_abstract(args.lef, design.scale)
        if abstract.name != "millau_t1":
            raise CheckError(f"{args.lef} describes {abstract.name}, not millau_t1")
        results = [
            ("outline", check_outline(abstract, design, report)),
            ("signal pins", check_signal_pins(abstract, design, directions, report)),
            ("supply pins", check_supply_pins(abstract, design, report)),
            ("lower layers", check_lower_layers(abstract, design, report)),
            ("met5", check_met5(abstract, design, report)),
            ("reserved tracks", check_tracks(abstract, design, lef, layer, every, width, spacing, tracks, report)),
        ]
        report.append("")
        for name, passed in results:
            report.append(f"{name:16s} {'PASS' if passed else 'FAIL'}")
        verdict = all(passed for _, passed in results)
        report.append("ABSTRACT PASS" if verdict else "ABSTRACT FAIL")
        status = 0 if verdict else 1
    except (CheckError, OSError, ValueError, IndexError, KeyError) as error:
        report.append(f"ABSTRACT FAIL: the check could not run ({type(error).__name__}: {error})")
        status = 2

    text = "\n".join(report) + "\n"
    sys.stdout.write(text)
    if args.report:
        with open(args.report, "w") as handle:
            handle.write(text)
    return status


if __name__ == "__main__":
    sys.exit(main())
