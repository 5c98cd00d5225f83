#!/usr/bin/env python3
"""A written timing model with its delay arcs scaled by the block's own derates, its output loads filled in and its input holds margined."""

import argparse
import re
import sys

# Groups that the model writer already derates, or that hold no path delay.
CHECKS = {"setup_rising", "setup_falling", "hold_rising", "hold_falling", "recovery_rising", "recovery_falling",
          "removal_rising", "removal_falling", "min_pulse_width", "minimum_period", "skew_rising", "skew_falling",
          "nochange_high_high", "nochange_high_low", "nochange_low_high", "nochange_low_low",
          "min_clock_tree_path", "max_clock_tree_path"}
DELAYS = {"rising_edge", "falling_edge", "combinational", "combinational_rise", "combinational_fall",
          "three_state_enable", "three_state_disable", "clear", "preset"}


def derates(path):
    """The design-wide early and late factors of the SDC that the model was written with."""
    with open(path) as file:
        text = file.read().replace("\\\n", " ")
    found = {}
    for line in text.splitlines():
        words = line.split()
        if not words or words[0] != "set_timing_derate" or "[" in line:
            continue
        sides = [word for word in words if word in ("-early", "-late")]
        kinds = [word for word in words[1:] if word.startswith("-") and word not in ("-early", "-late")]
        values = [word for word in words[1:] if not word.startswith("-")]
        if len(sides) != 1 or len(values) != 1:
            sys.exit(f"handoff: can't read the derate in: {line}")
        # One factor can stand for the whole path only when it applies to
        # cells and wires, clock and data, rise and fall alike.
        if kinds and set(kinds) != {"-cell_delay", "-net_delay"}:
            sys.exit(f"handoff: a derate for part of the path, which one factor on the arcs can't carry: {line}")
        side = sides[0][1:]
        if side in found and found[side] != float(values[0]):
            sys.exit(f"handoff: two {side} derates in {path}")
        found[side] = float(values[0])
    if set(found) != {"early", "late"}:
        sys.exit(f"handoff: {path} has no design-wide early and late derate")
    return found["early"], found["late"]


def closing(text, start):
    """Index just past the brace that closes the one opened at text[start]."""
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    sys.exit("handoff: unbalanced braces in the model")


def groups(text):
    """(start, end, pin, related pin, timing type, early) of every timing group, in order."""
    found = []
    for match in re.finditer(r'\n\s*pin\("([^"]+)"\)\s*\{', text):
        pin_end = closing(text, match.end() - 1)
        for group in re.finditer(r"\btiming\s*\(\s*\)\s*\{", text[match.end():pin_end]):
            start = match.end() + group.start()
            end = closing(text, match.end() + group.end() - 1)
            body = text[start:end]
            kind = re.search(r"timing_type\s*:\s*(\w+)\s*;", body)
            related = re.search(r'related_pin\s*:\s*"([^"]+)"', body)
            found.append((start, end, match.group(1), related.group(1) if related else "",
                          kind.group(1) if kind else "combinational", re.search(r"\bsdf_cond\s*:", body) is not None))
    return found


def scale_values(group, factor):
    """Every number inside the values() of the cell_rise and cell_fall tables, times factor."""
    def table(match):
        values = re.sub(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?",
                        lambda number: f"{float(number.group(0)) * factor:.3f}".rstrip("0").rstrip("."),
                        match.group(2))
        return match.group(1) + values + match.group(3)

    scaled, count = re.subn(r"(\b(?:cell_rise|cell_fall)\s*\([^)]*\)\s*\{\s*values\s*\()(.*?)(\)\s*;)",
                            table, group, flags=re.S)
    return scaled, count



HOLDS = {"hold_rising", "hold_falling", "removal_rising", "removal_falling"}
NUMBER = r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?"


def number(value):
    return f"{value:.3f}".rstrip("0").rstrip(".")


def templates(text):
    """Each lu_table_template by name, as (variables, indices)."""
    found = {}
    for match in re.finditer(r"lu_table_template\((\w+)\)\s*\{(.*?)\}", text, re.S):
        body = match.group(2)
        variables = re.findall(r"variable_\d\s*:\s*(\w+)\s*;", body)
        indices = [[float(value) for value in index.split(",")] for index in re.findall(r'index_\d\("([^"]*)"\)', body)]
        found[match.group(1)] = (variables, indices)
    return found


