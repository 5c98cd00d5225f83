#!/usr/bin/env python3
"""Pins of a block's abstract against a reference abstract, in order."""

import argparse
import sys


def read_pins(path, macro):
    """Name, direction and use of each pin of MACRO, in file order."""
    pins = []
    inside = False
    pin = None
    with open(path) as lef:
        for number, line in enumerate(lef, 1):
            words = line.split("#")[0].replace(";", " ; ").split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) == 2:
                inside = words[1] == macro
            elif not inside:
                continue
            elif words[:2] == ["END", macro]:
                inside = False
            elif words[0] == "PIN":
                if pin is not None or len(words) != 2:
                    raise ValueError(f"{path}:{number}: pin opened inside pin or without a name")
                pin = {"name": words[1], "direction": None, "use": None}
            elif pin is not None and words[0] in ("DIRECTION", "USE"):
                if len(words) < 2:
                    raise ValueError(f"{path}:{number}: {words[0]} without a value")
                pin[words[0].lower()] = words[1]
            elif pin is not None and words[:2] == ["END", pin["name"]]:
                pins.append(pin)
                pin = None
    if pin is not None:
        raise ValueError(f"{path}: pin {pin['name']} is not closed")
    return pins


def described(pin):
    return "nothing" if pin is None else f"{pin['name']} ({pin['direction']}, {pin['use']})"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reference", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--macro", required=True)
    args = parser.parse_args()

    try:
        reference = read_pins(args.reference, args.macro)
        pins = read_pins(args.lef, args.macro)
    except (OSError, ValueError) as error:
        print(f"pin order: {error}")
        return 1
    for path, found in ((args.reference, reference), (args.lef, pins)):
        if not found:
            print(f"pin order: no pin of {args.macro} in {path}")
            return 1

    # every position is compared, so a swap is named at both of its places
    faults = 0
    for index in range(max(len(reference), len(pins))):
        want = reference[index] if index < len(reference) else None
        have = pins[index] if index < len(pins) else None
        if want == have:
            continue
        faults += 1
        if faults <= 20:
            print(f"fault: pin {index + 1} of {args.lef} is {described(have)}, "
                  f"where {args.reference} has {described(want)}")

    names = {pin["name"] for pin in pins}
    for pin in reference:
        if pin["name"] not in names:
            print(f"fault: pin {pin['name']} of {args.reference} is missing from {args.lef}")
            faults += 1
    reference_names = {pin["name"] for pin in reference}
    for pin in pins:
        if pin["name"] not in reference_names:
            print(f"fault: pin {pin['name']} of {args.lef} is not in {args.reference}")
            faults += 1

    if faults:
        print(f"pin order: FAIL, {faults} faults against {args.reference}")
        return 1
    print(f"pin order: {len(pins)} pins of {args.macro} in {args.lef} match {args.reference} in name, "
          f"direction, use and order")
    return 0


if __name__ == "__main__":
    sys.exit(main())
