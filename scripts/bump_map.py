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


def read_straps(path, layers):
    """Die outline in um and the straps of each supply net on each of the layers."""
    units = None
    die = None
    straps = {layer: {net: [] for net in NETS} for layer in layers}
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
                if match and net in NETS and match.group(1) in straps:
                    width = float(match.group(2))
                    x1, y1, x2, y2 = match.group(3, 4, 5, 6)
                    x2 = x1 if x2 == "*" else x2
                    y2 = y1 if y2 == "*" else y2
                    straps[match.group(1)][net].append((width, float(x1), float(y1), float(x2), float(y2)))
    if units is None or die is None:
        sys.exit(f"bump_map: {path} has no units or die area")
    scale = 1.0 / units
    die = [value * scale for value in die]
    for layer in layers:
        for net in NETS:
            straps[layer][net] = [(width * scale, x1 * scale, y1 * scale, x2 * scale, y2 * scale)
                                  for width, x1, y1, x2, y2 in straps[layer][net]]
            if not straps[layer][net]:
                sys.exit(f"bump_map: {path} has no {layer} straps on {net}")
    return die, straps


def read_def(path, layer):
    """Die outline in um and the straps of each supply net on one layer."""
    die, straps = read_straps(path, [layer])
    return die, straps[layer]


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


def landed(strap_list, x, y):
    """Straps whose centre line crosses the bump's square."""
    half = SQUARE / 2
    found = []
    for strap in strap_list:
        _, x1, y1, x2, y2 = strap
        if x1 == x2:
            low, high = sorted((y1, y2))
            if abs(x1 - x) <= half and low <= y + half and high >= y - half:
                found.append(strap)
        elif y1 == y2:
            low, high = sorted((x1, x2))
            if abs(y1 - y) <= half and low <= x + half and high >= x - half:
                found.append(strap)
    return found


def sources_under(strap_list, x, y):
    """Points along each strap that the bump lands on."""
    points = []
    for _, x1, y1, x2, y2 in landed(strap_list, x, y):
        if x1 == x2:
            points.extend((x1, position) for position in along(y, *sorted((y1, y2))))
        else:
            points.extend((position, y1) for position in along(x, *sorted((x1, x2))))
    return points


def fewest_landed(strap_list, low, high):
    """Fewest straps that a site anywhere from low to high lands on, for straps that run the outline across."""
    half = SQUARE / 2
    centres = sorted(x1 if x1 == x2 else y1 for _, x1, y1, x2, y2 in strap_list)
    edges = sorted({low, high} | {value for centre in centres for value in (centre - half, centre + half)
                                  if low < value < high})
    probes = edges + [(first + second) / 2 for first, second in zip(edges, edges[1:])]
    return min(sum(1 for centre in centres if abs(centre - probe) <= half) for probe in probes)


def spans_outline(strap, die):
    _, x1, y1, x2, y2 = strap
    if x1 == x2:
        return min(y1, y2) <= die[1] and max(y1, y2) >= die[3]
    return min(x1, x2) <= die[0] and max(x1, x2) >= die[2]


