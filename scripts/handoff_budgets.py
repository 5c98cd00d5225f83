#!/usr/bin/env python3
"""Port budgets of a hand-off SDC, for timing a block's Liberty view alone and comparing it with the layout."""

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


def clock_of(line):
    match = re.search(r"-clock\s+\[get_clocks\s+\{?([^\s}\]]+)\}?\]", line)
    if not match:
        sys.exit(f"handoff: no clock in: {line[:200]}")
    return match.group(1)


def reference_of(line):
    match = re.search(r"-reference_pin\s+\[get_pins\s+\{([^}]*)\}\]", line)
    return match.group(1) if match else None


def prepare(args):
    lines = list(statements(args.sdc))
    clock_ports = {name for line in lines if line.startswith("create_clock") for name in port_names(line)}

    kept = []
    ports = {}
    references = {}
    for line in lines:
        command = line.split()[0]
        if command == "set_driving_cell":
            # The chip's tree drives the clock pins, and the views are
            # written without a driver there.
            if clock_ports & set(port_names(line)):
                continue
            # The timer names the slow corner's library, and each corner
            # reads its own.
            line = re.sub(r"-library\s+\S+\s+", "", line)
        elif command == "set_case_analysis":
            for name in port_names(line):
                ports[name] = "case"
        elif command in ("set_input_delay", "set_output_delay"):
            direction = "input" if command == "set_input_delay" else "output"
            for name in port_names(line):
                ports[name] = direction
            pin = reference_of(line)
            if pin is not None:
                clock = clock_of(line)
                if references.setdefault(clock, pin) != pin:
                    sys.exit(f"handoff: {args.sdc} refers {clock} to both {references[clock]} and {pin}")
        kept.append(line)

    if "input" not in ports.values() or "output" not in ports.values():
        sys.exit(f"handoff: {args.sdc} has no input or no output delay")
    with open(args.out, "w") as file:
        file.write(f"# {args.sdc} without drivers on the clock pins\n")
        file.write("\n".join(kept) + "\n")
    with open(args.ports, "w") as file:
        file.write("".join(f"{kind} {{{name}}}\n" for name, kind in sorted(ports.items())))
    with open(args.references, "w") as file:
        file.write("".join(f"{clock} {{{pin}}}\n" for clock, pin in sorted(references.items())))


