#!/usr/bin/env python3
"""Instances of a placed or routed DEF by class, as an RST table."""

import argparse
import re
import sys

# Names as the flow gives them. Anything else is synthesis's own logic or
# a register, told apart by its cell.
CLASSES = [
    ("fill", None, re.compile(r"^FILLER")),
    ("taps and end caps", re.compile(r"^(PHY_EDGE_ROW|TAP_TAPCELL_ROW|channel_tap_)"), None),
    ("hold repair", re.compile(r"^hold\d+$"), None),
    ("setup repair", re.compile(r"^(rebuffer|remap|split|gate_clone)\d+"), None),
    ("slew and wire repair", re.compile(r"^(load_slew|max_length|max_cap|wire)\d+"), None),
    ("clock tree", re.compile(r"^(clkbuf_|clkload|clk_)"), None),
    ("port buffers", re.compile(r"^(input_buffer|output_buffer|input|output)\d*$"), None),
    ("scan lockup latches", re.compile(r"^scan_lockup_"), None),
]
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|fakeram|ntt_lane)")


def classify(name, master):
    for label, name_pattern, master_pattern in CLASSES:
        if name_pattern and name_pattern.match(name):
            return label
        if master_pattern and master_pattern.match(master):
            return label
    if master.startswith("fakeram") or master == "ntt_lane":
        return "macros"
    if SEQUENTIAL.match(master):
        return "registers and clock gates"
    return "logic"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--title", default="Instances")
    args = parser.parse_args()

    counts = {}
    in_components = False
    total = 0
    with open(args.def_file) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                in_components = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not in_components:
                continue
            match = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
            if match:
                name = match.group(1).replace("\\", "")
                label = classify(name, match.group(2))
                counts[label] = counts.get(label, 0) + 1
                total += 1
    if total == 0:
        sys.exit(f"{args.def_file}: no components")

    order = ["logic", "registers and clock gates", "macros", "port buffers", "scan lockup latches",
             "clock tree", "setup repair", "slew and wire repair", "hold repair", "taps and end caps", "fill"]
    rows = [(label, counts.get(label, 0)) for label in order]
    counted = sum(count for label, count in rows if label not in ("taps and end caps", "fill"))
    width = max(len(label) for label, _ in rows + [("instances without taps and fill", 0)])
    rule = "=" * width + " " + "=" * 9
    print(rule)
    print(f"{'Class':<{width}} {'Instances':>9}")
    print(rule)
    for label, count in rows:
        print(f"{label:<{width}} {count:>9,}")
    print(f"{'instances without taps and fill':<{width}} {counted:>9,}")
    print(rule)


if __name__ == "__main__":
    main()
