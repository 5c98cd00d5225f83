#!/usr/bin/env python3
"""Pins of a block's abstract against a reference abstract or pin list, in order."""

import argparse
import sys

import pin_list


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


def shapes_text(shapes):
    return ", ".join(" ".join(shape) for shape in shapes[:3]) + (f" and {len(shapes) - 3} more" if len(shapes) > 3 else "")


def against_list(args):
    """The LEF's pins against a list of scripts/pin_list.py, shapes included."""
    try:
        macro, listed = pin_list.read_list(args.list)
        if args.macro and args.macro != macro:
            raise ValueError(f"{args.list} lists the pins of {macro}, not {args.macro}")
        pins = pin_list.read_pins(args.lef, macro)
    except (OSError, ValueError) as error:
        print(f"pin order: {error}")
        return 1
    if not pins:
        print(f"pin order: no pin of {macro} in {args.lef}")
        return 1

    faults = []
    for index in range(max(len(listed), len(pins))):
        want = listed[index] if index < len(listed) else None
        have = pins[index] if index < len(pins) else None
        if want is None or have is None or (want["name"], want["direction"], want["use"]) != \
                (have["name"], have["direction"], have["use"]):
            faults.append(f"fault: pin {index + 1} of {args.lef} is {described(have)}, "
                          f"where {args.list} has {described(want)}")
    by_name = {pin["name"]: pin for pin in pins}
    listed_names = {pin["name"] for pin in listed}
    for want in listed:
        have = by_name.get(want["name"])
        if have is None:
            faults.append(f"fault: pin {want['name']} of {args.list} is missing from {args.lef}")
        elif have["shapes"] != want["shapes"]:
            moved = [shape for shape in have["shapes"] if shape not in want["shapes"]]
            lost = [shape for shape in want["shapes"] if shape not in have["shapes"]]
            faults.append(f"fault: pin {want['name']} of {args.lef} has shapes {shapes_text(moved) or 'in another order'}, "
                          f"where {args.list} has {shapes_text(lost) or 'them in its own order'}")
    for have in pins:
        if have["name"] not in listed_names:
            faults.append(f"fault: pin {have['name']} of {args.lef} is not in {args.list}")

    for fault in faults[:20]:
        print(fault)
    if faults:
        print(f"pin order: FAIL, {len(faults)} faults against {args.list}")
        return 1
    shapes = sum(len(pin["shapes"]) for pin in pins)
    print(f"pin order: {len(pins)} pins of {macro} in {args.lef} match {args.list} in name, direction, use, "
          f"order, layer and {shapes} shapes")
    return 0


def main():
    parser = argparse.ArgumentParser()
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--reference", help="an abstract whose pins, in order, the LEF must have")
    source.add_argument("--list", help="a pin list of scripts/pin_list.py, shapes included")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--macro")
    args = parser.parse_args()
    if args.list:
        return against_list(args)
    if not args.macro:
        parser.error("--reference needs --macro")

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
