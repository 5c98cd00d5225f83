#!/usr/bin/env python3
"""Functional ECO patch: from a routed netlist and a resynthesized one, the
smallest set of gate edits that gives every register, macro and output
port of the routed netlist the next state of the new one.

Both netlists are simulated on the same random states of their registers,
macros and inputs. An endpoint whose signature differs is mended at the
net that takes the fewest new gates: first at a shared term whose
replacement mends several endpoints at once, then at the endpoint itself.
New gates are copied from the new netlist up to nets whose signatures an
existing net already has. Gates left without loads are swept. The result is
a Tcl script of database edits and a report; equivalence is proved
afterwards, because a random signature is no proof."""

import argparse
import gzip
import hashlib
import random
import re
import sys

import numpy as np

WORDS = 256


# Liberty functions

def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            start = match.end()
            depth = 1
            index = start
            while depth > 0:
                brace = text.find("{", index)
                close = text.find("}", index)
                if brace != -1 and brace < close:
                    depth += 1
                    index = brace + 1
                else:
                    depth -= 1
                    index = close + 1
            body = text[start:index]
            kind = "comb"
            if "clock_gating_integrated_cell" in body:
                kind = "icg"
            elif re.search(r"\bff\s*\(", body):
                kind = "flop"
            elif re.search(r"\blatch\s*\(", body):
                kind = "latch"
            pins = {}
            for pin in re.finditer(r"\n\s*pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                chunk = body[pin.end():pin.end() + 4000]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", chunk)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", chunk.split("\n    pin")[0])
                pins[pin.group(1)] = (direction.group(1) if direction else "input",
                                      function.group(1) if function else None)
            cells[name] = {"kind": kind, "pins": pins}
    return cells


def parse_function(text):
    tokens = re.findall(r"[A-Za-z_][\w]*|[01]|[()!*+^&|']", text)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        token = tokens[position[0]]
        position[0] += 1
        return token

    def primary():
        token = take()
        if token == "!":
            node = ("not", primary())
        elif token == "(":
            node = expression()
            take()
        elif token in ("0", "1"):
            node = ("const", int(token))
        else:
            node = ("pin", token)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def conjunction():
        node = primary()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", "^", ")")):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, primary())
        return node

    def exclusive():
        node = conjunction()
        while peek() == "^":
            take()
            node = ("xor", node, conjunction())
        return node

    def expression():
        node = exclusive()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, exclusive())
        return node

    return expression()


PARSED = {}


def function_of(info, pin):
    text = info["pins"][pin][1]
    if text not in PARSED:
        PARSED[text] = parse_function(text)
    return PARSED[text]


def evaluate(node, inputs):
    kind = node[0]
    if kind == "pin":
        return inputs[node[1]]
    if kind == "const":
        return np.full(WORDS, ~np.uint64(0) if node[1] else np.uint64(0), dtype=np.uint64)
    if kind == "not":
        return ~evaluate(node[1], inputs)
    left = evaluate(node[1], inputs)
    right = evaluate(node[2], inputs)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


# structural Verilog

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\s*\[\d+\])?|\d+'[bh][0-9a-fA-F]+|\[\d+:\d+\]|[(),;.=]|\S")


def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return re.sub(r"\s+\[", "[", name)


class Netlist:
    def __init__(self, path):
        self.insts = {}
        self.ports = {}
        self.aliases = {}
        with open(path) as handle:
            text = re.sub(r"/\*.*?\*/", "", handle.read(), flags=re.S)
            text = re.sub(r"//[^\n]*", "", text)
        body = text[text.index(";", text.index("module")) + 1:text.rindex("endmodule")]
        for statement in self.statements(body):
            words = TOKEN.findall(statement)
            if not words:
                continue
            head = words[0]
            if head in ("input", "output", "inout", "wire"):
                width = None
                names = []
                for word in words[1:]:
                    if re.match(r"\[\d+:\d+\]", word):
                        width = [int(value) for value in word[1:-1].split(":")]
                    elif word not in (",",):
                        names.append(clean(word))
                if head in ("input", "output"):
                    for name in names:
                        if width:
                            low, high = min(width), max(width)
                            for bit in range(low, high + 1):
                                self.ports[f"{name}[{bit}]"] = head
                        else:
                            self.ports[name] = head
            elif head == "assign":
                self.aliases[clean(words[1])] = clean(words[3])
            else:
                cell = head
                name = clean(words[1])
                pins = {}
                for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\{[^{}]*\}|[^(){}]*?)\s*\)", statement):
                    if net.startswith("{"):
                        items = [item.strip() for item in net[1:-1].split(",")]
                        for bit, item in enumerate(reversed(items)):
                            pins[f"{pin}[{bit}]"] = clean(item)
                    elif net:
                        pins[pin] = clean(net)
                self.insts[name] = [cell, pins]

    @staticmethod
    def statements(body):
        buffer = []
        for line in body.split(";"):
            yield line