def write_handoff(path, def_file, die, offset, bumps, straps):
    """Every site with its net and the straps that it lands on, one line a strap."""
    layers = list(straps)
    half = SQUARE / 2
    inside = {}
    anywhere = {}
    for layer in layers:
        for net in NETS:
            whole = [strap for strap in straps[layer][net] if spans_outline(strap, die)]
            if not whole:
                sys.exit(f"bump_map: no {layer} strap of {net} runs the outline across")
            low, high = (die[0], die[2]) if whole[0][1] == whole[0][3] else (die[1], die[3])
            inside[layer] = min(inside.get(layer, len(whole)), fewest_landed(whole, low + half, high - half))
            anywhere[layer] = min(anywhere.get(layer, len(whole)), fewest_landed(whole, low, high))
    partial = sum(1 for layer in layers for net in NETS for strap in straps[layer][net]
                  if not spans_outline(strap, die))
    columns = sorted({x for _, x, _ in bumps})
    rows = sorted({y for _, _, y in bumps})
    with open(path, "w") as stream:
        stream.write(f"# ntt_engine bump map from {def_file}\n"
                     f"# Coordinates are in um from the engine's origin, the south-west corner of its outline, "
                     f"which runs to ({die[2]:.3f}, {die[3]:.3f}).\n"
                     f"# Bumps sit on a {PITCH:g} um checkerboard, and this map has a VDD bump at "
                     f"({offset[0]:g}, {offset[1]:g}).\n"
                     f"# Each net repeats every {2 * PITCH:g} um in x and y, and a shift of {PITCH:g} um in x or in y "
                     "swaps VDD and VSS.\n"
                     f"# With a VDD bump at (ox, oy), the site (ox + {PITCH:g} i, oy + {PITCH:g} j) is VDD where i + j "
                     "is even and VSS where it is odd.\n"
                     f"# A bump lands on the straps of its own net whose centre lines cross the {SQUARE:g} um square "
                     "centred on its site.\n"
                     "# Horizontal straps give their y as centre, vertical ones their x, and from and to give "
                     "their ends.\n")
        inner = " and ".join(f"{inside[layer]} {layer}" for layer in layers)
        edge = " and ".join(f"{anywhere[layer]} {layer}" for layer in layers)
        counted = f", counting only the straps that run the outline across ({partial} do not)" if partial else ""
        stream.write(f"# At any phase, a site whose square lies inside the outline lands on at least {inner} "
                     f"straps of its net, and a site nearer the edge on at least {edge}{counted}.\n")
        writer = csv.writer(stream, lineterminator="\n")
        writer.writerow(["column", "row", "net", "x_um", "y_um", "layer", "direction", "centre_um", "width_um",
                         "from_um", "to_um"])
        for net, x, y in sorted(bumps, key=lambda bump: (bump[1], bump[2])):
            for layer in layers:
                for width, x1, y1, x2, y2 in sorted(landed(straps[layer][net], x, y)):
                    if x1 == x2:
                        direction, centre, ends = "vertical", x1, sorted((y1, y2))
                    else:
                        direction, centre, ends = "horizontal", y1, sorted((x1, x2))
                    writer.writerow([columns.index(x), rows.index(y), net, f"{x:.3f}", f"{y:.3f}", layer,
                                     direction, f"{centre:.3f}", f"{width:.3f}", f"{ends[0]:.3f}", f"{ends[1]:.3f}"])


