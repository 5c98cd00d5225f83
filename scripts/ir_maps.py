#!/usr/bin/env python3
"""Drop map of one level's supply nets from the voltage files of its worst analyses."""

import argparse
import math
import re
import sys
from pathlib import Path

import numpy

sys.path.insert(0, str(Path(__file__).resolve().parent))
from bump_map import SQUARE, read_straps  # noqa: E402
from ir_inputs import placements  # noqa: E402
from ir_report import read_results  # noqa: E402

NETS = ("VDD", "VSS")
# viridis, sampled at five points
COLOURS = ((0.0, (68, 1, 84)), (0.25, (59, 82, 139)), (0.5, (33, 145, 140)), (0.75, (94, 201, 98)),
           (1.0, (253, 231, 37)))


def fail(text):
    sys.exit(f"ir maps: {text}")


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                elif words[:1] == ["SIZE"] and macro:
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def blocks(def_path, sizes):
    """{instance: (master, x1, y1, x2, y2)} for every placed instance of the LEF masters."""
    found = {}
    for master, (width, height) in sizes.items():
        for name, (x, y, orientation) in placements(def_path, master).items():
            across, up = (height, width) if orientation in ("E", "W", "FE", "FW") else (width, height)
            found[name.replace("\\", "")] = (master, x, y, x + across, y + up)
    return found


def read_voltages(path, supply):
    """Drop in volts at each instance: {instance: (x, y, drop)}."""
    found = {}
    try:
        with open(path) as stream:
            header = stream.readline().strip().split(",")
            if header[:1] != ["Instance"] or header[-1] != "Voltage":
                fail(f"{path} has no voltage header")
            for line in stream:
                fields = line.rstrip("\n").split(",")
                found[fields[0].replace("\\", "")] = (float(fields[3]), float(fields[4]),
                                                      abs(supply - float(fields[5])))
    except OSError as error:
        fail(f"no voltage file ({error}); make ir keeps the worst one of each net")
    except (ValueError, IndexError):
        fail(f"unreadable line in {path}: {line.strip()}")
    if not found:
        fail(f"{path} holds no pin")
    return found


def worst_voltages(results, net, drop, volts):
    """Drops of the voltage file that make ir keeps of a net's worst analysis, held to its result."""
    path = f"{re.sub(r'[.]tsv$', '', str(results))}.worst.{net}.csv"
    found = read_voltages(path, volts if net == "VDD" else 0.0)
    kept = max(value for _, _, value in found.values())
    if abs(kept - drop) > 2e-6:
        fail(f"{path} peaks at {kept * 1e3:.3f} mV, and the worst {net} analysis of {results} at "
             f"{drop * 1e3:.3f} mV; make ir again")
    return found


def colour(fraction):
    fraction = min(max(fraction, 0.0), 1.0)
    for (low, first), (high, second) in zip(COLOURS, COLOURS[1:]):
        if fraction <= high:
            part = (fraction - low) / (high - low)
            return tuple((a + (b - a) * part) / 255 for a, b in zip(first, second))
    return tuple(value / 255 for value in COLOURS[-1][1])


