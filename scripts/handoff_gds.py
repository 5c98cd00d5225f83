#!/usr/bin/env python3
"""Read-back of a hand-off GDS: its top cell, outline, blocks and empty cells."""

import argparse
import re
import sys

import klayout.db as kdb


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--outline", required=True, help="file with the die's x1 y1 x2 y2 in um")
    parser.add_argument("--block", nargs="*", default=[], metavar="CELL=COUNT",
                        help="hardened blocks placed in the top, each with its layout")
    parser.add_argument("--empty", default="", help="regular expression of the cells that may be empty")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    faults = []
    layout = kdb.Layout()
    layout.read(args.gds)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [args.top]:
        sys.exit(f"handoff: {args.gds} has the top cells {tops}, not {args.top}")
    top = layout.cell(args.top)

    x1, y1, x2, y2 = (float(value) for value in open(args.outline).read().split())
    box = top.dbbox()
    past = {}
    for index in layout.layer_indexes():
        shapes = top.dbbox_per_layer(index)
        if shapes.empty():
            continue
        reach = max(x1 - shapes.left, y1 - shapes.bottom, shapes.right - x2, shapes.top - y2)
        if reach > 0.0005:
            info = layout.get_info(index)
            past[f"{info.layer}/{info.datatype}"] = reach
    if box.width() < (x2 - x1) - 0.001 or box.height() < (y2 - y1) - 0.001:
        faults.append(f"the layout is {box.width():.3f} x {box.height():.3f} um, the die {x2 - x1:.3f} x {y2 - y1:.3f} um")

    placed = {}
    for instance in top.each_inst():
        name = instance.cell.name
        placed[name] = placed.get(name, 0) + instance.size()
    for item in args.block:
        name, _, count = item.partition("=")
        if placed.get(name, 0) != int(count):
            faults.append(f"{placed.get(name, 0)} instances of {name}, not {count}")
        elif layout.cell(name).bbox().empty():
            faults.append(f"{name} has no layout")

    allowed = re.compile(args.empty) if args.empty else None
    empty = sorted(cell.name for cell in layout.each_cell()
                   if cell.bbox().empty() and not (allowed and allowed.fullmatch(cell.name)))
    if empty:
        faults.append(f"{len(empty)} cells without layout, among them {', '.join(empty[:5])}")

    for fault in faults:
        print(f"fault: {fault}")
    if faults:
        sys.exit(f"handoff: {len(faults)} faults in {args.gds}")

    layers = sum(1 for index in layout.layer_indexes() if not top.bbox_per_layer(index).empty())
    line = (f"{args.top} gds: {box.width():.3f} x {box.height():.3f} um, {layout.cells()} cells, "
            f"{layers} layers")
    if args.block:
        line += ", " + ", ".join(f"{placed[name]} x {name}" for name, _, _ in (item.partition("=") for item in args.block))
    if past:
        line += ", past the die: " + ", ".join(f"{reach * 1000:.0f} nm on {name}" for name, reach in sorted(past.items()))
    with open(args.report, "w") as file:
        file.write(line + "\n")
    print(line)


if __name__ == "__main__":
    main()
