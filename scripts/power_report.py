#!/usr/bin/env python3
"""Standard-cell power of each window, the clock tree's share and the biggest groups, against the idle limit."""

import argparse
import json
import re
import sys

GROUPS = ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total")
KINDS = ("clock", "register", "logic", "macro")


def fail(text):
    sys.exit(f"power: {text}")


def read_window(prefix, name, kinds):
    """report_power's groups in watts, and the cells' own watts by group."""
    try:
        with open(f"{prefix}.{name}.groups.json") as stream:
            groups = json.load(stream)
        with open(f"{prefix}.{name}.instances.json") as stream:
            instances = json.load(stream)
    except (OSError, ValueError) as error:
        fail(f"the {name} window's power can't be read ({error})")
    if set(groups) != set(GROUPS):
        fail(f"the {name} window's groups are {', '.join(groups)}, not {', '.join(GROUPS)}")
    if len(instances) != len(kinds):
        fail(f"the {name} window has {len(instances)} cells and the cell list {len(kinds)}")
    parts = {}
    for row in instances:
        name_ = row["name"].replace("\\", "")
        kind = kinds.get(name_)
        if kind is None:
            fail(f"the cell {name_} is not in the cell list")
        if kind == "macro":
            continue
        # the lanes together, the top's registers by unit
        if re.match(r"u_lane\d+/", name_):
            key = ("lanes", kind)
        elif kind == "register" and "." in name_:
            key = (name_.split(".")[0], kind)
        else:
            key = ("top", kind)
        parts[key] = parts.get(key, 0.0) + row["total"]
    return {group: groups[group]["total"] for group in GROUPS}, parts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--power", required=True, help="prefix of the timer's power files")
    parser.add_argument("--windows", required=True, help="file of lines: window, from and to in ns")
    parser.add_argument("--full", default="peak", help="the full-load window")
    parser.add_argument("--idle", default="idle", help="the idle window")
    parser.add_argument("--limit-pct", type=float, required=True, help="idle power's limit, in percent of full load")
    parser.add_argument("--full-max-mw", type=float, help="bound on the full-load window's standard-cell power, in mW")
    parser.add_argument("--out", required=True, help="the report")
    args = parser.parse_args()

    kinds = {}
    with open(f"{args.power}.cells.tsv") as stream:
        for line in stream.read().splitlines()[1:]:
            fields = line.split("\t")
            if len(fields) != 3 or fields[2] not in KINDS:
                fail(f"unreadable cell line: {line}")
            kinds[fields[0]] = fields[2]
    windows = {}
    with open(args.windows) as stream:
        for line in stream.read().splitlines():
            fields = line.split()
            if len(fields) != 3:
                fail(f"unreadable window line: {line}")
            windows[fields[0]] = (float(fields[1]), float(fields[2]))
    for name in (args.full, args.idle):
        if name not in windows:
            fail(f"no {name} window in {args.windows}")

    lines = ["Standard-cell power of ntt_engine and its four lanes at the typical corner", ""]
    lines.append(f"{'window':8}{'from ns':>12}{'to ns':>12}{'clock tree':>12}{'registers':>11}"
                 f"{'logic':>10}{'total':>10}{'tree share':>12}")
    totals = {}
    details = {}
    for name in (args.full, args.idle):
        figures, parts = read_window(args.power, name, kinds)
        cells = figures["Total"] - figures["Macro"]
        summed = sum(parts.values())
        if not cells > 0:
            fail(f"the {name} window's standard-cell power is {cells} W")
        if abs(summed - cells) > 0.01 * cells:
            fail(f"the {name} window's cells add up to {summed * 1e3:.4g} mW, its groups to {cells * 1e3:.4g} mW")
        totals[name] = cells
        details[name] = parts
        start, end = windows[name]
        lines.append(f"{name:8}{start:>12.3f}{end:>12.3f}{figures['Clock'] * 1e3:>12.3f}"
                     f"{figures['Sequential'] * 1e3:>11.3f}{figures['Combinational'] * 1e3:>10.3f}"
                     f"{cells * 1e3:>10.3f}{100 * figures['Clock'] / cells:>11.1f}%")
    lines += ["", "Power is in mW, with the macros left out. Clock gates count with the tree. Every net",
              "switches as in a zero-delay simulation of the final netlists through the workload run,",
              "so glitches are left out."]

    for name in (args.full, args.idle):
        lines += ["", f"Biggest groups, {name} window", "", f"{'group':14}{'kind':10}{'mW':>10}{'share':>9}"]
        ranked = sorted(details[name].items(), key=lambda item: -item[1])
        for (group, kind), watts in ranked[:8]:
            lines.append(f"{group:14}{kind:10}{watts * 1e3:>10.3f}{100 * watts / totals[name]:>8.1f}%")

    ratio = 100 * totals[args.idle] / totals[args.full]
    verdict = "pass" if ratio <= args.limit_pct else "FAIL"
    lines += ["", f"idle / full load: {ratio:.2f}%, limit {args.limit_pct:g}%: {verdict}"]
    if args.full_max_mw is not None:
        full_mw = totals[args.full] * 1e3
        full_verdict = "pass" if full_mw <= args.full_max_mw else "FAIL"
        lines.append(f"full load: {full_mw:.2f} mW, bound {args.full_max_mw:g} mW: {full_verdict}")
        if full_verdict != "pass":
            verdict = "FAIL"
    with open(args.out, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    if verdict != "pass":
        sys.exit(1)


if __name__ == "__main__":
    main()
