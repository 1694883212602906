#!/usr/bin/env python3
"""Compare the outline and the pins of two abstracts: size, and each pin's direction, use, layers and shapes."""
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


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--reference", required=True)
    args = parser.parse_args()
    try:
        size, pins = read_abstract(args.lef)
        reference_size, reference_pins = read_abstract(args.reference)
    except (OSError, ValueError, IndexError) as error:
        print(f"FAIL pins: {error}")
        return 1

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