def pin_capacitances(text):
    """The capacitance of every output pin, from the attributes ahead of its first group."""
    found = {}
    for match in re.finditer(r'\n\s*pin\("([^"]+)"\)\s*\{([^{}]*)', text):
        attributes = match.group(2)
        capacitance = re.search(r"(?<![_\w])capacitance\s*:\s*(" + NUMBER + r")\s*;", attributes)
        if re.search(r"\bdirection\s*:\s*output\s*;", attributes) and capacitance:
            found[match.group(1)] = float(capacitance.group(1))
    return found


def load_tables(text):
    """(template, index) of every template whose second variable is the output load."""
    return {name: indices for name, (variables, indices) in templates(text).items()
            if variables == ["input_net_transition", "total_output_net_capacitance"] and len(indices) == 2}


def list_loads(args):
    """Each output's external loads, one line a port, that bring its net to every load point of the delay tables."""
    with open(args.model) as file:
        text = file.read()
    points = sorted({load for _, loads in load_tables(text).values() for load in loads[1:]})
    if not points:
        sys.exit(f"handoff: no delay table over the output load in {args.model}")
    capacitances = pin_capacitances(text)
    if not capacitances:
        sys.exit(f"handoff: no output pin with a capacitance in {args.model}")
    for pin, capacitance in sorted(capacitances.items()):
        print(f"{{{pin}}} " + " ".join(number(point - capacitance) for point in points if point > capacitance))


def read_arrivals(path):
    """{(port, clock pin, edge, external load): {(early, rise): arrival}} of the output load sweep."""
    found = {}
    with open(path) as file:
        for line_number, line in enumerate(file, 1):
            match = re.fullmatch(r"(\S+|\{[^}]*\}) (\S+|\{[^}]*\}) (\S+) (" + NUMBER + r")" + r" (\S+)" * 4, line.strip())
            if not match:
                sys.exit(f"handoff: can't read line {line_number} of {path}: {line.strip()[:200]}")
            port, clock, edge, load = (match.group(1).strip("{}"), match.group(2).strip("{}"), match.group(3),
                                       number(float(match.group(4))))
            edge = {"^": "rise", "\\^": "rise", "v": "fall"}.get(edge)
            if edge is None:
                sys.exit(f"handoff: line {line_number} of {path} has no clock edge")
            times = {}
            for (early, rise), value in zip([(True, True), (False, True), (True, False), (False, False)], match.groups()[4:]):
                if value != "---":
                    times[(early, rise)] = float(value)
            found[(port, clock, edge, load)] = times
    return found


