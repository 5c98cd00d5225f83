#!/usr/bin/env python3
"""IR drop of each bump offset and rail at both levels and summed, against the levels' limits and the total."""

import argparse
import sys
import tomllib

NETS = ("VDD", "VSS")


def fail(text):
    sys.exit(f"ir: {text}")


def read_results(path):
    """{(label, net): (drop in volts, sources, instance, x, y)}."""
    found = {}
    try:
        with open(path) as stream:
            rows = stream.read().splitlines()
    except OSError as error:
        fail(f"no results ({error})")
    if not rows or rows[0].split("\t")[:4] != ["label", "net", "sources", "drop_v"]:
        fail(f"{path} has no header")
    for row in rows[1:]:
        fields = row.split("\t")
        try:
            label, net, sources, drop, instance, x, y = fields
            found[(label, net)] = (float(drop), int(sources), instance, float(x), float(y))
        except ValueError:
            fail(f"unreadable line in {path}: {row}")
    return found


def limit_pct(path):
    try:
        with open(path, "rb") as stream:
            return float(tomllib.load(stream)["limits"]["ir_drop_pct"])
    except (OSError, KeyError, ValueError, tomllib.TOMLDecodeError) as error:
        fail(f"no ir_drop_pct in {path} ({error})")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True, help="results of the top's analyses")
    parser.add_argument("--lane", required=True, help="results of the lanes' analyses")
    parser.add_argument("--jobs", nargs=2, required=True, metavar=("TOP", "LANE"), help="the analyses asked for")
    parser.add_argument("--top-limits", required=True, help="the top's limits file, with ir_drop_pct at peak")
    parser.add_argument("--lane-limits", required=True, help="the lane's limits file, with ir_drop_pct at peak")
    parser.add_argument("--scale", type=float, required=True, help="factor on the peak power")
    parser.add_argument("--total-pct", type=float, required=True, help="limit on the sum, at the scaled power")
    parser.add_argument("--volts", type=float, required=True)
    parser.add_argument("--macro-mw", type=float, required=True, help="power of a macro accessed in every cycle")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    top = read_results(args.top)
    lane = read_results(args.lane)
    for path, found in zip(args.jobs, (top, lane)):
        with open(path) as stream:
            asked = {tuple(line.split("\t")[:2]) for line in stream.read().splitlines()}
        if not asked or asked != set(found):
            fail(f"the results do not answer every analysis of {path}")
    for key, (drop, sources, *_) in {**top, **lane}.items():
        if not drop > 0 or sources <= 0:
            fail(f"{' '.join(key)} has a drop of {drop} V from {sources} sources")
    top_limit = limit_pct(args.top_limits) * args.scale
    lane_limit = limit_pct(args.lane_limits) * args.scale

    def pct(volts):
        return 100 * volts / args.volts

    lane_worst = {}
    for net in NETS:
        rows = [(drop, label) for (label, rail), (drop, *_) in lane.items() if rail == net]
        if not rows:
            fail(f"no lane analysis of {net}")
        lane_worst[net] = max(rows)

    lines = [f"Static IR drop of ntt_engine at {args.scale:g} times the peak window's power, typical corner, "
             f"{args.volts:g} V", "",
             f"Limits: top {top_limit:.2f}%, lane {lane_limit:.2f}%, sum {args.total_pct:g}%. The sum takes the "
             "worst of the four lanes.", "",
             f"{'offset':8}{'net':5}{'bumps':>7}{'top mV':>9}{'top %':>8}{'lane mV':>9}{'lane %':>8}{'sum %':>8}"
             f"  {'verdict':8}worst top pin"]
    failed = []
    offsets = sorted({label for label, _ in top}, key=lambda label: [int(part) if part.isdigit() else part
                                                                      for part in label.split("_")])
    for offset in offsets:
        for net in NETS:
            if (offset, net) not in top:
                fail(f"no top analysis of {net} at {offset}")
            drop, sources, instance, x, y = top[(offset, net)]
            inner = lane_worst[net][0]
            total = pct(drop) + pct(inner)
            verdict = "pass"
            reasons = [name for name, over in (("top", pct(drop) > top_limit), ("lane", pct(inner) > lane_limit),
                                               ("sum", total > args.total_pct)) if over]
            if reasons:
                verdict = "FAIL"
                failed.append(f"{offset} {net} ({'+'.join(reasons)})")
            lines.append(f"{offset:8}{net:5}{sources:>7}{drop * 1e3:>9.2f}{pct(drop):>8.2f}{inner * 1e3:>9.2f}"
                         f"{pct(inner):>8.2f}{total:>8.2f}  {verdict:8}{instance} ({x:.1f}, {y:.1f})")
    lines += ["", "Bumps counts the source points on the M9 straps under the net's bumps. Each lane draws its",
              f"cells' power and its macros' at its own M6 pins, and each macro draws {args.macro_mw:g} mW times the share",
              "of cycles in which it was accessed. The macros' figure is an estimate, since their model",
              "is an abstract with typical timing only.", "",
              "Lanes, each at its own power, fed where the top's straps cross its own", "",
              f"{'lane':8}{'net':5}{'feeds':>7}{'mV':>9}{'%':>8}  worst pin"]
    for (label, net), (drop, sources, instance, x, y) in sorted(lane.items()):
        lines.append(f"{label:8}{net:5}{sources:>7}{drop * 1e3:>9.2f}{pct(drop):>8.2f}  {instance} ({x:.1f}, {y:.1f})")
    worst = max(pct(top[key][0]) + pct(lane_worst[key[1]][0]) for key in top)
    worst_top = max(pct(top[key][0]) for key in top)
    worst_lane = max(pct(lane_worst[net][0]) for net in NETS)
    lines += ["", f"worst top {worst_top:.2f}% (limit {top_limit:g}%), worst lane {worst_lane:.2f}% "
              f"(limit {lane_limit:g}%), worst sum {worst:.2f}% (limit {args.total_pct:g}%): " +
              (f"FAIL at {', '.join(failed)}" if failed else "pass")]
    with open(args.out, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    if failed:
        sys.exit(1)


if __name__ == "__main__":
    main()
