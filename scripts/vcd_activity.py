#!/usr/bin/env python3
"""Activity of every driver pin and input port in each window, from a VCD of the netlists' nets."""

import argparse
import gzip
import re
import sys

SCALES = {"s": 10**15, "ms": 10**12, "us": 10**9, "ns": 10**6, "ps": 10**3, "fs": 1}


def fail(text):
    sys.exit(f"vcd_activity: {text}")


def read_liberty(paths):
    """{cell: ({output pin: is a bus}, clock pins)}."""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        bus = False
        with opener(path, "rt") as stream:
            for line in stream:
                found = re.match(r'\s*(cell|pin|bus)\s*\(\s*"?([^")\s]+)"?\s*\)', line)
                if found:
                    if found[1] == "cell":
                        cell = found[2]
                        cells.setdefault(cell, ({}, set()))
                    elif cell and not (found[1] == "pin" and bus and found[2].startswith(pin + "[")):
                        pin, bus = found[2], found[1] == "bus"
                    continue
                if cell and pin and re.match(r"\s*direction\s*:\s*\"?output", line):
                    cells[cell][0][pin] = bus
                elif cell and pin and re.match(r"\s*clock\s*:\s*\"?true", line):
                    cells[cell][1].add(pin)
    return cells


def read_netlist(path):
    """{module: (input ports {name: width or 0}, [(master, instance, {pin: [nets, MSB first]})])}."""
    with open(path) as netlist:
        text = netlist.read()
    modules = {}
    for match in re.finditer(r"^module\s+(\S+)\s*\((.*?)^endmodule", text, re.M | re.S):
        name, body = match.groups()
        inputs = {}
        instances = []
        for statement in body.split(";"):
            statement = statement.strip()
            port = re.match(r"input\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)$", statement)
            if port:
                inputs[port[3]] = abs(int(port[1]) - int(port[2])) + 1 if port[1] else 0
                continue
            if not statement or re.match(r"(output|inout|wire|assign)\b", statement):
                continue
            cell = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
            if cell:
                pins = {}
                for pin, value in re.findall(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^)]*?)\s*\)", cell[3]):
                    nets = [net.strip().lstrip("\\") for net in value.strip("{}").split(",")]
                    pins[pin] = [net for net in nets if net]
                instances.append((cell[1], cell[2].lstrip("\\"), pins))
        modules[name] = (inputs, instances)
    if not modules:
        fail(f"{path} holds no module")
    return modules


def read_header(vcd):
    """The timescale in fs and {hierarchical name: (code, lowest bit, width)}."""
    scale = None
    names = {}
    scopes = []
    words = []
    for line in vcd:
        words += line.split()
        if not words or words[-1] != "$end":
            continue
        keyword = words[0]
        if keyword == "$timescale":
            amount = re.match(r"(\d+)\s*(s|ms|us|ns|ps|fs)$", " ".join(words[1:-1]))
            if not amount:
                fail(f"timescale {' '.join(words[1:-1])} not understood")
            scale = int(amount[1]) * SCALES[amount[2]]
        elif keyword == "$scope":
            scopes.append(words[2])
        elif keyword == "$upscope":
            scopes.pop()
        elif keyword == "$var":
            width, code, reference = int(words[2]), words[3], words[4]
            bounds = re.match(r"\[(\d+)(?::(\d+))?\]$", words[5]) if len(words) > 6 else None
            low = min(int(bounds[1]), int(bounds[2] or bounds[1])) if bounds else 0
            names[".".join(scopes + [reference])] = (code, low, width)
        elif keyword == "$enddefinitions":
            break
        words = []
    if scale is None:
        fail("the VCD states no timescale")
    return scale, names


