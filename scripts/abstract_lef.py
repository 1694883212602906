#!/usr/bin/env python3
import argparse
import bisect
import re
import sys

SUPPLIES = ("VDD", "VSS")


class AbstractError(Exception):
    pass


def read_plan(path):
    plan = {"macros": []}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "units":
                plan["units"] = int(words[1])
            elif words[0] == "die":
                plan["die"] = tuple(int(value) for value in words[1:5])
            elif words[0] == "tracks":
                plan["layer"] = words[1]
                plan["offset"], plan["pitch"], plan["width"], plan["spacing"] = (int(value) for value in words[2:6])
            elif words[0] == "macro":
                plan["macros"].append(tuple(int(value) for value in words[2:6]))
            else:
                raise AbstractError(f"{path}: unknown line '{line.strip()}'")
    for key in ("units", "die", "layer"):
        if key not in plan:
            raise AbstractError(f"{path} gives no {key}")
    return plan


def to_units(text, units):
    return round(float(text) * units)


def to_microns(value, units):
    text = f"{value / units:.6f}".rstrip("0").rstrip(".")
    return text if text != "-0" else "0"


def obstruction_shapes(path, layers, units):
    shapes = {layer: [] for layer in layers}
    inside = False
    layer = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "OBS":
                inside = True
            elif not inside:
                continue
            elif words[0] == "END":
                inside = False
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT" and layer in shapes:
                x0, y0, x1, y1 = (to_units(value, units) for value in words[1:5])
                shapes[layer].append((min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
    return shapes


def split_abstract(path):
    with open(path) as handle:
        lines = handle.read().splitlines()
    if lines and lines[0].startswith("#"):
        lines = lines[1:]
    spans = {}
    start = None
    for index, line in enumerate(lines):
        match = re.match(r"  PIN (\S+)$", line)
        if match and match.group(1) in SUPPLIES:
            start = (match.group(1), index)
        elif start and line == f"  END {start[0]}":
            spans[start[0]] = (start[1], index)
            start = None
        elif line == "  OBS":
            spans["OBS"] = (index, lines.index("  END", index))
    for name in SUPPLIES + ("OBS",):
        if name not in spans:
            raise AbstractError(f"{path} has no {'OBS block' if name == 'OBS' else 'pin ' + name}")
    return lines, spans


def pin_rects(lines, span, units):
    rects = []
    layer = None
    for line in lines[span[0]:span[1]]:
        words = line.split()
        if words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            x0, y0, x1, y1 = (to_units(value, units) for value in words[1:5])
            rects.append((layer, (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))))
    return rects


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
    return left


# RESERVED TRACKS
# Each track is open over the band of its own width plus the layer's spacing on either side, so that a chip
# wire on it keeps its distance to the obstruction. The band is closed wherever a met4 shape of the layout
# reaches into it, and over the whole height of an SRAM that the track itself crosses.
def track_obstructions(plan, met4):
    die = plan["die"]
    half_width = plan["width"] // 2
    half = half_width + plan["spacing"]
    met4 = sorted(met4)
    starts = [shape[0] for shape in met4]
    widest = max(shape[2] - shape[0] for shape in met4)
    rects = []
    closed_tracks = []
    west = die[0]
    center = die[0] + plan["offset"]
    index = 0
    while center < die[2]:
        low, high = center - half, center + half
        if low < die[0] or high > die[2]:
            raise AbstractError(f"track {index} at {center} runs off the die")
        crossed = [(box[1], box[3]) for box in plan["macros"]
                   if box[0] < center + half_width and box[2] > center - half_width]
        closed = list(crossed)
        for shape in met4[bisect.bisect_left(starts, low - widest):bisect.bisect_left(starts, high)]:
            if shape[2] > low:
                closed.append((max(shape[1], die[1]), min(shape[3], die[3])))
        closed = merge(closed)
        rects.append((west, die[1], low, die[3]))
        rects.extend((low, bottom, high, top) for bottom, top in closed)
        outside = subtract(closed, crossed)
        if outside:
            closed_tracks.append((index, center, outside))
        west = high
        center += plan["pitch"]
        index += 1
    rects.append((west, die[1], die[2], die[3]))
    return rects, index, closed_tracks


def write_layer(out, layer, rects, units):
    out.append(f"    LAYER {layer} ;")
    for rect in sorted(rects, key=lambda box: (box[0], box[1], box[2], box[3])):
        out.append("     RECT  " + " ".join(to_microns(value, units) for value in rect) + " ;")


def main():
    parser = argparse.ArgumentParser(description="Opens the reserved tracks in the abstract and gives the supplies "
                                                 "as met5 strap pins.")
    parser.add_argument("--pins", required=True, help="the writer's abstract with every layer obstructed")
    parser.add_argument("--shapes", required=True, help="the writer's exact abstract without the track blockages")
    parser.add_argument("--plan", required=True, help="track grid and SRAM outlines from the views session")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        plan = read_plan(args.plan)
        units = plan["units"]
        die = plan["die"]
        layer = plan["layer"]
        lines, spans = split_abstract(args.pins)
        shapes = obstruction_shapes(args.shapes, (layer, "met5"), units)
        if not shapes[layer]:
            raise AbstractError(f"{args.shapes} has no {layer} shape")

        # SUPPLY PINS
        # The chip joins its straps at the west and east ends, so the pins are the met5 straps that cross
        # the whole die. Shorter met5 pieces go into the obstruction.
        straps = {}
        for name in SUPPLIES:
            straps[name] = sorted(rect for rect_layer, rect in pin_rects(lines, spans[name], units)
                                  if rect_layer == "met5" and rect[0] == die[0] and rect[2] == die[2])
            if not straps[name]:
                raise AbstractError(f"no met5 strap of {name} crosses the die")
        pin_boxes = [rect for name in SUPPLIES for rect in straps[name]]
        met5 = [rect for rect in shapes["met5"]
                if not any(box[0] <= rect[0] and box[1] <= rect[1] and rect[2] <= box[2] and rect[3] <= box[3]
                           for box in pin_boxes)]

        met4, tracks, closed_tracks = track_obstructions(plan, shapes[layer])

        # OUTPUT
        out = []
        cursor = 0
        for name in SUPPLIES:
            start, end = spans[name]
            out.extend(lines[cursor:start])
            header = [line for line in lines[start:end] if line.split()[0] in ("PIN", "DIRECTION", "USE")]
            out.extend(header)
            out.append("    PORT")
            out.append("      LAYER met5 ;")
            for rect in straps[name]:
                out.append("        RECT  " + " ".join(to_microns(value, units) for value in rect) + " ;")
            out.append("    END")
            out.append(lines[end])
            cursor = end + 1
        start, end = spans["OBS"]
        out.extend(lines[cursor:start + 1])
        kept = []
        layer_name = None
        for line in lines[start + 1:end]:
            words = line.split()
            if words[0] == "LAYER":
                layer_name = words[1]
            if layer_name not in (layer, "met5"):
                kept.append(line)
        out.extend(kept)
        write_layer(out, layer, met4, units)
        if met5:
            write_layer(out, "met5", met5, units)
        out.extend(lines[end:])
        with open(args.out, "w") as handle:
            handle.write("\n".join(out) + "\n")
    except (AbstractError, OSError, ValueError, IndexError) as error:
        sys.exit(f"abstract_lef: {error}")

    print(f"{len(straps['VDD'])} VDD and {len(straps['VSS'])} VSS straps as pins, {len(met5)} other met5 shapes "
          f"obstructed")
    print(f"{tracks} reserved {layer} tracks, {tracks - len(closed_tracks)} open outside the SRAM outlines, "
          f"{len(closed_tracks)} closed in places by layout shapes")
    for index, center, spans_closed in closed_tracks[:20]:
        where = ", ".join(f"{to_microns(low, units)} to {to_microns(high, units)}" for low, high in spans_closed)
        print(f"  track {index} (x = {to_microns(center, units)}) closed at y = {where}")
    if len(closed_tracks) > 20:
        print(f"  and {len(closed_tracks) - 20} more")


if __name__ == "__main__":
    main()
