#!/usr/bin/env python3
"""Map of the gcells that global route left over their capacity, over the macros of a DEF."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))


def macro_sizes(lefs):
    sizes = {}
    for path in lefs:
        text = open(path).read()
        for name, width, height in re.findall(r"^MACRO (\S+)\s.*?SIZE ([\d.]+) BY ([\d.]+)", text, re.S | re.M):
            sizes[name] = (float(width), float(height))
    return sizes


def read_def(path, sizes):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / units for value in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    macros = []
    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    for name, master, x, y, orientation in re.findall(
            r"- (\S+) (\S+)[^;]*?\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", components):
        if master not in sizes:
            continue
        width, height = sizes[master]
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = float(x) / units, float(y) / units
        macros.append((name.replace("\\", ""), x, y, x + width, y + height))
    return die, macros


def read_report(path):
    text = open(path).read()
    cells = []
    for block in text.split("violation type:")[1:]:
        match = re.search(r"(\w+) congestion.*?capacity:(\d+) usage:(\d+).*?bbox = \(([\d.]+), ([\d.]+)\) - "
                          r"\(([\d.]+), ([\d.]+)\)", block, re.S)
        if not match:
            sys.exit(f"congestion map: unreadable entry in {path}")
        direction, capacity, usage = match.group(1), int(match.group(2)), int(match.group(3))
        if usage > capacity:
            cells.append((direction, usage - capacity, *map(float, match.groups()[3:])))
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--report", required=True, help="global route congestion report")
    parser.add_argument("--title", required=True)
    parser.add_argument("--picture", required=True)
    args = parser.parse_args()

    die, macros = read_def(args.def_file, macro_sizes(args.lef))
    cells = read_report(args.report)
    print(f"congestion map: {args.title}: {len(cells)} gcells over capacity, "
          f"{sum(cell[1] for cell in cells)} tracks")

    from layout_picture import Picture
    picture = Picture()
    outline = picture.style(0x000000, fill=False)
    macro_layer = picture.style(0xc8c8c8)
    over_layer = picture.style(0xd01010)
    label = picture.style(0x000000)
    picture.box(outline, *die)
    for name, x1, y1, x2, y2 in macros:
        picture.box(macro_layer, x1, y1, x2, y2)
    # each gcell drawn 4 um wide at least, so that one over capacity shows
    for _, _, x1, y1, x2, y2 in cells:
        x, y = (x1 + x2) / 2, (y1 + y2) / 2
        picture.box(over_layer, x - 2, y - 2, x + 2, y + 2)
    picture.text(label, f"{args.title}: {len(cells)} gcells over", die[0] + 4, die[3] + 4, 6)
    picture.save(args.picture, die[0] - 5, die[1] - 5, die[2] + 5, die[3] + 14, 900)


if __name__ == "__main__":
    main()