def draw_map(path, die, offset, bumps, straps):
    """The outline with every strap of the layers, each bump's square and what it lands on."""
    from layout_picture import Picture

    x_min, y_min, x_max, y_max = die
    picture = Picture()
    light = {"VDD": (0xf9e0dc, 0xf3cbc5), "VSS": (0xdfe8f5, 0xc9d9ef)}
    strong = {"VDD": 0xc0392b, "VSS": 0x2e5c9e}
    pads = {"VDD": 0xf0a89e, "VSS": 0x9ebde8}
    for shade, layer in enumerate(straps):
        for net in NETS:
            style = picture.style(light[net][min(shade, 1)])
            for width, x1, y1, x2, y2 in straps[layer][net]:
                grow_x, grow_y = (width / 2, 0) if x1 == x2 else (0, width / 2)
                picture.box(style, max(min(x1, x2) - grow_x, x_min), max(min(y1, y2) - grow_y, y_min),
                            min(max(x1, x2) + grow_x, x_max), min(max(y1, y2) + grow_y, y_max))
    half = SQUARE / 2
    for net in NETS:
        style = picture.style(pads[net])
        for bump_net, x, y in bumps:
            if bump_net == net:
                picture.box(style, x - half, y - half, x + half, y + half)
    for net in NETS:
        style = picture.style(strong[net])
        for bump_net, x, y in bumps:
            if bump_net != net:
                continue
            for layer in straps:
                for width, x1, y1, x2, y2 in landed(straps[layer][net], x, y):
                    if x1 == x2:
                        picture.box(style, x1 - width / 2, y - half, x1 + width / 2, y + half)
                    else:
                        picture.box(style, x - half, y1 - width / 2, x + half, y1 + width / 2)
    frame = picture.style(0x000000, fill=False)
    picture.box(frame, x_min, y_min, x_max, y_max)
    for _, x, y in bumps:
        picture.box(frame, x - half, y - half, x + half, y + half)

    ink = picture.style(0x000000)
    size = (x_max - x_min) / 60
    layers = " and ".join(straps)
    picture.text(ink, f"ntt_engine bumps with a VDD bump at ({offset[0]:g}, {offset[1]:g}) um, {layers} straps",
                 x_min, y_max + 2.2 * size, 0.9 * size)
    picture.text(ink, f"({x_min:g}, {y_min:g})", x_min, y_min - 1.6 * size, 0.8 * size)
    picture.text(ink, f"({x_max:.3f}, {y_max:.3f})", x_max - 11 * size, y_max + 0.6 * size, 0.8 * size)
    for _, x, y in bumps:
        picture.text(ink, f"{x:g}, {y:g}", x, y + half + 0.3 * size, 0.55 * size, centre=True)
    for row, net in enumerate(NETS):
        key_y = y_min - (4.2 + 1.8 * row) * size
        for column, (colour, label) in enumerate(((pads[net], f"{net} bump, {SQUARE:g} um square"),
                                                  (strong[net], f"{net} strap under a bump"),
                                                  (light[net][0], f"other {net} strap"))):
            key_x = x_min + column * (x_max - x_min) / 3
            picture.box(picture.style(colour), key_x, key_y, key_x + size, key_y + size)
            picture.text(ink, label, key_x + 1.5 * size, key_y, 0.8 * size)
    headings = []
    sizes = set()
    for layer in straps:
        vertical = straps[layer]["VDD"][0][1] == straps[layer]["VDD"][0][3]
        centres = sorted(x1 if x1 == x2 else y1 for _, x1, y1, x2, _ in straps[layer]["VDD"])
        pitch = min(second - first for first, second in zip(centres, centres[1:]))
        headings.append(f"{layer} runs {'north-south' if vertical else 'east-west'}")
        sizes.add(f"{straps[layer]['VDD'][0][0]:g} um wide every {pitch:.3g} um a net")
    notes = [" and ".join(headings), *sorted(sizes)]
    picture.text(ink, ", ".join(notes), x_min, y_min - 7.8 * size, 0.8 * size)
    margin = 3 * size
    picture.save(path, x_min - margin, y_min - 9.5 * size, x_max + margin, y_max + 4.5 * size, 1400)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of the engine")
    parser.add_argument("--offset", nargs=2, type=float, default=[25.0, 25.0], metavar=("X", "Y"),
                        help="VDD bump in um from the south-west corner")
    parser.add_argument("--layer", default="M9", help="strap layer that the IR sources sit on")
    parser.add_argument("--csv", help="bump map: net, x and y in um")
    parser.add_argument("--toml", help="IR sources for sign-off")
    parser.add_argument("--handoff", help="hand-off map: every site with the straps it lands on")
    parser.add_argument("--handoff-layers", nargs="+", default=["M8", "M9"], help="strap layers of the hand-off")
    parser.add_argument("--picture", help="PNG of the hand-off map")
    args = parser.parse_args()
    if not (args.csv or args.toml or args.handoff or args.picture):
        parser.error("give at least one of --csv, --toml, --handoff and --picture")

    handoff = args.handoff or args.picture
    layers = list(dict.fromkeys([args.layer, *(args.handoff_layers if handoff else [])]))
    die, all_straps = read_straps(args.def_file, layers)
    straps = all_straps[args.layer]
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

    if args.csv:
        with open(args.csv, "w", newline="") as csv_file:
            writer = csv.writer(csv_file)
            writer.writerow(["net", "x_um", "y_um"])
            for net, x, y in bumps:
                writer.writerow([net, f"{x:.3f}", f"{y:.3f}"])

    offset = f"({args.offset[0]:g}, {args.offset[1]:g})"
    if args.toml:
        with open(args.toml, "w") as toml_file:
            toml_file.write(f"# Written by scripts/bump_map.py from {args.def_file}, VDD bump at {offset} um, "
                            f"{args.layer} straps under {SQUARE:g} um squares\n")
            toml_file.write("[power]\n")
            for net in NETS:
                entries = ", ".join(f'["{args.layer}", {x:.3f}, {y:.3f}]' for x, y in sources[net])
                toml_file.write(f"sources.{net} = [{entries}]\n")

    if handoff:
        handoff_straps = {layer: all_straps[layer] for layer in args.handoff_layers}
        bare = [f"{net} ({x:.1f}, {y:.1f}) on {layer}" for net, x, y in bumps for layer in args.handoff_layers
                if not landed(handoff_straps[layer][net], x, y)]
        if bare:
            sys.exit(f"bump_map: {len(bare)} bumps land on no strap of their net: " + ", ".join(bare))
    if args.handoff:
        write_handoff(args.handoff, args.def_file, die, args.offset, bumps, handoff_straps)
    if args.picture:
        draw_map(args.picture, die, args.offset, bumps, handoff_straps)

    counts = {net: sum(1 for bump in bumps if bump[0] == net) for net in NETS}
    print(f"bump map: {len(bumps)} bumps ({counts['VDD']} VDD, {counts['VSS']} VSS) at offset {offset} um, "
          f"{len(sources['VDD'])} VDD and {len(sources['VSS'])} VSS source points on {args.layer}")


if __name__ == "__main__":
    main()
