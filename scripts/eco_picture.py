#!/usr/bin/env python3
"""Picture of an ECO: the engine's spine with the cells that the ECO added
and the places of those that it removed."""

import argparse
import re
import sys

sys.path.insert(0, "scripts")
from layout_picture import Picture


def components(path):
    """Instance, master and lower-left corner in um, from a DEF."""
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / units for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    cells = {}
    for match in re.finditer(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|LOCKED|FIRM) \( (-?\d+) (-?\d+) \)", text, re.M):
        cells[match.group(1)] = (match.group(2), float(match.group(3)) / units, float(match.group(4)) / units)
    return die, cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True)
    parser.add_argument("--final", required=True)
    parser.add_argument("--png", required=True)
    parser.add_argument("--lef", nargs="+", default=[], help="LEF files for the macros' sizes")
    arguments = parser.parse_args()

    sizes = {}
    for path in arguments.lef:
        for match in re.finditer(r"^MACRO (\S+)\s.*?SIZE ([\d.]+) BY ([\d.]+)", open(path).read(), re.M | re.S):
            sizes[match.group(1)] = (float(match.group(2)), float(match.group(3)))
    die, start = components(arguments.start)
    _, final = components(arguments.final)
    picture = Picture()
    macro = picture.style(0xc8d2e6)
    removed = picture.style(0x2060ff)
    added = picture.style(0xe02020)
    clock = picture.style(0x20a020)
    frame = picture.style(0x000000, fill=False)
    ink = picture.style(0x000000)

    for name, (master, x, y) in final.items():
        if master in sizes:
            width, height = sizes[master]
            picture.box(macro, x, y, x + width, y + height)
    for name, (master, x, y) in start.items():
        if name not in final and not master.startswith("FILLER"):
            picture.box(removed, x, y, x + 1.2, y + 1.2)
    for name, (master, x, y) in final.items():
        if name not in start and not master.startswith("FILLER"):
            style = clock if name.startswith("clkbuf_") else added
            size = 3.0 if name.startswith("clkbuf_") else 1.2
            picture.box(style, x, y, x + size, y + size)
    picture.box(frame, *die)
    size = 6.0
    for index, (style, label) in enumerate([(added, "added"), (clock, "new leaf buffers"), (removed, "removed")]):
        x = die[0] + 10 + index * 110
        picture.box(style, x, die[1] - 14, x + size, die[1] - 14 + size)
        picture.text(ink, label, x + 9, die[1] - 14, size)
    picture.save(arguments.png, die[0] - 5, die[1] - 20, die[2] + 5, die[3] + 5, 900)


if __name__ == "__main__":
    main()
