#!/usr/bin/env python3
"""Compare the outline and the pins of two abstracts: size, and each pin's direction, use, layers and shapes. With
--order, an abstract of another outline is compared by each pin's side, layers, shape size, direction and use, and
by the order of the signal pins along each side."""
import argparse
import sys


def read_abstract(path):
    size = None
    pins = {}
    pin = None
    layer = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "SIZE" and pin is None:
                size = (words[1], words[3])
            elif words[0] == "PIN" and pin is None:
                pin = words[1]
                pins[pin] = {"direction": None, "use": None, "shapes": []}
            elif pin is not None and words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif pin is not None and words[0] in ("DIRECTION", "USE"):
                pins[pin][words[0].lower()] = words[1]
            elif pin is not None and words[0] == "LAYER":
                layer = words[1]
            elif pin is not None and words[0] == "RECT":
                if layer is None:
                    raise ValueError(f"{path}:{number}: a shape of {pin} without a layer")
                pins[pin]["shapes"].append((layer, tuple(float(word) for word in words[1:5])))
    if size is None or not pins:
        raise ValueError(f"{path}: no SIZE or no PIN")
    for fields in pins.values():
        fields["shapes"].sort()
    return size, pins


def side_of(size, shapes):
    width, height = float(size[0]), float(size[1])
    sides = set()
    for _, (x0, y0, x1, y1) in shapes:
        if x0 <= 0.0:
            sides.add("west")
        elif x1 >= width:
            sides.add("east")
        elif y0 <= 0.0:
            sides.add("south")
        elif y1 >= height:
            sides.add("north")
        else:
            sides.add("inside")
    return "+".join(sorted(sides))


def placement(size, pins):
    """Each pin's side, layers, shape sizes, direction and use, and the signal pins' order along each side."""
    fields = {}
    sides = {}
    for name, pin in pins.items():
        side = side_of(size, pin["shapes"])
        layers = sorted({layer for layer, _ in pin["shapes"]})
        shapes = sorted((layer, round(x1 - x0, 3), round(y1 - y0, 3)) for layer, (x0, y0, x1, y1) in pin["shapes"])
        if pin["use"] in ("POWER", "GROUND"):
            # A supply's straps span the die, so only their layers and widths compare.
            shapes = sorted({(layer, round(y1 - y0, 3)) for layer, (x0, y0, x1, y1) in pin["shapes"]})
        fields[name] = {"side": side, "layers": layers, "shapes": shapes, "direction": pin["direction"], "use": pin["use"]}
        if pin["use"] in (None, "SIGNAL", "CLOCK"):
            x0, y0, _, _ = pin["shapes"][0][1]
            sides.setdefault(side, []).append((y0 if side in ("west", "east") else x0, name))
    order = {side: [name for _, name in sorted(entries)] for side, entries in sides.items()}
    return fields, order


def compare_order(args, size, pins, reference_size, reference_pins):
    fields, order = placement(size, pins)
    reference_fields, reference_order = placement(reference_size, reference_pins)
    failures = []
    for name in sorted(set(fields) | set(reference_fields)):
        if name not in fields:
            failures.append(f"{name}: missing")
        elif name not in reference_fields:
            failures.append(f"{name}: not in the reference")
        elif fields[name] != reference_fields[name]:
            failures.append(f"{name}: {fields[name]} against {reference_fields[name]}")
    for side in sorted(set(order) | set(reference_order)):
        if order.get(side) != reference_order.get(side):
            failures.append(f"{side} side: the order differs from the reference")
    for failure in failures[:20]:
        print(f"  {failure}")
    counts = ", ".join(f"{side} {len(names)}" for side, names in sorted(order.items()))
    verdict = "FAIL" if failures else "PASS"
    print(f"PIN ORDER {verdict}: {len(pins)} pins of {args.lef} ({size[0]} x {size[1]}; signal pins {counts}) against "
          f"{len(reference_pins)} of {args.reference} ({reference_size[0]} x {reference_size[1]}), {len(failures)} differ")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--reference", required=True)
    parser.add_argument("--order", action="store_true", help="compare sides, layers and order, not positions")
    args = parser.parse_args()
    try:
        size, pins = read_abstract(args.lef)
        reference_size, reference_pins = read_abstract(args.reference)
    except (OSError, ValueError, IndexError) as error:
        print(f"FAIL pins: {error}")
        return 1

    if args.order:
        return compare_order(args, size, pins, reference_size, reference_pins)

    failures = []
    if size != reference_size:
        failures.append(f"size {size[0]} x {size[1]}, reference {reference_size[0]} x {reference_size[1]}")
    for name in sorted(set(pins) | set(reference_pins)):
        if name not in pins:
            failures.append(f"{name}: missing")
        elif name not in reference_pins:
            failures.append(f"{name}: not in the reference")
        elif pins[name] != reference_pins[name]:
            failures.append(f"{name}: {pins[name]} against {reference_pins[name]}")
    for failure in failures[:20]:
        print(f"  {failure}")
    verdict = "FAIL" if failures else "PASS"
    print(f"PINS {verdict}: {len(pins)} pins of {args.lef} against {len(reference_pins)} of {args.reference}, "
          f"{len(failures)} differ")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
