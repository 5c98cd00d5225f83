#!/usr/bin/env python3
"""Spare-cell clusters of both levels as an RST table: the span of each cluster's cell origins."""

import argparse
import re
import sys


def clusters(path):
    found = {}
    with open(path) as listing:
        for number, line in enumerate(listing, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            match = re.match(r"^spare_(\d+)_", fields[0]) if len(fields) == 5 else None
            if not match:
                sys.exit(f"spare table: {path} line {number} does not read as a spare cell: {line.strip()}")
            index = int(match.group(1))
            x, y = float(fields[2]), float(fields[3])
            cells, x_min, y_min, x_max, y_max = found.get(index, (0, x, y, x, y))
            found[index] = (cells + 1, min(x_min, x), min(y_min, y), max(x_max, x), max(y_max, y))
    if not found:
        sys.exit(f"spare table: {path} lists no spare cell")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", nargs=2, action="append", metavar=("NAME", "LISTING"), required=True)
    parser.add_argument("--source", default="")
    args = parser.parse_args()

    rows = []
    for name, path in args.level:
        for index, (cells, x_min, y_min, x_max, y_max) in sorted(clusters(path).items()):
            rows.append((name, f"spare_{index}", str(cells), f"{x_min:.3f}", f"{y_min:.3f}", f"{x_max:.3f}", f"{y_max:.3f}"))
    head = ("Level", "Cluster", "Cells", "from x um", "from y um", "to x um", "to y um")
    widths = [max(len(row[column]) for row in rows + [head]) for column in range(len(head))]
    rule = " ".join("=" * width for width in widths)
    print(f".. Written by scripts/spare_table.py{args.source}; do not edit.")
    print()
    print(rule)
    print(" ".join(text.ljust(width) for text, width in zip(head, widths)).rstrip())
    print(rule)
    for row in rows:
        print(" ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    print(rule)


if __name__ == "__main__":
    main()