# signatures

class Design:
    def __init__(self, netlist, cells, seeds, constants, label):
        self.netlist = netlist
        self.cells = cells
        self.seeds = seeds
        self.constants = constants
        self.label = label
        self.build()

    def resolve(self, net):
        seen = 0
        while net in self.netlist.aliases and seen < 10:
            net = self.netlist.aliases[net]
            seen += 1
        return net

    def build(self):
        netlist = self.netlist
        self.driver = {}
        self.loads = {}
        for name, (cell, pins) in netlist.insts.items():
            info = self.cells.get(cell)
            if info is None:
                continue
            for pin, net in pins.items():
                direction = info["pins"].get(pin, ("input", None))[0]
                if direction == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        for alias, net in netlist.aliases.items():
            self.loads.setdefault(net, []).append(("=", alias))
        self.evaluate_all()

    def seed(self, key):
        """Random values of a source. Half the states are uniform. In the
        other half every bus (a port's or a register's bits) is drawn as a
        small number, as a number with every bit above the fourth set, or
        as a run of ones from bit 0 up to a random bit that is 0, so that
        exact matches of addresses, full counts and carries are met often."""
        if key not in self.seeds:
            name = key[1]
            match = re.fullmatch(r"(.*?)\[(\d+)\](.*)", name)
            bus, bit = (match.group(1) + match.group(3), int(match.group(2))) if match else (name, 0)
            digest = hashlib.sha256(repr(key).encode()).digest()
            generator = np.random.default_rng(int.from_bytes(digest[:8], "little"))
            value = generator.integers(0, 2 ** 63, size=WORDS, dtype=np.uint64) \
                ^ (generator.integers(0, 2 ** 63, size=WORDS, dtype=np.uint64) << np.uint64(1))
            bus_key = ("bus", key[0], bus)
            section = (WORDS // 8) * 64
            if bus_key not in self.seeds:
                digest = hashlib.sha256(repr(bus_key).encode()).digest()
                bus_generator = np.random.default_rng(int.from_bytes(digest[:8], "little"))
                self.seeds[bus_key] = (bus_generator.integers(0, 16, size=2 * section),
                                       bus_generator.integers(0, 33, size=2 * section))
            small, run = self.seeds[bus_key]
            free = np.unpackbits(value[WORDS // 2:].view(np.uint8), bitorder="little")
            bits = np.empty(4 * section, dtype=np.uint8)
            bits[:section] = (small[:section] >> bit) & 1 if bit < 4 else 0
            bits[section:2 * section] = 1 if bit >= 4 else (small[section:] >> bit) & 1
            ones = run < bit
            zero = run == bit
            tail = free[2 * section:]
            bits[2 * section:] = np.where(ones, 1, np.where(zero, 0, tail))
            value[WORDS // 2:] = np.packbits(bits, bitorder="little").view(np.uint64)
            self.seeds[key] = value
        return self.seeds[key]

    def source(self, net):
        """Signature of a net driven by no combinational gate, or None."""
        if net in self.constants:
            return self.constants[net]
        if re.fullmatch(r"1'b[01]", net):
            return np.full(WORDS, ~np.uint64(0) if net.endswith("1") else np.uint64(0), dtype=np.uint64)
        if self.netlist.ports.get(net) == "input":
            return self.seed(("port", net))
        if net not in self.driver:
            return np.zeros(WORDS, dtype=np.uint64)
        inst, pin = self.driver[net]
        cell = self.netlist.insts[inst][0]
        info = self.cells[cell]
        if info["kind"] == "flop":
            state = self.seed(("register", inst))
            return ~state if pin.startswith("QN") else state
        if info["kind"] in ("latch", "icg", "macro"):
            return self.seed(("output", f"{inst}/{pin}"))
        if cell.startswith("TIEHI"):
            return np.full(WORDS, ~np.uint64(0), dtype=np.uint64)
        if cell.startswith("TIELO"):
            return np.zeros(WORDS, dtype=np.uint64)
        return None

    def evaluate_all(self):
        self.signature = {}
        self.order = []
        sys.setrecursionlimit(100000)
        for net in list(self.driver) + [net for net, kind in self.netlist.ports.items() if kind == "input"]:
            self.value(net)

    def value(self, net):
        net = self.resolve(net)
        if net in self.signature:
            return self.signature[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.signature:
                stack.pop()
                continue
            fixed = self.source(current)
            if fixed is not None:
                self.signature[current] = fixed
                stack.pop()
                continue
            inst, pin = self.driver[current]
            cell, pins = self.netlist.insts[inst]
            info = self.cells[cell]
            pending = [self.resolve(pins[input_pin]) for input_pin, (direction, _) in info["pins"].items()
                       if direction == "input" and input_pin in pins
                       and self.resolve(pins[input_pin]) not in self.signature]
            if pending:
                stack.extend(pending)
                continue
            inputs = {}
            for input_pin, (direction, _) in info["pins"].items():
                if direction == "input":
                    if input_pin in pins:
                        inputs[input_pin] = self.signature[self.resolve(pins[input_pin])]
                    else:
                        inputs[input_pin] = np.zeros(WORDS, dtype=np.uint64)
            self.signature[current] = evaluate(function_of(info, pin), inputs)
            self.order.append(current)
            stack.pop()
        return self.signature[net]

    def support(self, net):
        """The registers, ports and macro pins that a net depends on."""
        net = self.resolve(net)
        if not hasattr(self, "supports"):
            self.supports = {}
        if net in self.supports:
            return self.supports[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.supports:
                stack.pop()
                continue
            if self.netlist.ports.get(current) == "input" or current not in self.driver:
                self.supports[current] = frozenset([("port", current)]) if current not in self.driver else frozenset()
                stack.pop()
                continue
            inst, pin = self.driver[current]
            cell, pins = self.netlist.insts[inst]
            kind = self.cells[cell]["kind"]
            if kind != "comb":
                self.supports[current] = frozenset([(kind, inst if kind == "flop" else f"{inst}/{pin}")])
                stack.pop()
                continue
            inputs = [self.resolve(input_net) for input_pin, input_net in pins.items() if input_pin != pin]
            pending = [item for item in inputs if item not in self.supports]
            if pending:
                stack.extend(pending)
                continue
            merged = frozenset()
            for item in inputs:
                merged = merged | self.supports[item]
            self.supports[current] = merged
            stack.pop()
        return self.supports[net]

    def endpoints(self, skip):
        points = {}
        for name, (cell, pins) in self.netlist.insts.items():
            info = self.cells.get(cell)
            if info is None or info["kind"] == "comb":
                continue
            for pin, net in pins.items():
                direction = info["pins"].get(pin, ("input", None))[0]
                if direction != "input" or pin in ("CLK", "SI", "SE") and info["kind"] == "flop":
                    continue
                if info["kind"] == "flop" and pin not in ("D", "SETN", "RESETN"):
                    continue
                if info["kind"] == "icg" and pin == "CLK":
                    continue
                if info["kind"] == "latch" and pin == "CLK":
                    continue
                key = f"{name}/{pin}"
                if any(re.fullmatch(pattern, key) for pattern in skip):
                    continue
                points[key] = self.resolve(net)
        for port, kind in self.netlist.ports.items():
            if kind == "output" and not any(re.fullmatch(pattern, port) for pattern in skip):
                points[port] = self.resolve(port)
        return points


def popcount(array):
    return int(np.unpackbits(array.view(np.uint8)).sum())


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--macro-lef", nargs="*", default=[])
    parser.add_argument("--zero", nargs="*", default=[], help="input ports held at 0")
    parser.add_argument("--skip", nargs="*", default=[], help="endpoints left out, as regular expressions")
    parser.add_argument("--prefix", default="eco")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--netlist", help="the patched netlist's edits, for a quick look")
    arguments = parser.parse_args()

    cells = read_liberty(arguments.liberty)
    read_macro_pins(arguments.macro_lef, cells)

    old = Netlist(arguments.old)
    new = Netlist(arguments.new)
    missing = sorted({cell for netlist in (old, new) for cell, _ in netlist.insts.values() if cell not in cells})
    physical = [cell for cell in missing if re.match(r"(TAPCELL|FILLER|DECAP)", cell)]
    unknown = [cell for cell in missing if cell not in physical]
    if unknown:
        sys.exit(f"eco_patch: no function for cells {unknown}")

    seeds = {}
    zero = np.zeros(WORDS, dtype=np.uint64)
    constants = {port: zero for port in arguments.zero}
    old_design = Design(old, cells, seeds, constants, "old")
    new_design = Design(new, cells, seeds, constants, "new")

    old_points = old_design.endpoints(arguments.skip)
    new_points = new_design.endpoints(arguments.skip)
    only_old = sorted(set(old_points) - set(new_points))
    added_points = sorted(set(new_points) - set(old_points))
    changed = sorted(key for key in set(old_points) & set(new_points)
                     if not np.array_equal(old_design.value(old_points[key]), new_design.value(new_points[key])))

    patch = Patch(old_design, new_design, arguments.prefix, arguments.skip)
    patch.add_registers(added_points)
    patch.mend(changed, new_points)
    patch.connect_registers(added_points)
    patch.sweep()
    patch.check(new_points)

    with open(arguments.report, "w") as report:
        report.write(f"# functional ECO from {arguments.old} to {arguments.new}, {WORDS * 64} random states\n")
        report.write(f"endpoints {len(old_points)} old, {len(new_points)} new, {len(changed)} changed, "
                     f"{len(added_points)} new, {len(only_old)} only in the old netlist\n")
        for key in only_old:
            report.write(f"only-old {key}\n")
        for key in changed:
            report.write(f"changed {key}\n")
        for line in patch.log:
            report.write(line + "\n")
        report.write(f"cells added {len(patch.added)}, removed {len(patch.removed)}, "
                     f"registers added {len(patch.registers)}, pins moved {len(patch.moves)}\n")
        for name, cell in patch.added:
            report.write(f"added {name} {cell}\n")
        for name, cell in patch.removed:
            report.write(f"removed {name} {cell}\n")
        for name, cell in patch.registers:
            report.write(f"clock {name} {patch.clock_source(name)}\n")
    with open(arguments.tcl, "w") as script:
        script.write(patch.tcl())
    print(f"eco_patch: {len(changed)} endpoints changed, {len(added_points)} new; cells added {len(patch.added)}, "
          f"removed {len(patch.removed)}, pins moved {len(patch.moves)}")


def read_macro_pins(paths, cells):
    """Pin directions of the macros, from their LEF."""
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for macro in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, flags=re.S | re.M):
            pins = {}
            for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1", macro.group(2), flags=re.S | re.M):
                direction = re.search(r"DIRECTION\s+(\w+)", pin.group(2))
                use = re.search(r"USE\s+(\w+)", pin.group(2))
                if use and use.group(1) in ("POWER", "GROUND"):
                    continue
                name = pin.group(1).replace("\\", "")
                pins[name] = ("output" if direction and direction.group(1) == "OUTPUT" else "input", None)
            cells[macro.group(1)] = {"kind": "macro", "pins": pins}


class Patch:
    def __init__(self, old, new, prefix, skip):
        self.old = old
        self.new = new
        self.prefix = prefix
        self.skip = skip
        self.added = []
        self.removed = []
        self.registers = []
        self.moves = []
        self.log = []
        self.realized = {}
        self.count = 0
        self.start_dead = self.dead_cells()
        self.refresh()

    def fresh(self, kind):
        self.count += 1
        return f"{self.prefix}_{kind}_{self.count}"

    def refresh(self):
        self.old.supports = {}
        self.old.signature = {}
        self.old.order = []
        self.old.evaluate_all()
        self.position = {net: index for index, net in enumerate(self.old.order)}
        self.by_signature = {}
        for net, signature in self.old.signature.items():
            if net in self.old.driver or self.old.netlist.ports.get(net) == "input":
                self.by_signature.setdefault(signature.tobytes(), []).append(net)
        self.points = self.old.endpoints(self.skip)
        self.point_keys = {}
        for key, net in self.points.items():
            self.point_keys.setdefault(net, []).append(key)

    def dead_cells(self):
        dead = set()
        for name, (cell, pins) in self.old.netlist.insts.items():
            info = self.old.cells.get(cell)
            if info is None or info["kind"] != "comb":
                continue
            outputs = [net for pin, net in pins.items() if info["pins"].get(pin, ("input",))[0] == "output"]
            if not outputs or all(not self.old.loads.get(net) and self.old.netlist.ports.get(net) != "output"
                                  for net in outputs):
                dead.add(name)
        return dead

    def fanout_nets(self, net):
        """Nets in the combinational fan-out of an old net."""
        seen = set()
        stack = [net]
        while stack:
            current = stack.pop()
            for inst, pin in self.old.loads.get(current, []):
                if inst == "=":
                    if pin not in seen:
                        seen.add(pin)
                        stack.append(pin)
                    continue
                cell, pins = self.old.netlist.insts[inst]
                info = self.old.cells.get(cell)
                if info is None or info["kind"] != "comb":
                    continue
                for output, (direction, _) in info["pins"].items():
                    if direction == "output" and output in pins and pins[output] not in seen:
                        seen.add(pins[output])
                        stack.append(pins[output])
        return seen

    def fanin(self, design, net, limit=20000):
        seen = set()
        stack = [design.resolve(net)]
        while stack and len(seen) < limit:
            current = stack.pop()
            if current in seen or current not in design.driver:
                continue
            seen.add(current)
            inst, pin = design.driver[current]
            cell, pins = design.netlist.insts[inst]
            if design.cells[cell]["kind"] != "comb":
                continue
            for input_pin, input_net in pins.items():
                if input_pin != pin:
                    stack.append(design.resolve(input_net))
        return seen

    def is_clock(self, net):
        for inst, pin in self.old.loads.get(net, []):
            if pin == "CLK":
                return True
        return False

    def lookup(self, signature, avoid, new_net=None):
        """An existing net with this signature. A net that is nearly always
        0 or 1 on these states tells too little, so it is copied instead."""
        ones = popcount(signature)
        if ones < WORDS * 64 // 20 or ones > WORDS * 64 - WORDS * 64 // 20:
            return self.source_net(signature, avoid)
        # Of equal nets, a register's own net comes first, then an input
        # port's buffer, and a repair buffer last, so that new loads stay off
        # the paths that repair has already worked on. An input port's own
        # net feeds its buffer alone.
        candidates = [net for net in self.by_signature.get(signature.tobytes(), [])
                      if net not in avoid and not self.is_clock(net) and net in self.old.driver]
        # Equal signatures over other registers are a coincidence: a net is
        # taken only where it depends on the same registers, ports and macro
        # pins as the new netlist's.
        if new_net is not None:
            wanted = self.new.support(new_net)
            candidates = [net for net in candidates if self.old.support(net) == wanted]
        if not candidates:
            return None
        return min(candidates, key=self.rank)

    def source_net(self, signature, avoid):
        """Of rare functions only a register's, a macro's or a tie's own
        net is taken, since two such signatures can agree by chance."""
        for net in self.by_signature.get(signature.tobytes(), []):
            if net in avoid or net not in self.old.driver:
                continue
            inst, _ = self.old.driver[net]
            if self.old.cells[self.old.netlist.insts[inst][0]]["kind"] != "comb":
                return net
        return None

    def rank(self, net):
        inst, _ = self.old.driver[net]
        cell, pins = self.old.netlist.insts[inst]
        if self.old.cells[cell]["kind"] != "comb":
            return 0
        if re.match(r"(BUF|HB|INV)", cell):
            return 1 if self.old.netlist.ports.get(pins.get("A")) == "input" else 3
        return 2

    def realize(self, net, avoid, dry=None):
        """An old-side net with the function of the new netlist's net, made
        by copying gates where no existing net has it. With dry, only counts
        the gates into the set."""
        net = self.new.resolve(net)
        if dry is None and net in self.realized:
            return self.realized[net]
        signature = self.new.value(net)
        existing = self.lookup(signature, avoid, net)
        if existing is not None:
            return existing
        if net not in self.new.driver:
            raise RuntimeError(f"no old net for the new netlist's source {net}")
        inst, pin = self.new.driver[net]
        cell, pins = self.new.netlist.insts[inst]
        info = self.new.cells[cell]
        if info["kind"] != "comb":
            raise RuntimeError(f"the new netlist's {inst}/{pin} ({cell}) has no counterpart")
        inputs = [(input_pin, pins[input_pin]) for input_pin, (direction, _) in info["pins"].items()
                  if direction == "input" and input_pin in pins]
        if dry is not None:
            if net not in dry:
                dry.add(net)
                for _, input_net in inputs:
                    self.realize(input_net, avoid, dry)
            return None
        connections = {input_pin: self.realize(input_net, avoid) for input_pin, input_net in inputs}
        name = self.fresh("cell")
        output = self.fresh("net")
        connections[pin] = output
        self.add_cell(name, cell, connections)
        self.old.signature[output] = signature
        self.by_signature.setdefault(signature.tobytes(), []).append(output)
        self.realized[net] = output
        return output

    def add_cell(self, name, cell, connections):
        self.old.netlist.insts[name] = [cell, dict(connections)]
        info = self.old.cells[cell]
        for pin, net in connections.items():
            if info["pins"].get(pin, ("input", None))[0] == "output":
                self.old.driver[net] = (name, pin)
            else:
                self.old.loads.setdefault(net, []).append((name, pin))
        self.added.append((name, cell))

    def move_load(self, inst, pin, net):
        cell, pins = self.old.netlist.insts[inst]
        previous = pins.get(pin)
        if previous is not None:
            self.old.loads[previous].remove((inst, pin))
        pins[pin] = net
        self.old.loads.setdefault(net, []).append((inst, pin))
        self.moves.append((inst, pin, previous, net))

    def resimulate(self, net, signature):
        """Old signatures with one net replaced, as a lookup."""
        values = {net: signature}
        affected = sorted(self.fanout_nets(net), key=lambda item: self.position.get(item, -1))
        for current in affected:
            if current not in self.old.driver:
                continue
            inst, pin = self.old.driver[current]
            cell, pins = self.old.netlist.insts[inst]
            info = self.old.cells[cell]
            inputs = {}
            for input_pin, (direction, _) in info["pins"].items():
                if direction == "input":
                    input_net = self.old.resolve(pins[input_pin]) if input_pin in pins else None
                    if input_net is None:
                        inputs[input_pin] = np.zeros(WORDS, dtype=np.uint64)
                    else:
                        inputs[input_pin] = values.get(input_net, self.old.signature.get(input_net))
            values[current] = evaluate(function_of(info, pin), inputs)
        return lambda item: values.get(self.old.resolve(item), self.old.signature.get(self.old.resolve(item)))

    def differs(self, key, new_points):
        return not np.array_equal(self.old.value(self.points[key]), self.new.value(new_points[key]))

    def mend(self, changed, new_points):
        remaining = [key for key in changed if self.differs(key, new_points)]
        while remaining:
            choice = self.best_term(remaining, new_points)
            if choice is None:
                break
            net, new_net, mended, cost = choice
            avoid = self.fanout_nets(net) | {net}
            replacement = self.realize(new_net, avoid)
            self.log.append(f"term {net} replaced by {replacement}, the new netlist's {new_net}: "
                            f"{len(mended)} endpoints mended with {cost} new gates")
            for inst, pin in list(self.old.loads.get(net, [])):
                if inst != "=":
                    self.move_load(inst, pin, replacement)
            self.refresh()
            remaining = [key for key in remaining if self.differs(key, new_points)]
        if remaining:
            raise RuntimeError(f"no term mends {remaining[:10]}")

    def best_term(self, remaining, new_points):
        """The old net whose replacement by a net of the new netlist mends the
        most endpoints with the fewest new gates. An endpoint's own net is a
        candidate too, so that every changed endpoint has one."""
        candidates = set()
        targets = set()
        for key in remaining:
            candidates |= self.fanin(self.old, self.points[key])
            candidates.add(self.old.resolve(self.points[key]))
            targets |= self.fanin(self.new, new_points[key])
        target_list = sorted(targets)
        matrix = np.stack([self.new.value(net) for net in target_list])
        remaining_set = set(remaining)
        best = None
        for net in sorted(candidates):
            if net not in self.old.driver or self.is_clock(net):
                continue
            signature = self.old.signature[net]
            distance = np.unpackbits((matrix ^ signature).view(np.uint8), axis=1).sum(axis=1)
            fanout = self.fanout_nets(net) | {net}
            keys = [key for item in fanout for key in self.point_keys.get(item, [])]
            for index in np.argsort(distance, kind="stable")[:4]:
                if distance[index] == 0 or distance[index] > WORDS * 64 // 4:
                    continue
                new_net = target_list[index]
                value = self.resimulate(net, self.new.value(new_net))
                mended = []
                for key in keys:
                    target = self.new.value(new_points[key]) if key in new_points else self.old.value(self.points[key])
                    if not np.array_equal(value(self.points[key]), target):
                        mended = None
                        break
                    if key in remaining_set:
                        mended.append(key)
                if not mended:
                    continue
                dry = set()
                self.realize(new_net, fanout, dry)
                cost = len(dry)
                score = (len(mended) / (cost + 1), len(mended), -cost)
                if best is None or score > best[0]:
                    best = (score, net, new_net, mended, cost)
        if best is None:
            return None
        return best[1:]

    def add_registers(self, added_points):
        names = sorted({key.split("/")[0] for key in added_points if "/" in key})
        for name in names:
            cell, pins = self.new.netlist.insts[name]
            connections = {}
            for pin, net in pins.items():
                if self.new.cells[cell]["pins"].get(pin, ("input", None))[0] == "output":
                    connections[pin] = self.fresh("net")
            self.add_cell(name, cell, connections)
            self.registers.append((name, cell))
        self.refresh()

    def connect_registers(self, added_points):
        for name, cell in self.registers:
            pins = self.new.netlist.insts[name][1]
            for pin, net in pins.items():
                direction = self.new.cells[cell]["pins"].get(pin, ("input", None))[0]
                if direction != "input" or pin == "CLK":
                    continue
                replacement = self.realize(net, set())
                self.move_load(name, pin, replacement)
                self.log.append(f"register {name}/{pin} takes the new netlist's {net} as {replacement}")
        self.refresh()

    def sweep(self):
        changed = True
        added_names = {name for name, _ in self.added}
        while changed:
            changed = False
            for name in sorted(self.dead_cells() - self.start_dead):
                cell, pins = self.old.netlist.insts[name]
                info = self.old.cells[cell]
                for pin, net in pins.items():
                    if (name, pin) in self.old.loads.get(net, []):
                        self.old.loads[net].remove((name, pin))
                    if info["pins"].get(pin, ("input",))[0] == "output":
                        self.old.driver.pop(net, None)
                del self.old.netlist.insts[name]
                if name in added_names:
                    self.added = [item for item in self.added if item[0] != name]
                else:
                    self.removed.append((name, cell))
                changed = True
        self.refresh()

    def check(self, new_points):
        bad = [key for key in new_points if key in self.points and self.differs(key, new_points)]
        missing = [key for key in new_points if key not in self.points]
        if bad or missing:
            raise RuntimeError(f"the patched netlist still differs at {bad[:10]}, lacks {missing[:10]}")
        self.log.append(f"patched signatures equal the new netlist's at all {len(new_points)} endpoints")

    def tcl(self):
        lines = ["# Functional ECO edits, written by scripts/eco_patch.py", ""]
        added_names = {name for name, _ in self.added}
        # The database keeps a hierarchical register name with its brackets
        # escaped, as read from Verilog.
        def database_name(name):
            return name.replace("[", "\\[").replace("]", "\\]") if "." in name else name
        for name, cell in self.added:
            lines.append(f"eco_cell {{{database_name(name)}}} {cell}")
        for name, cell in self.added:
            for pin, net in sorted(self.old.netlist.insts[name][1].items()):
                lines.append(f"eco_connect {{{database_name(name)}}} {pin} {{{net}}}")
        moved = []
        for inst, pin, _, _ in self.moves:
            if inst not in added_names and inst in self.old.netlist.insts and (inst, pin) not in moved:
                moved.append((inst, pin))
        for inst, pin in moved:
            lines.append(f"eco_move {{{inst}}} {pin} {{{self.old.netlist.insts[inst][1][pin]}}}")
        for name, cell in self.removed:
            lines.append(f"eco_remove {{{name}}}")
        for name, cell in self.registers:
            lines.append(f"eco_clock {{{database_name(name)}}} {{{self.clock_source(name)}}}")
        return "\n".join(lines) + "\n"

    def clock_source(self, name):
        """The port or clock gate that clocks a register of the new netlist."""
        net = self.new.netlist.insts[name][1]["CLK"]
        for _ in range(20):
            net = self.new.resolve(net)
            if self.new.netlist.ports.get(net) == "input":
                return net
            inst, pin = self.new.driver[net]
            cell, pins = self.new.netlist.insts[inst]
            if self.new.cells[cell]["kind"] == "icg":
                return inst
            net = pins.get("A")
        raise RuntimeError(f"no clock source for {name}")


if __name__ == "__main__":
    main()
