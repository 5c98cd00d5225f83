#!/usr/bin/env python3
"""Tables of the IR report: each level's drop per rail, their sum, every bump offset and the worst instances."""

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from ir_maps import worst_voltages  # noqa: E402
from ir_report import limit_pct, read_results  # noqa: E402
from rst_tables import literal, table  # noqa: E402

NETS = ("VDD", "VSS")


def fail(text):
    sys.exit(f"ir tables: {text}")


def offset_name(label):
    return ", ".join(label.split("_"))


def read_powers(path):
    with open(path) as stream:
        rows = stream.read().splitlines()[1:]
    return {name.replace("\\", ""): float(watts) for name, watts in (row.split("\t") for row in rows)}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--ir", required=True, help="folder of the IR analyses")
    parser.add_argument("--cells", required=True, help="the power session's cell list")
    parser.add_argument("--top-limits", required=True)
    parser.add_argument("--lane-limits", required=True)
    parser.add_argument("--scale", type=float, required=True, help="factor on the peak power")
    parser.add_argument("--total-pct", type=float, required=True)
    parser.add_argument("--volts", type=float, required=True)
    parser.add_argument("--instances", type=int, default=5, help="worst instances listed for each level and rail")
    parser.add_argument("--run", required=True, help="name of the run, for the titles")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    folder = Path(args.ir)

    top = read_results(folder / "top.results.tsv")
    lane = read_results(folder / "lane.results.tsv")
    masters = {}
    with open(args.cells) as stream:
        for line in stream.read().splitlines()[1:]:
            name, master, _ = line.split("\t")
            masters[name.replace("\\", "")] = master
    limits = {"top": limit_pct(args.top_limits) * args.scale, "lane": limit_pct(args.lane_limits) * args.scale}

    def pct(volts):
        return 100 * volts / args.volts

    def both(volts):
        return f"{volts * 1e3:.2f} mV, {pct(volts):.2f}%"

    worst_top = {}
    worst_lane = {}
    for net in NETS:
        rows = [(drop, label) for (label, rail), (drop, *_) in top.items() if rail == net]
        lanes = [(drop, label) for (label, rail), (drop, *_) in lane.items() if rail == net]
        if not rows or not lanes:
            fail(f"no analysis of {net} at one of the levels")
        worst_top[net] = max(rows, key=lambda row: row[0])
        worst_lane[net] = max(lanes, key=lambda row: row[0])

    scale = f"{args.scale:g} times peak"
    lines = []
    rows = []
    for net in NETS:
        top_drop, offset = worst_top[net]
        lane_drop, name = worst_lane[net]
        total = pct(top_drop) + pct(lane_drop)
        over = [part for part, figure, limit in (("top", pct(top_drop), limits["top"]),
                                                 ("lane", pct(lane_drop), limits["lane"]),
                                                 ("sum", total, args.total_pct)) if figure > limit]
        rows.append([net, offset_name(offset), both(top_drop), literal(name), both(lane_drop), f"{total:.2f}%",
                     f"fail ({', '.join(over)})" if over else "pass"])
    rows.append(["limit", "", f"{limits['top']:.2f}%", "", f"{limits['lane']:.2f}%", f"{args.total_pct:g}%", ""])
    lines += table(f"Worst static drop of each rail at {scale} (run {args.run})",
                   ["Rail", "Worst offset", "Top", "Worst lane", "Lane", "Sum", "Verdict"], rows)

    labels = sorted({label for label, _ in top}, key=lambda label: [int(part) for part in label.split("_")])
    rows = []
    for label in labels:
        row = [offset_name(label)]
        for net in NETS:
            if (label, net) not in top:
                fail(f"no top analysis of {net} at {label}")
            row += [f"{top[(label, net)][0] * 1e3:.2f}", f"{pct(top[(label, net)][0]):.2f}%"]
        row += [f"{pct(top[(label, net)][0]) + pct(worst_lane[net][0]):.2f}%" for net in NETS]
        rows.append(row)
    lines += table(f"Top's drop at each bump offset, summed with the worst lane, at {scale} (run {args.run})",
                   ["VDD bump, um", "VDD mV", "VDD", "VSS mV", "VSS", "Sum VDD", "Sum VSS"], rows)

    names = sorted({label for label, _ in lane})
    rows = []
    for name in names:
        row = [literal(name)]
        for net in NETS:
            drop, _, instance, x, y = lane[(name, net)]
            row += [both(drop), f"{literal(instance)} ({x:.1f}, {y:.1f})"]
        rows.append(row)
    lines += table(f"Each lane at its own power, fed where the top's M7 crosses its M6, at {scale} (run {args.run})",
                   ["Lane", "VDD", "Worst VDD pin", "VSS", "Worst VSS pin"], rows)

    # worst instances that draw power, from the voltage file kept of each rail's worst analysis
    rows = []
    for level, results, worst in (("top", "top.results", worst_top), ("lane", "lane.results", worst_lane)):
        for net in NETS:
            label = worst[net][1]
            powers = read_powers(folder / ("top.power.tsv" if level == "top" else f"{label}.power.tsv"))
            voltages = worst_voltages(folder / f"{results}.tsv", net, worst[net][0], args.volts)
            loads = sorted(((drop, name, x, y) for name, (x, y, drop) in voltages.items() if powers.get(name, 0) > 0),
                           reverse=True)
            where = f"offset {offset_name(label)}" if level == "top" else literal(label)
            for drop, name, x, y in loads[:args.instances]:
                full = name if level == "top" else f"{label}/{name}"
                master = "ntt_lane" if full in names else masters.get(full)
                if master is None:
                    fail(f"{full} is not in {args.cells}")
                rows.append([f"{level}, {net}", where, literal(name), literal(master), f"({x:.1f}, {y:.1f})",
                             f"{drop * 1e3:.2f}"])
    lines += table(f"Worst instances that draw power in each rail's worst analysis, lanes in their own "
                   f"coordinates, at {scale} (run {args.run})",
                   ["Level, rail", "Analysis", "Instance", "Master", "At, um", "mV"], rows)

    with open(args.out, "w") as stream:
        stream.write("\n".join(lines))
    print(f"ir tables: {args.out}")


if __name__ == "__main__":
    main()
