#!/usr/bin/env python3
"""SLVT share of the instances in final netlists, against the chip's limit."""

import argparse
import re
import sys

CELL = re.compile(r"^\s*([A-Za-z0-9_]+)\s+[\\A-Za-z0-9_$.\[\]]+\s*\(")
FLAVOR = re.compile(r"_ASAP7_75t_(SL|L|R)$")


def count(path):
    counts = {"SL": 0, "L": 0, "R": 0, "other": 0}
    in_module = False
    with open(path) as netlist:
        for line in netlist:
            if line.startswith("module "):
                in_module = True
                continue
            if line.startswith("endmodule"):
                in_module = False
                continue
            match = CELL.match(line) if in_module else None
            if not match or match.group(1) in ("module", "input", "output", "wire", "assign"):
                continue
            flavor = FLAVOR.search(match.group(1))
            counts[flavor.group(1) if flavor else "other"] += 1
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--limit-pct", type=float, default=28.0)
    parser.add_argument("netlists", nargs="+", help="LEVEL=PATH[:COPIES]")
    args = parser.parse_args()

    total = {"SL": 0, "L": 0, "R": 0, "other": 0}
    for item in args.netlists:
        name, _, spec = item.partition("=")
        path, _, copies = spec.partition(":")
        copies = int(copies or 1)
        try:
            counts = count(path)
        except OSError as error:
            print(f"FAIL  {name}: {error}")
            return 1
        cells = sum(counts.values())
        if cells == 0:
            print(f"FAIL  {name}: no cell instance read from {path}")
            return 1
        print(f"      {name}: {cells} instances x {copies}, SLVT {counts['SL']}, LVT {counts['L']}, "
              f"RVT {counts['R']}, other {counts['other']}")
        for key in total:
            total[key] += counts[key] * copies

    share = 100.0 * total["SL"] / sum(total.values())
    verdict = "PASS" if share <= args.limit_pct else "FAIL"
    print(f"{verdict}  SLVT share {share:.1f}% of {sum(total.values())} instances, limit {args.limit_pct:.1f}%")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
