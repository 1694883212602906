#!/usr/bin/env python3
"""How the SRAM edge pins next to a reserved met4 track are reached in a routed DEF."""
import argparse
import os
import sys
from collections import Counter

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_rules import CheckError, Lef, footprint, kit_views, place_rect, read_def  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--report")
    parser.add_argument("--layer", default="met4")
    parser.add_argument("--below", default="met3")
    parser.add_argument("--offset", type=float, default=0.46)
    parser.add_argument("--pitch", type=float, default=4.6)
    parser.add_argument("--width", type=float, default=0.3)
    parser.add_argument("--clearance", type=float, default=0.3)
    args = parser.parse_args()

    lines = [f"database: {args.def_path}"]
    try:
        tech, cells, _ = kit_views()
        lef = Lef()
        for path in [tech] + cells:
            lef.read(path)
        design = read_def(args.def_path, lef)
        scale = design.scale
        west = design.die[0]
        offset, pitch = round(args.offset * scale), round(args.pitch * scale)
        half, clearance = round(args.width * scale / 2), round(args.clearance * scale)

        # Terminal to net
        net_of = {}
        for net in design.nets.values():
            for component, pin in net.terminals:
                net_of[(component, pin)] = net

        rows = []
        for name, (master, origin, orient) in sorted(design.components.items()):
            macro = lef.macros.get(master)
            if not macro or not macro.kind.startswith("BLOCK"):
                continue
            outline = footprint(macro, origin, orient, scale)
            width, height = round(macro.width * scale), round(macro.height * scale)
            for pin_name, pin in macro.pins.items():
                net = net_of.get((name, pin_name))
                if net is None or len(net.terminals) < 2 or pin["use"] in ("POWER", "GROUND"):
                    continue
                for layer, *rect in pin["shapes"]:
                    if layer != args.layer:
                        continue
                    box = place_rect(tuple(round(v * scale) for v in rect), origin, orient, width, height)
                    if box[1] != outline[1] and box[3] != outline[3]:
                        continue
                    track = round((((box[0] + box[2]) / 2) - west - offset) / pitch)
                    center = west + offset + track * pitch
                    gap = max(center - half - box[2], box[0] - center - half)
                    if gap >= clearance:
                        continue
                    via = any(shape_layer == args.layer and overlaps(rect_, box) and inside(rect_, outline)
                              and args.below in via_layers(via_name, lef, design)
                              for via_name, shape_layer, rect_, _ in net.vias)
                    # met4 of the net that crosses the SRAM edge within 3 um of the pin, and its distance to the track
                    crossing = [rect_ for wire_layer, rect_ in met4_shapes(net, args.layer)
                                if rect_[1] < edge_y(box, outline) < rect_[3]
                                and rect_[0] < box[2] + 3 * scale and box[0] - 3 * scale < rect_[2]]
                    kind = "on the track" if gap < 0 else "within spacing"
                    if via:
                        access = "via3 on the pin"
                    elif crossing:
                        clear = min(max(center - half - rect_[2], rect_[0] - center - half) for rect_ in crossing)
                        access = f"met4 across the edge, {clear / scale:.2f} um from the track"
                        if clear < clearance:
                            access += " (too close)"
                    else:
                        access = "not reached"
                    rows.append((name, pin_name, net.name, kind, gap / scale, access))
    except (CheckError, OSError, ValueError, IndexError, KeyError) as error:
        sys.stdout.write(f"ESCAPES FAIL: the report could not be made ({type(error).__name__}: {error})\n")
        return 2

    lines.append(f"SRAM {args.layer} edge pins on or within {args.clearance} um of a reserved track: {len(rows)}")
    for (kind, access), count in sorted(Counter((row[3], row[5]) for row in rows).items()):
        lines.append(f"  {kind:15s} {access:45s} {count}")
    lines.append("")
    for name, pin_name, net_name, kind, gap, access in rows:
        lines.append(f"{name} {pin_name} {net_name} {kind} (gap {gap:.2f} um) {access}")
    failed = sum(1 for row in rows if row[5] == "not reached" or row[5].endswith("(too close)"))
    lines.insert(len(lines) - len(rows), f"ESCAPES {'FAIL' if failed else 'PASS'}: {failed} pins reached neither by a via3 "
                 f"on the pin nor by met4 at least {args.clearance} um from the track")
    lines.insert(len(lines) - len(rows), "")
    text = "\n".join(lines) + "\n"
    sys.stdout.write("\n".join(lines[:len(lines) - len(rows)]) + "\n")
    if args.report:
        with open(args.report, "w") as handle:
            handle.write(text)
    return 1 if failed else 0


def met4_shapes(net, layer):
    shapes = [(wire_layer, rect) for wire_layer, rect, _ in net.wires if wire_layer == layer]
    shapes += [(patch_layer, rect) for patch_layer, rect in net.patches if patch_layer == layer]
    shapes += [(via_layer, rect) for _, via_layer, rect, _ in net.vias if via_layer == layer]
    return shapes


def edge_y(box, outline):
    return outline[1] if box[1] == outline[1] else outline[3]


def via_layers(via_name, lef, design):
    definition = design.vias.get(via_name) or lef.vias.get(via_name) or []
    return {shape[0] for shape in definition}


def inside(a, b):
    return b[0] <= a[0] and a[2] <= b[2] and b[1] <= a[1] and a[3] <= b[3]


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


if __name__ == "__main__":
    sys.exit(main())