def fill_loads(text, arrivals, spread):
    """The delay tables of every clock-to-output arc, with the load points that the writer dropped put back."""
    tables = load_tables(text)
    capacitances = pin_capacitances(text)
    points = sorted({load for _, loads in tables.values() for load in loads[1:]})
    added = {}
    unswept = set()
    pieces = []
    position = 0
    filled = 0
    checked = 0
    worst = 0.0
    for start, end, pin, related, kind, is_early in groups(text):
        if kind not in ("rising_edge", "falling_edge"):
            continue
        edge = "rise" if kind == "rising_edge" else "fall"
        body = text[start:end]

        def fill(match):
            nonlocal filled, checked, worst
            table, name, values = match.group(1), match.group(2), match.group(3)
            if name not in tables:
                return match.group(0)
            slews, loads = tables[name]
            if slews[0] != 0:
                sys.exit(f"handoff: template {name} starts at a clock edge of {slews[0]} ps, not at the ideal edge of the sweep")
            rows = [[float(value) for value in re.findall(NUMBER, row)] for row in re.findall(r'"([^"]*)"', values)]
            if len(rows) != len(slews) or any(len(row) != len(loads) for row in rows):
                sys.exit(f"handoff: the {table} table of {pin} does not fit template {name}")
            rise = table == "cell_rise"
            capacitance = capacitances.get(pin)
            if capacitance is None:
                sys.exit(f"handoff: output {pin} has no capacitance in the model")

            # The sweep must follow the model at its own points before it
            # can stand in for the points between them.
            swept = {}
            for load in [point for point in points if point > capacitance] + loads[1:]:
                key = (pin, related, edge, number(load - capacitance))
                if key in arrivals and (is_early, rise) in arrivals[key]:
                    swept[load] = arrivals[key][(is_early, rise)]
            if not swept:
                # The timer gave the port no arrival from this edge, so the
                # table stays as written, and the comparison judges it.
                unswept.add(f"{pin} from {related}")
                return match.group(0)
            if len(swept) != len({point for point in points if point > capacitance} | set(loads[1:])):
                sys.exit(f"handoff: the load sweep of {pin} from {related} has arrivals at only some loads")
            # Only the differences between loads are taken from the sweep,
            # so an offset common to the whole row may stand. Its spread
            # over the model's points may not.
            gaps = [swept[load] - rows[0][column] for column, load in enumerate(loads[1:], 1)]
            checked += len(gaps)
            worst = max(worst, max(gaps) - min(gaps))
            if max(gaps) - min(gaps) > spread:
                sys.exit(f"handoff: the {table} table of {pin} from {related} reads "
                         + ", ".join(f"{rows[0][column]:.3f}" for column in range(1, len(loads)))
                         + f" ps at {', '.join(number(load) for load in loads[1:])} fF, the load sweep "
                         + ", ".join(f"{swept[load]:.3f}" for load in loads[1:]) + " ps")

            # A point at or below the pin's own capacitance is no load that a
            # chip can add, and the sweep has no arrival there.
            missing = [point for point in points
                       if loads[0] < point < loads[-1] and point not in loads and point in swept]
            if not missing:
                return match.group(0)
            merged = sorted(loads + missing)
            for row in rows:
                known = dict(zip(loads, row))
                for point in missing:
                    anchor = min(loads[1:], key=lambda load: (abs(load - point), load))
                    known[point] = known[anchor] + swept[point] - swept[anchor]
                row[:] = [known[load] for load in merged]
            key = (name, tuple(merged))
            if key not in added:
                added[key] = f"{name}_loads{len(added)}"
            filled += 1
            text_rows = ",\\\n".join('"' + ",".join(number(value) for value in row) + '"' for row in rows)
            return f"{table}({added[key]}) {{\n values({text_rows});"

        body = re.sub(r"\b(cell_rise|cell_fall)\s*\((\w+)\)\s*\{\s*values\s*\((.*?)\)\s*;", fill, body, flags=re.S)
        pieces.append(text[position:start])
        pieces.append(body)
        position = end
    pieces.append(text[position:])
    result = "".join(pieces)

    definitions = "".join(
        f"  lu_table_template({new}) {{\n    variable_1 : input_net_transition;\n    variable_2 : total_output_net_capacitance;\n"
        f'    index_1("{",".join(number(value) for value in tables[name][0])}");\n'
        f'    index_2("{",".join(number(value) for value in merged)}");\n  }}\n'
        for (name, merged), new in added.items())
    first = re.search(r"\n\s*lu_table_template\(", result)
    if first is None:
        sys.exit("handoff: no table template in the model")
    result = result[:first.start() + 1] + definitions + result[first.start() + 1:]
    return result, filled, checked, worst, sorted(unswept)


def add_hold_margin(text, margin):
    """Every hold and removal constraint of the model, margin ps larger."""
    pieces = []
    position = 0
    count = 0
    for start, end, pin, related, kind, is_early in groups(text):
        if kind not in HOLDS:
            continue
        body, tables = re.subn(r"(\b(?:rise_constraint|fall_constraint)\s*\([^)]*\)\s*\{\s*values\s*\()(.*?)(\)\s*;)",
                               lambda match: match.group(1) + re.sub(NUMBER, lambda value: number(float(value.group(0)) + margin),
                                                                     match.group(2)) + match.group(3),
                               text[start:end], flags=re.S)
        if tables == 0:
            sys.exit(f"handoff: the {kind} group of pin {pin} has no constraint table")
        count += tables
        pieces.append(text[position:start])
        pieces.append(body)
        position = end
    pieces.append(text[position:])
    return "".join(pieces), count


def add_output_margin(text, margin):
    """Every late clock-to-output table of the model, margin ps larger."""
    if margin == 0:
        return text, 0
    pieces = []
    position = 0
    count = 0
    for start, end, pin, related, kind, is_early in groups(text):
        if kind not in ("rising_edge", "falling_edge") or is_early:
            continue
        body, tables = re.subn(r"(\b(?:cell_rise|cell_fall)\s*\([^)]*\)\s*\{.*?\bvalues\s*\()(.*?)(\)\s*;)",
                               lambda match: match.group(1) + re.sub(NUMBER, lambda value: number(float(value.group(0)) + margin),
                                                                     match.group(2)) + match.group(3),
                               text[start:end], flags=re.S)
        count += tables
        pieces.append(text[position:start])
        pieces.append(body)
        position = end
    pieces.append(text[position:])
    return "".join(pieces), count


