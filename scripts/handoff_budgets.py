#!/usr/bin/env python3
"""Wrapper netlist and port budgets for timing a block's Liberty view alone."""

import argparse
import re
import sys


def read_ports(netlist, top):
    """Port declarations of the top module, in order, as (direction, range, name)."""
    ports = []
    inside = False
    with open(netlist) as file:
        for line in file:
            if not inside:
                inside = re.match(r"\s*module\s+" + re.escape(top) + r"\b", line) is not None
                continue
            if re.match(r"\s*endmodule\b", line):
                break
            match = re.match(r"\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\S+)\s*;", line)
            if match:
                ports.append((match.group(1), (match.group(2) or "").strip(), match.group(3)))
    if not ports:
        sys.exit(f"handoff: no ports of module {top} in {netlist}")
    return ports


def write_wrapper(args):
    ports = [port for port in read_ports(args.netlist, args.top) if port[0] != "inout"]
    with open(args.out, "w") as file:
        file.write(f"module {args.top}_wrapper (\n")
        file.write(",\n".join(f"    {name}" for _, _, name in ports) + ");\n")
        for direction, width, name in ports:
            file.write(f"  {direction} {width + ' ' if width else ''}{name};\n")
        file.write(f"\n  {args.top} u_block (\n")
        file.write(",\n".join(f"    .{name}({name})" for _, _, name in ports) + ");\n")
        file.write("endmodule\n")


def statements(path):
    """The commands of an SDC file, continued lines joined."""
    with open(path) as file:
        text = file.read().replace("\\\n", " ")
    for line in text.splitlines():
        line = line.strip()
        if line and not line.startswith("#"):
            yield line


def port_names(line):
    return [name for group in re.findall(r"\[get_ports\s+(\{[^}]*\}|[^\s\]]+)\]", line)
            for name in group.strip("{}").split()]


KEPT = {"create_clock", "set_clock_uncertainty", "set_propagated_clock", "set_case_analysis", "set_driving_cell", "set_load"}
DROPPED = {"current_design", "set_max_delay", "set_min_delay",
           "set_false_path", "set_multicycle_path", "set_max_transition", "set_max_capacitance",
           "set_max_fanout", "set_wire_load_mode", "set_units"}


def write_budgets(args):
    arrivals = {}
    for item in args.arrival:
        clock, _, times = item.partition("=")
        early, _, late = times.partition(":")
        arrivals[clock] = (float(early), float(late))

    kept = []
    ports = {}
    counts = {"input": 0, "output": 0}
    lines = list(statements(args.sdc))
    clock_ports = {name for line in lines if line.startswith("create_clock") for name in port_names(line)}

    for line in lines:
        command = line.split()[0]
        if command == "set_driving_cell":
            # The clocks stand ideal at the block's pins, as the view and
            # the arrivals were written, and the chip's tree drives them.
            if clock_ports & set(port_names(line)):
                continue
            # The timer names the slow corner's library, and the wrapper
            # reads the corner's own.
            line = re.sub(r"-library\s+\S+\s+", "", line)
        if command in KEPT:
            kept.append(line)
            if command == "set_case_analysis":
                for name in port_names(line):
                    ports[name] = "case"
        elif command == "set_timing_derate":
            # The view leaves out the derates, so the ones for the whole
            # design apply to its arcs outside. Those that name the block's
            # own cells stay inside.
            if "[" not in line:
                kept.append(line)
        elif command in ("set_input_delay", "set_output_delay"):
            # The budget counts from the clock at the register nearest the
            # mean arrival inside the block, and the wrapper stands the clock
            # at the block's pin. An input takes that register's late
            # arrival for setup and its early one for hold, as the block's
            # own timing does. An output takes the midway arrival for both,
            # because the block's own timing gives back the spread on the
            # clock path that the reference shares with the launching
            # register, which the wrapper can't see.
            match = re.match(r"(set_\w+_delay)\s+(-?[\d.]+)\s+(.*)", line)
            clock = re.search(r"-clock\s+\[get_clocks\s+\{?([^\s}\]]+)\}?\]", line)
            if not match or not clock:
                sys.exit(f"handoff: can't read the budget in: {line[:200]}")
            rest = match.group(3)
            value = float(match.group(2))
            sides = [side for side in ("-max", "-min") if side in rest.split()] or ["-max", "-min"]
            for side in sides:
                shift = 0.0
                if "-reference_pin" in rest:
                    if clock.group(1) not in arrivals:
                        sys.exit(f"handoff: no arrival of {clock.group(1)} for: {line[:200]}")
                    early, late = arrivals[clock.group(1)]
                    if command == "set_input_delay":
                        shift = late if side == "-max" else early
                    else:
                        shift = -(early + late) / 2
                words = re.sub(r"-reference_pin\s+\[get_pins\s+\{[^}]*\}\]\s*", "", rest).split(" ")
                if side not in words:
                    words.insert(0, side)
                kept.append(f"{match.group(1)} {value + shift:.4f} {' '.join(words)}")
            direction = "input" if command == "set_input_delay" else "output"
            counts[direction] += 1
            for name in port_names(line):
                ports[name] = direction
        elif command not in DROPPED:
            sys.exit(f"handoff: no rule for {command} in {args.sdc}")

    if counts["input"] == 0 or counts["output"] == 0:
        sys.exit(f"handoff: {args.sdc} has {counts['input']} input and {counts['output']} output delays")
    with open(args.out, "w") as file:
        file.write(f"# port budgets of {args.sdc}, clock arrivals {' '.join(args.arrival)} ps\n")
        file.write("\n".join(kept) + "\n")
    with open(args.ports, "w") as file:
        file.write("".join(f"{kind} {{{name}}}\n" for name, kind in sorted(ports.items())))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    wrapper = commands.add_parser("wrapper", help="a module that holds the block as u_block")
    wrapper.add_argument("--netlist", required=True)
    wrapper.add_argument("--top", required=True)
    wrapper.add_argument("--out", required=True)
    wrapper.set_defaults(run=write_wrapper)

    budgets = commands.add_parser("budgets", help="the written SDC's clocks and port budgets, for the wrapper")
    budgets.add_argument("--sdc", required=True)
    budgets.add_argument("--arrival", nargs="+", default=[], metavar="CLOCK=EARLY:LATE",
                         help="the reference register's clock arrival in ps")
    budgets.add_argument("--out", required=True)
    budgets.add_argument("--ports", required=True, help="each budgeted or case-held port and its kind")
    budgets.set_defaults(run=write_budgets)

    args = parser.parse_args()
    args.run(args)


if __name__ == "__main__":
    main()
