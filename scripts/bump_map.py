#!/usr/bin/env python3
"""Bump map of the engine and the IR sources under its bumps."""

import argparse
import csv
import re
import sys

PITCH = 50.0
SQUARE = 16.0
# A bump's pad lands on the straps under it over their whole overlap, so the
# overlap gets a source every 1.6 um, the size of the analysis' source box.
STEP = 1.6
NETS = ("VDD", "VSS")


def read_def(path, layer):
    """Die outline in um and the straps of each supply net on one layer."""
    units = None
    die = None
    straps = {net: [] for net in NETS}
    net = None
    in_special = False
    point = r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)"
    segment = re.compile(r"(?:ROUTED|NEW)\s+(\S+)\s+(\d+)[^(]*" + point + r"\s*" + point)
    with open(path) as def_file:
        for line in def_file:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif die is None and line.startswith("DIEAREA"):
                numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                die = numbers[:4]
            elif line.startswith("SPECIALNETS"):
                in_special = True
            elif line.startswith("END SPECIALNETS"):
                break
            elif in_special:
                name = re.match(r"\s*-\s+(\S+)", line)
                if name:
                    net = name.group(1)
                match = segment.search(line)
                if match and net in straps and match.group(1) == layer:
                    width = float(match.group(2))
                    x1, y1, x2, y2 = match.group(3, 4, 5, 6)
                    x2 = x1 if x2 == "*" else x2
                    y2 = y1 if y2 == "*" else y2
                    straps[net].append((width, float(x1), float(y1), float(x2), float(y2)))
    if units is None or die is None:
        sys.exit(f"bump_map: {path} has no units or die area")
    scale = 1.0 / units
    die = [value * scale for value in die]
    for net in NETS:
        straps[net] = [(width * scale, x1 * scale, y1 * scale, x2 * scale, y2 * scale)
                       for width, x1, y1, x2, y2 in straps[net]]
        if not straps[net]:
            sys.exit(f"bump_map: {path} has no {layer} straps on {net}")
    return die, straps


def sites(die, offset_x, offset_y):
    """Bump sites on the checkerboard, with the VDD bump at the offset."""
    x_min, y_min, x_max, y_max = die
    first_i = -int((offset_x + x_min) // PITCH) - 1
    first_j = -int((offset_y + y_min) // PITCH) - 1
    result = []
    i = first_i
    while x_min + offset_x + i * PITCH <= x_max:
        x = x_min + offset_x + i * PITCH
        j = first_j
        while y_min + offset_y + j * PITCH <= y_max:
            y = y_min + offset_y + j * PITCH
            if x >= x_min and y >= y_min:
                result.append((NETS[(i + j) % 2], x, y))
            j += 1
        i += 1
    return result


def along(centre, low, high):
    """Source points every STEP um over the part of a strap under the square."""
    start = max(centre - SQUARE / 2 + STEP / 2, low)
    end = min(centre + SQUARE / 2 - STEP / 2, high)
    count = int((end - start) // STEP) + 1
    return [start + index * STEP for index in range(count)]


def sources_under(strap_list, x, y):
    """Points along each strap whose centre line crosses the bump's square."""
    half = SQUARE / 2
    points = []
    for _, x1, y1, x2, y2 in strap_list:
        if x1 == x2:
            low, high = sorted((y1, y2))
            if abs(x1 - x) <= half and low <= y + half and high >= y - half:
                points.extend((x1, position) for position in along(y, low, high))
        elif y1 == y2:
            low, high = sorted((x1, x2))
            if abs(y1 - y) <= half and low <= x + half and high >= x - half:
                points.extend((position, y1) for position in along(x, low, high))
    return points


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of the engine")
    parser.add_argument("--offset", nargs=2, type=float, default=[25.0, 25.0], metavar=("X", "Y"),
                        help="VDD bump in um from the south-west corner")
    parser.add_argument("--layer", default="M9", help="strap layer that the bumps land on")
    parser.add_argument("--csv", required=True, help="bump map: net, x and y in um")
    parser.add_argument("--toml", required=True, help="IR sources for sign-off")
    args = parser.parse_args()

    die, straps = read_def(args.def_file, args.layer)
    bumps = sites(die, *args.offset)
    sources = {net: [] for net in NETS}
    bare = []
    for net, x, y in bumps:
        points = sources_under(straps[net], x, y)
        if not points:
            bare.append(f"{net} ({x:.1f}, {y:.1f})")
        sources[net].extend(points)
    if bare:
        sys.exit(f"bump_map: {len(bare)} bumps cover no {args.layer} strap of their net: " + ", ".join(bare))

    with open(args.csv, "w", newline="") as csv_file:
        writer = csv.writer(csv_file)
        writer.writerow(["net", "x_um", "y_um"])
        for net, x, y in bumps:
            writer.writerow([net, f"{x:.3f}", f"{y:.3f}"])

    offset = f"({args.offset[0]:g}, {args.offset[1]:g})"
    with open(args.toml, "w") as toml_file:
        toml_file.write(f"# Written by scripts/bump_map.py from {args.def_file}, VDD bump at {offset} um, "
                        f"{args.layer} straps under {SQUARE:g} um squares\n")
        toml_file.write("[power]\n")
        for net in NETS:
            entries = ", ".join(f'["{args.layer}", {x:.3f}, {y:.3f}]' for x, y in sources[net])
            toml_file.write(f"sources.{net} = [{entries}]\n")

    counts = {net: sum(1 for bump in bumps if bump[0] == net) for net in NETS}
    print(f"bump map: {len(bumps)} bumps ({counts['VDD']} VDD, {counts['VSS']} VSS) at offset {offset} um, "
          f"{len(sources['VDD'])} VDD and {len(sources['VSS'])} VSS source points on {args.layer}")


if __name__ == "__main__":
    main()
