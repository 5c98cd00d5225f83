#!/usr/bin/env python3
"""Instance powers, voltage sources and the list of analyses for the static IR drop of the engine and its lanes."""

import argparse
import json
import re
import sys
import tomllib
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from bump_map import read_def  # noqa: E402

NETS = ("VDD", "VSS")


def fail(text):
    sys.exit(f"ir_inputs: {text}")


def placements(def_path, master):
    """{instance: (x, y, orientation)} in um for each placed instance of master."""
    found = {}
    units = None
    pattern = re.compile(rf"^\s*-\s+(\S+)\s+{re.escape(master)}\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    with open(def_path) as stream:
        for line in stream:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            match = pattern.match(line)
            if match:
                found[match[1]] = (int(match[2]) / units, int(match[3]) / units, match[4])
            elif line.startswith("END COMPONENTS"):
                break
    return found


def lane_feeds(place, lane_die, lane_straps, top_straps):
    """Points, in the lane's own coordinates, where the top's straps cross the lane's own of the same net."""
    x0, y0, orientation = place
    width, height = lane_die[2] - lane_die[0], lane_die[3] - lane_die[1]
    flip_x = orientation in ("FN", "S")
    flip_y = orientation in ("FS", "S")
    points = {}
    for net in NETS:
        points[net] = []
        for _, ax1, ay1, ax2, ay2 in top_straps[net]:
            for _, x1, y1, x2, y2 in lane_straps[net]:
                if ax1 == ax2 and y1 == y2:
                    x = x0 + width - ax1 if flip_x else ax1 - x0
                    top_y = y0 + height - y1 if flip_y else y0 + y1
                    if min(x1, x2) <= x <= max(x1, x2) and min(ay1, ay2) <= top_y <= max(ay1, ay2):
                        points[net].append((x, y1))
                elif ay1 == ay2 and x1 == x2:
                    y = y0 + height - ay1 if flip_y else ay1 - y0
                    top_x = x0 + width - x1 if flip_x else x0 + x1
                    if min(y1, y2) <= y <= max(y1, y2) and min(ax1, ax2) <= top_x <= max(ax1, ax2):
                        points[net].append((x1, y))
    return points


def write_sources(path, points, size, volts):
    with open(path, "w") as stream:
        for x, y in points:
            stream.write(f"{x:.4f},{y:.4f},{size:g},{volts:g}\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--power", required=True, help="prefix of the timer's power files")
    parser.add_argument("--window", default="peak")
    parser.add_argument("--macros", required=True, help="access share of each macro in the window")
    parser.add_argument("--macro-mw", type=float, required=True, help="power of a macro accessed in every cycle")
    parser.add_argument("--scale", type=float, required=True, help="factor on every power")
    parser.add_argument("--volts", type=float, required=True)
    parser.add_argument("--bumps", nargs="+", required=True, help="bump lists with [power] sources")
    parser.add_argument("--bump-size", type=float, required=True, help="side of a source square, um")
    parser.add_argument("--engine-def", required=True)
    parser.add_argument("--lane-def", required=True)
    parser.add_argument("--feed-layers", nargs=2, default=["M7", "M6"], metavar=("TOP", "LANE"))
    parser.add_argument("--feed-size", type=float, required=True)
    parser.add_argument("--out", required=True, help="folder for the tables")
    args = parser.parse_args()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    # instance powers in the window, macros by their accesses
    with open(f"{args.power}.cells.tsv") as stream:
        kinds = dict(line.split("\t")[::2] for line in stream.read().splitlines()[1:])
    with open(f"{args.power}.{args.window}.instances.json") as stream:
        watts = {row["name"].replace("\\", ""): row["total"] for row in json.load(stream)}
    shares = {}
    with open(args.macros) as stream:
        for line in stream.read().splitlines()[1:]:
            instance, share = line.split("\t")
            shares[instance] = float(share)
    macros = [name for name, kind in kinds.items() if kind == "macro"]
    if sorted(macros) != sorted(shares):
        fail("the macros of the netlists and of the activity differ")
    for name in macros:
        watts[name] = args.macro_mw * 1e-3 * shares[name]
    if set(watts) != set(kinds):
        fail("the power table and the cell list name different cells")

    lanes = sorted({name.split("/")[0] for name in watts if "/" in name})
    top = {}
    own = {lane: {} for lane in lanes}
    for name, power in watts.items():
        lane, _, inner = name.rpartition("/")
        if lane:
            own[lane][inner] = power * args.scale
        else:
            top[name] = power * args.scale
    for lane in lanes:
        top[lane] = sum(own[lane].values())

    def write_table(path, table):
        with open(path, "w") as stream:
            stream.write("instance\twatts\n")
            for name in sorted(table):
                stream.write(f"{name}\t{table[name]:.6g}\n")

    write_table(out / "top.power.tsv", top)
    for lane in lanes:
        write_table(out / f"{lane}.power.tsv", own[lane])

    # sources: the bumps at the top, the top's straps over each lane
    jobs = {"top": [], "lane": []}
    for path in args.bumps:
        with open(path, "rb") as stream:
            sources = tomllib.load(stream).get("power", {}).get("sources", {})
        offset = re.search(r"(\d+)_(\d+)\.toml$", path)
        label = f"{offset[1]}_{offset[2]}" if offset else Path(path).stem
        for net in NETS:
            points = [(x, y) for _, x, y in sources.get(net, [])]
            if not points:
                fail(f"{path} has no sources of {net}")
            vsrc = out / f"bumps_{label}.{net}.vsrc"
            write_sources(vsrc, points, args.bump_size, args.volts if net == "VDD" else 0.0)
            jobs["top"].append((label, net, vsrc, out / "top.power.tsv", len(points)))
    places = placements(args.engine_def, "ntt_lane")
    _, top_straps = read_def(args.engine_def, args.feed_layers[0])
    lane_die, lane_straps = read_def(args.lane_def, args.feed_layers[1])
    for lane in lanes:
        if lane not in places:
            fail(f"{args.engine_def} places no {lane}")
        if places[lane][2] not in ("N", "S", "FN", "FS"):
            fail(f"{lane} is placed {places[lane][2]}, and only unrotated lanes are handled")
        feeds = lane_feeds(places[lane], lane_die, lane_straps, top_straps)
        for net in NETS:
            if not feeds[net]:
                fail(f"no {args.feed_layers[0]} strap of {net} crosses a {args.feed_layers[1]} strap of {lane}")
            vsrc = out / f"{lane}.{net}.vsrc"
            write_sources(vsrc, feeds[net], args.feed_size, args.volts if net == "VDD" else 0.0)
            jobs["lane"].append((lane, net, vsrc, out / f"{lane}.power.tsv", len(feeds[net])))
    for level, rows in jobs.items():
        with open(out / f"{level}.jobs.tsv", "w") as stream:
            for label, net, vsrc, table, count in rows:
                stream.write(f"{label}\t{net}\t{vsrc}\t{table}\t{count}\n")

    cells = sum(power for name, power in top.items() if name not in lanes and kinds.get(name) != "macro")
    banks = sum(power for name, power in top.items() if kinds.get(name) == "macro")
    lane_macros = sum(power * args.scale for name, power in watts.items() if "/" in name and kinds[name] == "macro")
    every = sum(1 for share in shares.values() if share >= 0.95)
    print(f"ir inputs: {args.scale:g} x the {args.window} window, top cells {cells * 1e3:.2f} mW, "
          f"top macros {banks * 1e3:.2f} mW, lanes {sum(top[lane] for lane in lanes) * 1e3:.2f} mW "
          f"(their macros {lane_macros * 1e3:.2f} mW); {every} of {len(shares)} macros accessed in 95% of cycles or more")


if __name__ == "__main__":
    main()
