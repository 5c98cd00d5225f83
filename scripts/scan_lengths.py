#!/usr/bin/env python3
"""Expected length and polarity of each scan chain, from the stitch listings."""

import argparse
import re
import sys

LOCKUP = re.compile(r"^\s*DLLx\d+_ASAP7_75t_\w+\s+\\?scan_lockup_(\d+)_(\w+)\s")


def read_listing(path):
    """Flop count of each chain, and the lane chain that each chain enters."""
    flops = {}
    lanes = {}
    with open(path) as listing:
        for number, line in enumerate(listing, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            if len(fields) != 6:
                raise ValueError(f"{path}:{number}: expected 6 columns, found {len(fields)}")
            chain, instance, clock = int(fields[0]), fields[2], fields[3]
            flops.setdefault(chain, 0)
            if clock == "lane":
                match = re.fullmatch(r"u_lane(\d+)/scan_in\[(\d+)\]", instance)
                if not match:
                    raise ValueError(f"{path}:{number}: lane entry {instance} not understood")
                lanes[chain] = (int(match.group(1)), int(match.group(2)))
            else:
                flops[chain] += 1
    if sorted(flops) != list(range(len(flops))):
        raise ValueError(f"{path}: chains are not numbered 0 to {len(flops) - 1}")
    return flops, lanes


def count_lockups(path):
    latches = {}
    with open(path) as netlist:
        for line in netlist:
            match = LOCKUP.match(line)
            if match:
                chain = int(match.group(1))
                latches[chain] = latches.get(chain, 0) + 1
    return latches


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lane", required=True, help="the lane's scan_chains.txt")
    parser.add_argument("--engine", help="the engine's scan_chains.txt")
    parser.add_argument("--engine-netlist", help="the engine's netlist, for its lockup latches")
    parser.add_argument("--lanes", type=int, default=4)
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    try:
        lane_flops, _ = read_listing(args.lane)
        rows = []
        if args.engine:
            top_flops, entries = read_listing(args.engine)
            latches = count_lockups(args.engine_netlist) if args.engine_netlist else {}
            for chain in sorted(top_flops):
                if chain not in entries:
                    raise ValueError(f"{args.engine}: chain {chain} enters no lane")
                lane, lane_chain = entries[chain]
                if lane >= args.lanes or lane_chain not in lane_flops:
                    raise ValueError(f"{args.engine}: chain {chain} enters u_lane{lane} chain {lane_chain}")
                length = top_flops[chain] + lane_flops[lane_chain]
                rows.append((chain, length, top_flops[chain], lane_flops[lane_chain],
                             latches.get(chain, 0)))
        else:
            rows = [(chain, count, 0, count, 0) for chain, count in sorted(lane_flops.items())]
    except (OSError, ValueError) as error:
        print(f"scan lengths: {error}", file=sys.stderr)
        return 1

    with open(args.output, "w") as table:
        table.write("# chain flops top_flops lane_flops latches polarity\n")
        for chain, length, top, lane, latch in rows:
            polarity = "inverting" if length % 2 else "non-inverting"
            table.write(f"{chain} {length} {top} {lane} {latch} {polarity}\n")
    for chain, length, top, lane, latch in rows:
        print(f"chain {chain}: {length} flops ({top} top, {lane} lane), {latch} lockup latches")
    return 0


if __name__ == "__main__":
    sys.exit(main())
