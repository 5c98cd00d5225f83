#!/usr/bin/env python3
"""Repair cells of a final netlist by the paths that they serve, as an RST table."""

import argparse
import collections
import re
import sys

from instance_classes import classify

REPAIR = ("setup repair", "slew/capacitance/fanout/wire repair", "hold repair")
COLUMNS = {"setup repair": "setup", "slew/capacitance/fanout/wire repair": "slew", "hold repair": "hold"}
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|ASYNC_DFF)")

STATEMENT = re.compile(r"\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
DECLARATION = re.compile(r"\s*(input|output|wire)\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.+?)\s*$", re.S)
ASSIGN = re.compile(r"\s*assign\s+(\S+)\s*=\s*(\S+)\s*$")


def read_directions(paths):
    """Output pins of every LEF macro."""
    outputs = collections.defaultdict(set)
    known = set()
    for path in paths:
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if words[:1] == ["MACRO"] and len(words) > 1:
                    macro = words[1]
                    known.add(macro)
                elif words[:1] == ["PIN"] and macro and len(words) > 1:
                    pin = words[1]
                elif words[:1] == ["DIRECTION"] and macro and pin:
                    if words[1] in ("OUTPUT", "INOUT"):
                        outputs[macro].add(re.sub(r"\[\d+\]$", "", pin))
                elif words[:1] == ["END"] and len(words) > 1 and words[1] == pin:
                    pin = None
    return known, outputs


def bits(text, widths):
    """Single-bit nets of a connection, most significant first."""
    text = text.strip()
    if text.startswith("{"):
        if not text.endswith("}"):
            raise ValueError(f"concatenation not understood: {text[:60]}")
        return [net for part in text[1:-1].split(",") for net in bits(part, widths)]
    if not text:
        return []
    if re.match(r"^\d+'[bh]", text):
        return ["constant"]
    name = text.replace("\\", "").strip()
    match = re.match(r"^(\S+?)\s*\[(\d+)\s*:\s*(\d+)\]$", name)
    if match:
        high, low = int(match.group(2)), int(match.group(3))
        step = -1 if high >= low else 1
        return [f"{match.group(1)}[{index}]" for index in range(high, low + step, step)]
    if name in widths:
        high, low = widths[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]
    return [name]


def read_netlist(path, known, outputs):
    """Instances with their input and output nets, and the ports."""
    text = open(path).read()
    text = re.sub(r"//[^\n]*", "", text)
    modules = re.findall(r"\bmodule\s+(\w+)", text)
    if len(modules) != 1:
        raise ValueError(f"{path}: {len(modules)} modules, one expected")
    body = text[text.index(";", text.index("module")) + 1:text.rindex("endmodule")]
    widths = {}
    ports = {"input": set(), "output": set()}
    aliases = []
    instances = {}
    for number, statement in enumerate(body.split(";")):
        if not statement.strip():
            continue
        declaration = DECLARATION.match(statement)
        if declaration:
            kind, _, high, low, names = declaration.groups()
            for name in names.split(","):
                name = name.strip().replace("\\", "")
                if high is not None:
                    widths[name] = (int(high), int(low))
                if kind in ports:
                    ports[kind].update(bits(name, widths))
            continue
        assign = ASSIGN.match(statement)
        if assign:
            aliases.append((bits(assign.group(1), widths), bits(assign.group(2), widths)))
            continue
        match = STATEMENT.match(statement)
        if not match:
            raise ValueError(f"{path}: statement {number} not understood: {statement.strip()[:80]}")
        master, name, connections = match.groups()
        if master not in known:
            raise ValueError(f"{path}: {name} is a {master}, which no LEF given has")
        pins_in, pins_out = [], []
        for pin, net in CONNECTION.findall(connections):
            side = pins_out if pin in outputs[master] else pins_in
            side.extend((pin, bit) for bit in bits(net, widths))
        instances[name.replace("\\", "")] = (master, pins_in, pins_out)
    return instances, ports, aliases


def group(name, pin=None, depth=None):
    """A register or pin group: the name without bit indices, cut to depth levels."""
    name = re.sub(r"\[\d+\]", "[]", name)
    name = name.split("$")[0]
    levels = name.split(".")
    if depth and len(levels) > depth:
        name = ".".join(levels[:depth]) + ".*"
    return name + ("/" + re.sub(r"\[\d+\]$", "", pin) if pin else "")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", action="extend", required=True)
    parser.add_argument("--title", required=True)
    parser.add_argument("--rows", type=int, default=20)
    parser.add_argument("--eco-prefix")
    parser.add_argument("--depth", type=int, help="hierarchy levels kept in a group's name")
    args = parser.parse_args()

    try:
        known, outputs = read_directions(args.lef)
        instances, ports, aliases = read_netlist(args.netlist, known, outputs)
    except (OSError, ValueError) as error:
        print(f"repair-cones: {error}", file=sys.stderr)
        return 1

    driver = {}
    loads = collections.defaultdict(list)
    for name, (master, pins_in, pins_out) in instances.items():
        for pin, net in pins_out:
            driver[net] = (name, pin)
        for pin, net in pins_in:
            loads[net].append((name, pin))
    for targets, sources in aliases:
        if len(targets) != len(sources):
            print(f"repair-cones: assign of {len(sources)} bits to {len(targets)}", file=sys.stderr)
            return 1
        for target, source in zip(targets, sources):
            loads[source].append(("port", target))

    classes = {}
    for name, (master, _, _) in instances.items():
        label, _ = classify(name, master, args.eco_prefix)
        if label is None:
            print(f"repair-cones: {name} ({master}) has no class", file=sys.stderr)
            return 1
        classes[name] = label

    def end_group(name, pin):
        sequential = SEQUENTIAL.match(instances[name][0])
        return group(name, None if sequential else pin, args.depth)

    def is_end(name):
        master = instances[name][0]
        return "_ASAP7_" not in master or SEQUENTIAL.match(master) or classes[name] == "tie cells"

    def ends_after(net):
        found = collections.Counter()
        seen = set()
        stack = [net]
        while stack:
            net = stack.pop()
            if net in ports["output"]:
                found["port " + group(net)] += 1
            for name, pin in loads.get(net, []):
                if name == "port":
                    found["port " + group(pin)] += 1
                    continue
                if (name, pin) in seen:
                    continue
                seen.add((name, pin))
                if is_end(name):
                    found[end_group(name, pin)] += 1
                    continue
                stack.extend(out for _, out in instances[name][2])
        return found

    def starts_before(net):
        found = collections.Counter()
        seen = set()
        stack = [net]
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in ports["input"]:
                found["port " + group(net)] += 1
                continue
            if net == "constant" or net not in driver:
                found["undriven"] += 1
                continue
            name, pin = driver[net]
            if is_end(name):
                found[end_group(name, pin)] += 1
                continue
            stack.extend(source for _, source in instances[name][1])
        return found

    paths = collections.defaultdict(collections.Counter)
    for name, label in classes.items():
        if label not in REPAIR:
            continue
        _, pins_in, pins_out = instances[name]
        if not pins_in or not pins_out:
            print(f"repair-cones: {name} has no input or no output", file=sys.stderr)
            return 1
        before = starts_before(pins_in[0][1])
        after = ends_after(pins_out[0][1])
        if not before or not after:
            print(f"repair-cones: {name} leads from or to nothing", file=sys.stderr)
            return 1
        start = before.most_common(1)[0][0]
        end = after.most_common(1)[0][0]
        paths[(start, end)][COLUMNS[label]] += 1

    ranked = sorted(paths.items(), key=lambda item: (-sum(item[1].values()), item[0]))
    shown = ranked[:args.rows]
    rest = collections.Counter()
    for _, counts in ranked[args.rows:]:
        rest.update(counts)
    total = collections.Counter()
    for _, counts in ranked:
        total.update(counts)
    rows = [(start, end, counts) for (start, end), counts in shown]
    if rest:
        rows.append((f"{len(ranked) - args.rows} other paths", "", rest))
    rows.append(("all", "", total))

    header = ("From", "To", "Setup", "Slew", "Hold", "All")
    table = [(start, end, *(f"{counts[key]:,}" for key in ("setup", "slew", "hold")),
              f"{sum(counts.values()):,}") for start, end, counts in rows]
    widths = [max(len(header[index]), *(len(row[index]) for row in table)) for index in range(6)]
    rule = " ".join("=" * width for width in widths)
    print(args.title)
    print("=" * len(args.title))
    print()
    print(rule)
    print(" ".join(text.ljust(width) if index < 2 else text.rjust(width)
                   for index, (text, width) in enumerate(zip(header, widths))))
    print(rule)
    for row in table:
        print(" ".join(text.ljust(width) if index < 2 else text.rjust(width)
                       for index, (text, width) in enumerate(zip(row, widths))))
    print(rule)
    return 0


if __name__ == "__main__":
    sys.exit(main())
