#!/usr/bin/env python3
"""A block's pins, in the abstract's order, with their shapes."""

import argparse
import os
import sys

HEADING = "written by scripts/pin_list.py"


def micron(text, where):
    try:
        return f"{float(text):.3f}"
    except ValueError:
        raise ValueError(f"{where}: {text} is not a coordinate") from None


def read_pins(path, macro):
    """Name, direction, use and shapes of every pin of MACRO, in file order."""
    pins = []
    inside = False
    found = False
    pin = None
    port = False
    layer = None
    with open(path) as lef:
        for number, line in enumerate(lef, 1):
            where = f"{path}:{number}"
            words = line.split("#")[0].replace(";", " ; ").split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) == 2:
                inside = words[1] == macro
                found = found or inside
                continue
            if not inside:
                continue
            if words[:2] == ["END", macro]:
                inside = False
            elif pin is None:
                if words[0] == "PIN":
                    if len(words) != 2:
                        raise ValueError(f"{where}: pin without a name")
                    pin = {"name": words[1], "direction": None, "use": None, "shapes": []}
            elif port:
                if words == ["END"]:
                    port = False
                elif words[0] == "LAYER" and len(words) >= 2:
                    layer = words[1]
                elif words[0] == "RECT" and len(words) == 6 and layer:
                    pin["shapes"].append((layer, "RECT") + tuple(micron(word, where) for word in words[1:5]))
                elif words[0] == "POLYGON" and layer and words[-1] == ";" and len(words) % 2 == 0:
                    pin["shapes"].append((layer, "POLYGON") + tuple(micron(word, where) for word in words[1:-1]))
                else:
                    raise ValueError(f"{where}: port line not understood: {line.strip()}")
            elif words[0] in ("DIRECTION", "USE"):
                if len(words) < 2:
                    raise ValueError(f"{where}: {words[0]} without a value")
                pin[words[0].lower()] = words[1]
            elif words == ["PORT"]:
                port = True
                layer = None
            elif words[:2] == ["END", pin["name"]]:
                if not pin["shapes"]:
                    raise ValueError(f"{where}: pin {pin['name']} has no shape")
                pins.append(pin)
                pin = None
            elif words[0] == "PIN":
                raise ValueError(f"{where}: pin opened inside pin {pin['name']}")
    if not found:
        raise ValueError(f"{path}: no macro {macro}")
    if pin is not None:
        raise ValueError(f"{path}: pin {pin['name']} is not closed")
    return pins


def write_list(pins, macro, release, source, handle):
    handle.write(f"# {macro} pins, {HEADING} from release {release}'s abstract {source}\n")
    handle.write("# order name direction use, then each shape: layer RECT x1 y1 x2 y2 (um)\n")
    for index, pin in enumerate(pins, 1):
        handle.write(f"{index} {pin['name']} {pin['direction']} {pin['use']}\n")
        for shape in pin["shapes"]:
            handle.write("  " + " ".join(shape) + "\n")


def read_list(path):
    """The pins of a list written by write_list, and the macro it names."""
    pins = []
    macro = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            where = f"{path}:{number}"
            if number == 1:
                words = line.split()
                if len(words) < 3 or words[0] != "#" or HEADING not in line:
                    raise ValueError(f"{where}: not a pin list of scripts/pin_list.py")
                macro = words[1]
                continue
            if line.startswith("#") or not line.strip():
                continue
            words = line.split()
            if line.startswith("  "):
                if not pins or len(words) < 6 or words[1] not in ("RECT", "POLYGON"):
                    raise ValueError(f"{where}: shape line not understood: {line.strip()}")
                pins[-1]["shapes"].append((words[0], words[1]) + tuple(micron(word, where) for word in words[2:]))
            elif len(words) == 4 and words[0] == str(len(pins) + 1):
                pins.append({"name": words[1], "direction": words[2], "use": words[3], "shapes": []})
            else:
                raise ValueError(f"{where}: pin line not understood: {line.strip()}")
    if not pins:
        raise ValueError(f"{path}: no pins")
    return macro, pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--macro", required=True)
    parser.add_argument("--release", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    try:
        pins = read_pins(args.lef, args.macro)
    except (OSError, ValueError) as error:
        print(f"pin list: {error}")
        return 1
    if not pins:
        print(f"pin list: no pin of {args.macro} in {args.lef}")
        return 1
    with open(args.output, "w") as handle:
        write_list(pins, args.macro, args.release, os.path.basename(args.lef), handle)
    shapes = sum(len(pin["shapes"]) for pin in pins)
    print(f"pin list: {len(pins)} pins of {args.macro} with {shapes} shapes from {args.lef} in {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