def nice_ceiling(value):
    step = 10 ** math.floor(math.log10(value))
    for factor in (1, 1.2, 1.5, 2, 2.5, 3, 4, 5, 6, 8, 10):
        if factor * step >= value:
            return factor * step
    return 10 * step


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--results", required=True, help="results of the level's analyses")
    parser.add_argument("--def", dest="def_file", required=True, help="the level's routed DEF")
    parser.add_argument("--lef", nargs="*", default=[], help="LEF of the macros and blocks to outline")
    parser.add_argument("--label", nargs="*", default=[], help="masters whose instances are named with their drop")
    parser.add_argument("--bumps", help="folder of the bump lists of each offset, to mark the net's bumps")
    parser.add_argument("--volts", type=float, required=True)
    parser.add_argument("--bin", type=float, required=True, help="side of a map cell in um")
    parser.add_argument("--title", required=True)
    parser.add_argument("--out", required=True, help="PNG")
    args = parser.parse_args()

    # each net's worst analysis and its kept voltage file
    results = read_results(args.results)
    worst = {}
    for net in NETS:
        rows = [(drop, label, instance) for (label, rail), (drop, _, instance, _, _) in results.items() if rail == net]
        if not rows:
            fail(f"{args.results} has no analysis of {net}")
        worst[net] = max(rows, key=lambda row: row[0])
    maps = {net: worst_voltages(args.results, net, worst[net][0], args.volts) for net in NETS}

    die, _ = read_straps(args.def_file, [])
    outlines = blocks(args.def_file, lef_sizes(args.lef))
    x_min, y_min, x_max, y_max = die
    columns = math.ceil((x_max - x_min) / args.bin)
    rows = math.ceil((y_max - y_min) / args.bin)
    scale = nice_ceiling(max(worst[net][0] for net in NETS) * 1e3)

    from layout_picture import Picture

    picture = Picture()
    width = x_max - x_min
    gap = 0.12 * width
    size = (2 * width + gap) / 70
    shade = picture.style(0xe8e8e8)
    frame = picture.style(0x000000, fill=False)
    ink = picture.style(0x000000)
    marks = picture.style(0xe03030, fill=False)
    for panel, net in enumerate(NETS):
        left = x_min + panel * (width + gap)
        grid = numpy.full((rows, columns), -1.0)
        for name, (x, y, drop) in maps[net].items():
            if name in outlines:
                continue
            column = min(max(int((x - x_min) / args.bin), 0), columns - 1)
            row = min(max(int((y - y_min) / args.bin), 0), rows - 1)
            grid[row, column] = max(grid[row, column], drop * 1e3)
        red, green, blue = [], [], []
        for value in grid.flat:
            rgb = (1.0, 1.0, 1.0) if value < 0 else colour(value / scale)
            red.append(rgb[0])
            green.append(rgb[1])
            blue.append(rgb[2])
        picture.image(columns, rows, args.bin, left, y_min, red, green, blue)
        picture.box(frame, left, y_min, left + width, y_max)
        for name, (master, x1, y1, x2, y2) in outlines.items():
            shift = left - x_min
            if master not in args.label:
                picture.box(shade, x1 + shift, y1, x2 + shift, y2)
            picture.box(frame, x1 + shift, y1, x2 + shift, y2)
            if master in args.label and name in maps[net]:
                picture.text(ink, f"{name} {maps[net][name][2] * 1e3:.2f} mV", (x1 + x2) / 2 + shift,
                             y2 - 1.6 * size, 0.8 * size, centre=True)
        drop, label, instance = worst[net]
        if args.bumps:
            path = Path(args.bumps) / f"bumps_{label}.csv"
            try:
                with open(path) as stream:
                    sites = [line.split(",") for line in stream.read().splitlines()[1:]]
            except OSError as error:
                fail(f"no bump list for {label} ({error})")
            half = SQUARE / 2
            for bump_net, x, y in sites:
                if bump_net == net:
                    x, y = float(x) + left - x_min, float(y)
                    picture.box(marks, x - half, y - half, x + half, y + half)
        picture.text(ink, f"{net} at {label}, worst {drop * 1e3:.2f} mV ({100 * drop / args.volts:.2f}%) "
                     f"at {instance}", left, y_max + 0.8 * size, 0.8 * size)

    # colour bar
    bar_y = y_min - 3.5 * size
    bar_x = x_min
    bar_width = 2 * width + gap
    steps = 400
    pixel = bar_width / steps
    bar = [colour(index / (steps - 1)) for index in range(steps)] * 5
    picture.image(steps, 5, pixel, bar_x, bar_y, *[[rgb[part] for rgb in bar] for part in range(3)])
    picture.box(frame, bar_x, bar_y, bar_x + bar_width, bar_y + 5 * pixel)
    for tick in range(5):
        x = bar_x + bar_width * tick / 4
        picture.text(ink, f"{scale * tick / 4:g} mV", x, bar_y - 1.3 * size, 0.8 * size, centre=True)
    notes = [f"Each {args.bin:g} um cell shows the most drop of the instances in it, white where there is none,"
             " grey for macros."]
    if args.label or args.bumps:
        marked = [f"each {' or '.join(args.label)} is named with the drop at its pins"] if args.label else []
        marked += ["red squares mark the net's bumps"] if args.bumps else []
        sentence = " and ".join(marked)
        notes.append(sentence[:1].upper() + sentence[1:] + ".")
    for line, note in enumerate(notes):
        picture.text(ink, note, bar_x, bar_y - (3 + 1.4 * line) * size, 0.8 * size)
    picture.text(ink, args.title, x_min, y_max + 2.6 * size, size)
    picture.save(args.out, x_min - 2 * size, y_min - 9 * size, x_min + bar_width + 2 * size, y_max + 4.5 * size,
                 1600)
    print(f"ir maps: {args.out}, " + ", ".join(f"{net} {worst[net][0] * 1e3:.2f} mV at {worst[net][1]}"
                                               for net in NETS))


if __name__ == "__main__":
    main()
