#!/usr/bin/env python3
"""List of the cells that an ECO added, removed and resized, from the start
and final DEF, fill left out. Added cells are sorted by origin: the patch's
own cells by their prefix, the new leaf buffers, and repair."""

import argparse
import re

from eco_picture import components


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True)
    parser.add_argument("--final", required=True)
    parser.add_argument("--prefix", required=True, help="name prefix of the patch's own cells")
    parser.add_argument("--registers", required=True, help="patch report, whose registers count as the patch's")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    _, start = components(arguments.start)
    _, final = components(arguments.final)
    registers = set()
    for line in open(arguments.registers):
        if line.startswith("clock "):
            registers.add(line.split()[1])

    def origin(name):
        plain = name.replace("\\", "")
        if name.startswith(arguments.prefix + "_") or plain in registers:
            return "patch"
        if name.startswith("clkbuf_" + arguments.prefix):
            return "leaf buffer"
        return "repair"

    rows = []
    for name, (master, x, y) in sorted(final.items()):
        if name not in start and not master.startswith("FILLER"):
            rows.append(("added", origin(name), name, master, x, y))
    for name, (master, x, y) in sorted(start.items()):
        if name not in final and not master.startswith("FILLER"):
            rows.append(("removed", "swept", name, master, x, y))
        elif name in final and final[name][0] != master and not master.startswith("FILLER"):
            rows.append(("resized", master, name, final[name][0], x, y))

    counts = {}
    for row in rows:
        counts[(row[0], row[1] if row[0] != "resized" else "")] = counts.get((row[0], row[1] if row[0] != "resized" else ""), 0) + 1
    with open(arguments.out, "w") as out:
        out.write("# written by scripts/eco_cells.py from %s and %s\n" % (arguments.start, arguments.final))
        for (change, kind), count in sorted(counts.items()):
            out.write("# %s %s: %d\n" % (change, kind, count))
        out.write("# change origin_or_old_master cell master x_um y_um\n")
        for change, kind, name, master, x, y in rows:
            out.write("%s %s %s %s %.3f %.3f\n" % (change, kind.replace(" ", "_"), name, master, x, y))
    for (change, kind), count in sorted(counts.items()):
        print("eco cells: %s %s %d" % (change, kind, count))


if __name__ == "__main__":
    main()