def derate(args):
    early, late = derates(args.sdc)
    with open(args.model) as file:
        text = file.read()

    # The writer keeps an early and a late group for every delay arc, the
    # early one marked by an sdf_cond. A lone group would stand for both,
    # and no single factor suits it.
    pieces = []
    position = 0
    arcs = {}
    scaled_tables = 0
    for start, end, pin, related, kind, is_early in groups(text):
        if kind in CHECKS:
            continue
        if kind not in DELAYS:
            sys.exit(f"handoff: pin {pin} has a timing group of type {kind}, which has no rule here")
        arcs.setdefault((pin, related, kind), []).append("early" if is_early else "late")
        body, count = scale_values(text[start:end], early if is_early else late)
        if count == 0:
            sys.exit(f"handoff: the {kind} group of pin {pin} has no delay table")
        scaled_tables += count
        pieces.append(text[position:start])
        pieces.append(body)
        position = end
    pieces.append(text[position:])

    for (pin, related, kind), sides in sorted(arcs.items()):
        if sorted(sides) != ["early", "late"]:
            sys.exit(f"handoff: the {kind} arc from {related} to {pin} has groups {sides}, not one early and one late")
    if not arcs:
        sys.exit(f"handoff: no delay arc in {args.model}")
    result = "".join(pieces)

    # The sweep ran in the same session with the same derates, so its
    # arrivals compare with the scaled tables.
    result, filled, checked, worst, unswept = fill_loads(result, read_arrivals(args.loads), args.spread)
    if checked == 0:
        sys.exit(f"handoff: no clock-to-output table of {args.model} was held against the load sweep")
    result, margined = add_hold_margin(result, args.hold_margin)
    if margined == 0:
        sys.exit(f"handoff: no hold constraint in {args.model}")
    result, late_margined = add_output_margin(result, args.output_margin)
    if args.output_margin and late_margined == 0:
        sys.exit(f"handoff: no late clock-to-output table in {args.model}")

    note = (f"/* Delay arcs scaled by the block's derates (early {early:g}, late {late:g}), which the model writer "
            f"applies to its checks only. Clock-to-output tables hold every load point of the model, the dropped ones "
            f"put back from a load sweep. Hold and removal constraints carry a margin of {args.hold_margin:g} ps for "
            f"the input wires, and late clock-to-output tables {args.output_margin:g} ps. */\n")
    header = result.index("library")
    with open(args.out, "w") as file:
        file.write(result[:header] + note + result[header:])
    print(f"{args.out}: {len(arcs)} arcs, {scaled_tables} delay tables scaled by {early:g} and {late:g}; "
          f"{filled} clock-to-output tables filled in, {checked} of their points off the load sweep by an offset that varies "
          f"{worst:.3f} ps at most along a row; "
          f"{margined} hold tables {args.hold_margin:g} ps larger; "
          f"{late_margined} late clock-to-output tables {args.output_margin:g} ps larger"
          + (f"; as written, with no arrival in the sweep: {', '.join(unswept)}" if unswept else ""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    loads = commands.add_parser("loads", help="the external loads that the sweep sets on each output")
    loads.add_argument("--model", required=True, help="Liberty as the model writer left it")
    loads.set_defaults(run=list_loads)

    view = commands.add_parser("derate", help="the hand-off view from the written model")
    view.add_argument("--model", required=True, help="Liberty as the model writer left it")
    view.add_argument("--sdc", required=True, help="the constraints of the session, as the timer wrote them")
    view.add_argument("--loads", required=True, help="arrivals at the outputs over the load sweep")
    view.add_argument("--hold-margin", type=float, required=True, help="ps added to every hold and removal constraint")
    view.add_argument("--output-margin", type=float, required=True, help="ps added to every late clock-to-output table")
    view.add_argument("--spread", type=float, default=0.25,
                      help="ps by which the sweep less the model may vary along one row of a table")
    view.add_argument("--out", required=True)
    view.set_defaults(run=derate)

    args = parser.parse_args()
    args.run(args)


if __name__ == "__main__":
    main()