class Signal:
    """The last known value of one VCD code, and per bit its toggles and time high in the window."""

    def __init__(self, width):
        self.width = width
        self.value = 0
        self.known = 0
        self.start(0)

    def start(self, time):
        self.since = [time] * self.width
        self.toggles = [0] * self.width
        self.high = [0] * self.width
        self.rises = 0

    def change(self, text, time, counting):
        # Unknown bits keep their last known value.
        text = text.lower()
        text = text.rjust(self.width, text[0] if text[0] in "xz" else "0")[-self.width:]
        ones = int(text.replace("x", "0").replace("z", "0"), 2)
        fresh = int(text.replace("0", "1").replace("x", "0").replace("z", "0"), 2)
        new = (self.value & ~fresh) | (ones & fresh)
        moved = (self.value ^ new) & self.known
        if counting:
            if self.width == 1 and moved and new:
                self.rises += 1
            while moved:
                low = moved & -moved
                bit = low.bit_length() - 1
                if self.value & low:
                    self.high[bit] += time - self.since[bit]
                self.since[bit] = time
                self.toggles[bit] += 1
                moved ^= low
        self.value = new
        self.known |= fresh

    def close(self, time):
        high = list(self.high)
        for bit in range(self.width):
            if self.value >> bit & 1:
                high[bit] += time - self.since[bit]
        return self.toggles, high, self.rises