def read_figures(path):
    """Lines 'KIND {NAME} SIDE SLACK' and 'reference CLOCK EARLY LATE' of a port timing report."""
    slacks = {}
    arrivals = {}
    with open(path) as file:
        for number, line in enumerate(file, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            match = re.fullmatch(r"(input|output) \{(\S+)\} (max|min) (-?[\d.]+|none)", line)
            if match:
                kind, name, side, slack = match.groups()
                slacks[(name, side)] = (kind, None if slack == "none" else float(slack))
                continue
            match = re.fullmatch(r"reference (\S+) (-?[\d.]+) (-?[\d.]+)", line)
            if match:
                arrivals[match.group(1)] = (float(match.group(2)), float(match.group(3)))
                continue
            sys.exit(f"handoff: can't read line {number} of {path}: {line[:200]}")
    return slacks, arrivals


# Commands that the wrapper takes as they stand, and those that name the
# block's inside or its paths, which the view stands for.
KEPT = {"create_clock", "set_clock_uncertainty", "set_propagated_clock", "set_case_analysis",
        "set_driving_cell", "set_load"}
DROPPED = {"current_design", "set_max_delay", "set_min_delay", "set_false_path", "set_multicycle_path",
           "set_max_transition", "set_max_capacitance", "set_max_fanout", "set_wire_load_mode", "set_units"}


def write_budgets(args):
    _, arrivals = read_figures(args.layout)
    kept = []
    for line in statements(args.sdc):
        command = line.split()[0]
        if command in KEPT:
            kept.append(line)
        elif command == "set_timing_derate":
            # Derates of the whole design still apply to the drivers.
            # Those that name cells inside are carried by the view.
            if "[" not in line:
                kept.append(line)
        elif command in ("set_input_delay", "set_output_delay"):
            # The timer takes the reference register's late clock arrival
            # for a setup path and its early one for a hold path, on either
            # side of the block, with no reconvergence credit. The wrapper
            # stands the clock at the block's pin, so the same arrival moves
            # into the delay: added at an input, taken off at an output.
            match = re.match(r"(set_\w+_delay)\s+(-?[\d.]+)\s+(.*)", line)
            if not match:
                sys.exit(f"handoff: can't read the budget in: {line[:200]}")
            value = float(match.group(2))
            words = match.group(3).split()
            sides = [side for side in ("-max", "-min") if side in words]
            if len(sides) != 1:
                sys.exit(f"handoff: a budget without exactly one of -max and -min: {line[:200]}")
            shift = 0.0
            if reference_of(line) is not None:
                clock = clock_of(line)
                if clock not in arrivals:
                    sys.exit(f"handoff: no arrival of {clock} at its reference register in {args.layout}")
                early, late = arrivals[clock]
                shift = late if sides[0] == "-max" else early
                if command == "set_output_delay":
                    shift = -shift
            rest = re.sub(r"-reference_pin\s+\[get_pins\s+\{[^}]*\}\]\s*", "", match.group(3))
            kept.append(f"{command} {value + shift:.4f} {rest}")
        elif command not in DROPPED:
            sys.exit(f"handoff: no rule for {command} in {args.sdc}")

    with open(args.out, "w") as file:
        figures = " ".join(f"{clock}={early:.3f}:{late:.3f}" for clock, (early, late) in sorted(arrivals.items()))
        file.write(f"# port budgets of {args.sdc} from the clock pins, reference arrivals {figures} ps\n")
        file.write("\n".join(kept) + "\n")


def group_of(name):
    return re.sub(r"\[\d+\]$", "", name)


def compare(args):
    layout, _ = read_figures(args.layout)
    view, _ = read_figures(args.view)
    label = f"{args.level} {args.mode} {args.corner}"
    faults = []
    untimed = []
    worst = {}
    for (name, side), (kind, slack) in sorted(layout.items()):
        check = {"max": "setup", "min": "hold"}[side] if kind == "input" else side
        if (name, side) not in view:
            faults.append(f"{kind} {name}, {label}: no {check} figure through the view")
            continue
        seen = view[(name, side)][1]
        if slack is None:
            # no path in the layout, so nothing for the view to beat
            if seen is not None:
                untimed.append(f"{kind} {name} {check}")
            continue
        if seen is None:
            faults.append(f"{kind} {name}, {label}: {check} path of {slack:+.1f} ps in the layout, none through the view")
            continue
        gap = seen - slack
        if gap > args.tolerance:
            faults.append(f"{kind} {name}, {label}: {check} {seen:+.1f} ps through the view, "
                          f"{slack:+.1f} ps in the layout, {gap:.1f} ps optimistic")
        key = (group_of(name), kind, check)
        if key not in worst or gap > worst[key][2]:
            worst[key] = (slack, seen, gap, name)

    lines = [f"{args.level} {args.mode} {args.corner} {group:<10} {kind:<6} {check:<5} layout {slack:+8.1f}, "
             f"view {seen:+8.1f}, view less layout {gap:+6.1f} ps ({name})"
             for (group, kind, check), (slack, seen, gap, name) in sorted(worst.items())]
    compared = sum(1 for _, slack in layout.values() if slack is not None)
    if untimed:
        lines.append(f"{label}: {len(untimed)} port paths timed through the view have no path in the layout, "
                     f"and were not compared: {', '.join(untimed[:8])}{' and more' if len(untimed) > 8 else ''}")
    print("\n".join(lines))
    for fault in faults:
        print(f"fault: {fault}")
    if faults:
        sys.exit(f"handoff: {len(faults)} port paths of {label} read better through the view than in the layout "
                 f"by more than {args.tolerance} ps or have no figure, the first: {faults[0]}")
    if compared == 0:
        sys.exit(f"handoff: no port path of {label} was timed in the layout")
    with open(args.out, "w") as file:
        file.write("\n".join(lines) + "\n")
        file.write(f"{label}: {compared} port paths, none more than {args.tolerance} ps better through the view\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    wrapper = commands.add_parser("wrapper", help="a module that holds the block as u_block")
    wrapper.add_argument("--netlist", required=True)
    wrapper.add_argument("--top", required=True)
    wrapper.add_argument("--out", required=True)
    wrapper.set_defaults(run=write_wrapper)

    layout = commands.add_parser("prepare", help="the hand-off SDC for the layout's port timing at any corner")
    layout.add_argument("--sdc", required=True)
    layout.add_argument("--out", required=True)
    layout.add_argument("--ports", required=True, help="each budgeted or case-held port and its kind")
    layout.add_argument("--references", required=True, help="each clock's reference register")
    layout.set_defaults(run=prepare)

    budgets = commands.add_parser("budgets", help="the port budgets from the clock pins, for the wrapper")
    budgets.add_argument("--sdc", required=True, help="the SDC written by prepare")
    budgets.add_argument("--layout", required=True, help="the layout's port timing with the reference arrivals")
    budgets.add_argument("--out", required=True)
    budgets.set_defaults(run=write_budgets)

    check = commands.add_parser("compare", help="each port's slack through the view against the layout's")
    check.add_argument("--layout", required=True)
    check.add_argument("--view", required=True)
    check.add_argument("--level", required=True)
    check.add_argument("--mode", required=True)
    check.add_argument("--corner", required=True)
    check.add_argument("--tolerance", type=float, default=1.0, help="ps")
    check.add_argument("--out", required=True)
    check.set_defaults(run=compare)

    args = parser.parse_args()
    args.run(args)


if __name__ == "__main__":
    main()
