#!/usr/bin/env python3
"""Tables of the power report: each level's power by class in the full-load and idle windows, and the idle share."""

import argparse
import json
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from rst_tables import literal, table  # noqa: E402

KINDS = ("clock", "register", "logic")


def fail(text):
    sys.exit(f"power tables: {text}")


def read_json(path):
    try:
        with open(path) as stream:
            return json.load(stream)
    except (OSError, ValueError) as error:
        fail(f"{path} can't be read ({error})")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--power", required=True, help="prefix of the timer's power files")
    parser.add_argument("--activity", required=True, help="prefix of the windows' macro access tables")
    parser.add_argument("--windows", required=True, help="file of lines: window, from and to in ns")
    parser.add_argument("--full", default="peak", help="the full-load window")
    parser.add_argument("--idle", default="idle", help="the idle window")
    parser.add_argument("--macro-mw", type=float, required=True, help="power of a macro accessed in every cycle")
    parser.add_argument("--limit-pct", type=float, required=True, help="idle power's limit, in percent of full load")
    parser.add_argument("--run", required=True, help="name of the run, for the titles")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    kinds = {}
    with open(f"{args.power}.cells.tsv") as stream:
        for line in stream.read().splitlines()[1:]:
            name, _, kind = line.split("\t")
            kinds[name.replace("\\", "")] = kind
    windows = {}
    with open(args.windows) as stream:
        for line in stream.read().splitlines():
            name, start, end = line.split()
            windows[name] = (float(start), float(end))

    # watts of each level and class, macros by the share of cycles that access them
    figures = {}
    levels = set()
    for window in (args.full, args.idle):
        if window not in windows:
            fail(f"no {window} window in {args.windows}")
        groups = read_json(f"{args.power}.{window}.groups.json")
        parts = {}
        for row in read_json(f"{args.power}.{window}.instances.json"):
            name = row["name"].replace("\\", "")
            if name not in kinds:
                fail(f"the cell {name} is not in the cell list")
            level = name.split("/")[0] if "/" in name else "top"
            levels.add(level)
            if kinds[name] != "macro":
                parts[(level, kinds[name])] = parts.get((level, kinds[name]), 0.0) + row["total"]
        cells = groups["Total"]["total"] - groups["Macro"]["total"]
        if abs(sum(parts.values()) - cells) > 0.01 * cells:
            fail(f"the {window} window's cells add up to {sum(parts.values()) * 1e3:.4g} mW, "
                 f"its groups to {cells * 1e3:.4g} mW")
        with open(f"{args.activity}{window}.macros.tsv") as stream:
            for line in stream.read().splitlines()[1:]:
                name, share = line.split("\t")
                level = name.split("/")[0] if "/" in name else "top"
                parts[(level, "macro")] = parts.get((level, "macro"), 0.0) + args.macro_mw * 1e-3 * float(share)
        figures[window] = parts

    lines = []
    rows = []
    for window in (args.full, args.idle):
        with open(f"{args.activity}{window}.activity.tsv") as stream:
            heading = re.match(r"# \S+ window, ([\d.]+) to ([\d.]+) ns, (\d+) cycles of (\S+)", stream.readline())
        if not heading:
            fail(f"the {window} window's activity table has no heading")
        start, end = windows[window]
        if abs(float(heading[1]) - start) > 1e-3 or abs(float(heading[2]) - end) > 1e-3:
            fail(f"the {window} window's activity is from another window than {args.windows}")
        rows.append([window, f"{start:,.1f}", f"{end:,.1f}", f"{int(heading[3]):,}"])
    lines += table(f"Windows of the workload run (run {args.run})",
                   ["Window", "From, ns", "To, ns", f"Cycles of ``{heading[4]}``"], rows)

    # macros alike but for the number of their lane or bank share a row
    shares = {}
    with open(f"{args.activity}{args.full}.macros.tsv") as stream:
        for line in stream.read().splitlines()[1:]:
            name, share = line.split("\t")
            group = re.sub(r"\[\d+\]", "[*]", re.sub(r"^([A-Za-z_]+)\d+/", r"\1*/", name))
            shares.setdefault(group, []).append(float(share))
    rows = []
    for group, values in sorted(shares.items(), key=lambda item: -sum(item[1])):
        spread = f"{100 * min(values):.2f}%"
        if max(values) - min(values) >= 5e-5:
            spread += f" to {100 * max(values):.2f}%"
        rows.append([literal(group), str(len(values)), spread, f"{args.macro_mw * sum(values):.2f}"])
    lines += table(f"Macros at full load, {args.macro_mw:g} mW each times the share of cycles that access it "
                   f"(run {args.run})", ["Macro", "Instances", "Share of cycles", "mW, all instances"], rows)

    order = ["top"] + sorted(level for level in levels if level != "top")
    totals = {}
    for window, title in ((args.full, "Full load"), (args.idle, "Idle")):
        parts = figures[window]
        rows = []
        for level in order + ["all"]:
            members = order if level == "all" else [level]
            values = [sum(parts.get((each, kind), 0.0) for each in members) * 1e3 for kind in (*KINDS, "macro")]
            cells = sum(values[:3])
            name = "``ntt_engine`` top" if level == "top" else ("engine" if level == "all" else
                                                                  f"{literal(level)} (``ntt_lane``)")
            rows.append([name, *[f"{value:.3f}" for value in values], f"{cells:.3f}", f"{cells + values[3]:.3f}"])
            if level == "all":
                totals[window] = cells
        lines += table(f"{title}, the {window} window, power in mW (run {args.run})",
                       ["Level", "Clock tree", "Registers", "Logic", "Macros", "Cells", "Total"], rows)

    full_cells = totals[args.full]
    idle_cells = totals[args.idle]
    share = 100 * idle_cells / full_cells
    verdict = "pass" if share <= args.limit_pct else "fail"
    lines += table(f"Idle standard-cell power against full load (run {args.run})",
                   ["Full load", "Idle", "Idle share", "Limit", "Verdict"],
                   [[f"{full_cells:.3f} mW", f"{idle_cells:.3f} mW", f"{share:.2f}%", f"{args.limit_pct:g}%", verdict]])

    with open(args.out, "w") as stream:
        stream.write("\n".join(lines))
    print(f"power tables: {args.out}, idle {share:.2f}% of full load")


if __name__ == "__main__":
    main()