def measure(path, edges, codes):
    """[{code: (toggles, time high, rises)}] for each window (start, end) in the dump's steps."""
    signals = {code: Signal(width) for code, width in codes.items()}
    results = [None] * len(edges)
    current = None
    with open(path) as vcd:
        read_header(vcd)
        time = 0
        for line in vcd:
            first = line[:1]
            if first == "#":
                time = int(line[1:])
                if current is not None and time > edges[current][1]:
                    results[current] = {code: signal.close(edges[current][1]) for code, signal in signals.items()}
                    current = None
                if current is None:
                    for index, (start, end) in enumerate(edges):
                        if results[index] is None and time <= end:
                            current = index
                            for signal in signals.values():
                                signal.start(start)
                            break
                continue
            if first in ("b", "B"):
                text, code = line[1:].split()
            elif first in ("0", "1", "x", "X", "z", "Z"):
                text, code = first, line[1:].strip()
            else:
                continue
            signal = signals.get(code)
            if signal is not None:
                signal.change(text, time, current is not None and time > edges[current][0])
    if current is not None:
        results[current] = {code: signal.close(edges[current][1]) for code, signal in signals.items()}
    return results


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--vcd", required=True)
    parser.add_argument("--scope", required=True, help="the design's instance in the VCD, such as tb.dut")
    parser.add_argument("--clock", required=True, help="the clock port whose cycles the activities count")
    parser.add_argument("--windows", required=True, help="file of lines: window, from and to in ns")
    parser.add_argument("--netlist", required=True, help="netlist of the top")
    parser.add_argument("--block", action="append", default=[], metavar="MODULE=NETLIST",
                        help="netlist of a hardened block, dumped under each of its instances")
    parser.add_argument("--liberty", nargs="+", required=True, help="the cells' Liberty, for their outputs")
    parser.add_argument("--macro", action="append", default=[], help="master of a memory macro")
    parser.add_argument("--out", required=True, help="prefix of the tables written for each window")
    args = parser.parse_args()

    windows = []
    with open(args.windows) as stream:
        for line in stream.read().splitlines():
            fields = line.split()
            if len(fields) != 3 or not 0 <= float(fields[1]) < float(fields[2]):
                fail(f"unreadable window line: {line}")
            windows.append((fields[0], float(fields[1]), float(fields[2])))
    library = read_liberty(args.liberty)
    top = read_netlist(args.netlist)
    blocks = {}
    for entry in args.block:
        module, path = entry.split("=", 1)
        found = read_netlist(path)
        if module not in found:
            fail(f"{path} has no module {module}")
        blocks[module] = found[module]
    tops = [name for name in top if name not in blocks]
    if len(tops) != 1:
        fail(f"{args.netlist} holds {len(tops)} top modules")
    inputs, cells = top[tops[0]]
    with open(args.vcd) as vcd:
        scale, names = read_header(vcd)

    def var(scope, net):
        """(code, bit, width) of a net in a scope of the dump."""
        indexed = re.match(r"(.*)\[(\d+)\]$", net)
        if f"{scope}.{net}" in names:
            code, low, width = names[f"{scope}.{net}"]
            return code, 0, width
        if indexed and f"{scope}.{indexed[1]}" in names:
            code, low, width = names[f"{scope}.{indexed[1]}"]
            return code, int(indexed[2]) - low, width
        return None

    # each output pin of a cell follows its net, a block's under its instance
    levels = [("", args.scope, cells)]
    for master, instance, _ in cells:
        if master in blocks:
            levels.append((f"{instance}/", f"{args.scope}.{instance}", blocks[master][1]))
    targets = []
    missing = []
    macros = []
    for prefix, scope, level_cells in levels:
        for master, instance, pins in level_cells:
            if master in blocks:
                continue
            if master not in library:
                fail(f"no Liberty for {master}")
            outputs, clocks = library[master]
            escaped = instance.replace("[", "\\[").replace("]", "\\]")
            for pin, is_bus in outputs.items():
                nets = pins.get(pin, [])
                for place, net in enumerate(nets):
                    label = f"{pin}[{len(nets) - 1 - place}]" if is_bus else pin
                    found = var(scope, net)
                    if found is None:
                        missing.append(f"{prefix}{instance}/{label}")
                    else:
                        targets.append(("pin", f"{prefix}{escaped}/{label}", found))
            if master in args.macro:
                clock_nets = [pins.get(pin, []) for pin in clocks]
                if len(clock_nets) != 1 or len(clock_nets[0]) != 1 or var(scope, clock_nets[0][0]) is None:
                    fail(f"the clock of the macro {prefix}{instance} is not in the VCD")
                macros.append((f"{prefix}{instance}", var(scope, clock_nets[0][0])))
    for port, width in inputs.items():
        found = var(args.scope, port)
        if found is None:
            fail(f"the input {port} is not in the VCD")
        code, low, _ = found
        targets += [("port", f"{port}[{bit}]" if width else port, (code, bit - low if width else 0, found[2]))
                    for bit in range(width or 1)]
    if missing:
        fail(f"{len(missing)} driver pins have no net in the VCD, among them {', '.join(missing[:4])}")
    clock = var(args.scope, args.clock)
    if clock is None:
        fail(f"the clock {args.clock} is not in the VCD")

    codes = {code: width for _, _, (code, _, width) in targets}
    codes |= {clock[0]: clock[2]} | {found[0]: found[2] for _, found in macros}
    # one pass over the dump, each span once and in order of time
    edges = [(round(start * 1e6 / scale), round(end * 1e6 / scale)) for _, start, end in windows]
    spans = sorted(set(edges))
    if any(later[0] < earlier[1] for earlier, later in zip(spans, spans[1:])):
        fail("the windows overlap")
    measured = dict(zip(spans, measure(args.vcd, spans, codes)))
    results = [measured[edge] for edge in edges]

    for (name, start, end), (first, last), found in zip(windows, edges, results):
        if found is None:
            fail(f"the VCD does not reach the {name} window")
        cycles = found[clock[0]][2]
        if cycles == 0:
            fail(f"{args.clock} does not run in the {name} window")
        with open(f"{args.out}{name}.activity.tsv", "w") as table:
            table.write(f"# {name} window, {start} to {end} ns, {cycles} cycles of {args.clock}\n")
            for kind, target, (code, bit, _) in targets:
                toggles, high, _ = found[code]
                table.write(f"{kind}\t{target}\t{toggles[bit] / cycles:.6g}\t{high[bit] / (last - first):.6g}\n")
        with open(f"{args.out}{name}.macros.tsv", "w") as table:
            table.write("instance\taccess_share\n")
            for instance, (code, _, _) in macros:
                table.write(f"{instance}\t{found[code][2] / cycles:.4f}\n")
        print(f"activity, {name} window: {start} to {end} ns, {cycles} cycles, {len(targets)} pins and ports")


if __name__ == "__main__":
    main()
