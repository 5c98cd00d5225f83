#!/usr/bin/env python3
"""Floorplan and scan targets of the placed lane, and the spare cells of either level, from a DEF and the flow's settings."""

import argparse
import re
import sys
import tomllib
from pathlib import Path

# targets of the specification
UTILIZATION_PCT = 54.0
UTILIZATION_TOLERANCE = 2.0
ASPECT = 1.3
ASPECT_TOLERANCE = 0.02
CHAINS = 4
CHAIN_SPREAD = 0.10
# banks from west to east
BANK_ORDER = ["s0a", "s1a", "t0", "t1", "s0b", "s1b"]

# The port group starts 2 um inside the north-east corner, and any larger
# gap means the group has moved off the end that faces the crossbar.
PIN_CORNER_GAP_UM = 5.0

# The read data pins sit at the low end of the macro's pin edge in the
# abstract. Pairs are turned so that they come out at the north end of the
# channel, next to the datapath.
READ_DATA_PINS = "rd_out"


SPARE_PREFIX = "spare_"

# DEF orientations by their database names
ORIENTS = {"R0": "N", "R180": "S", "MY": "FN", "MX": "FS", "R90": "W", "R270": "E", "MXR90": "FW", "MYR90": "FE"}


class Failed(Exception):
    pass


def is_spare(name):
    return name.replace("\\", "").startswith(SPARE_PREFIX)


# LEF: sizes of every master, pins of the blocks
def read_lef(paths):
    masters = {}
    for path in paths:
        name = None
        pin = None
        layer = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"size": None, "class": "", "pins": {}}
            elif name is None:
                continue
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
            elif words[0] == "SIZE" and pin is None:
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "CLASS" and pin is None:
                masters[name]["class"] = " ".join(w for w in words[1:] if w != ";")
            elif words[0] == "PIN":
                pin = words[1]
                masters[name]["pins"][pin] = {"use": "SIGNAL", "direction": "INPUT", "rects": []}
            elif pin is not None and words[0] == "DIRECTION":
                masters[name]["pins"][pin]["direction"] = words[1]
            elif pin is not None and words[0] == "USE":
                masters[name]["pins"][pin]["use"] = words[1]
            elif pin is not None and words[0] == "LAYER":
                layer = words[1]
            elif pin is not None and words[0] == "RECT":
                x1, y1, x2, y2 = (float(value) for value in words[1:5])
                masters[name]["pins"][pin]["rects"].append((layer, x1, y1, x2, y2))
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return masters


# DEF: outline, rows, components, pins, blockages and nets
def statements(text):
    for statement in text.split(";"):
        statement = " ".join(statement.split())
        if statement.startswith("- "):
            yield statement[2:]


def read_def(path):
    text = Path(path).read_text()
    design = {}

    match = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    if not match:
        raise Failed(f"{path}: no UNITS line")
    design["dbu"] = int(match.group(1))

    match = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    if not match:
        raise Failed(f"{path}: no rectangular DIEAREA")
    design["die"] = tuple(int(value) for value in match.groups())

    design["rows"] = []
    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, _, count_x, count_y, step_x, step_y = match.groups()
        design["rows"].append((int(x), int(y), int(count_x), int(count_y), int(step_x), int(step_y)))

    sections = {}
    for match in re.finditer(r"^(COMPONENTS|PINS|BLOCKAGES|SPECIALNETS|NETS) \d+ ;(.*?)^END \1", text, re.M | re.S):
        sections[match.group(1)] = match.group(2)
    for name in ("COMPONENTS", "PINS", "NETS"):
        if name not in sections:
            raise Failed(f"{path}: no {name} section")

    design["components"] = {}
    for statement in statements(sections["COMPONENTS"]):
        words = statement.split()
        match = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        place = (match.group(1), int(match.group(2)), int(match.group(3)), match.group(4)) if match else None
        design["components"][words[0]] = {"master": words[1], "place": place}

    design["pins"] = {}
    for statement in statements(sections["PINS"]):
        name = statement.split()[0]
        use = re.search(r"\+ USE (\S+)", statement)
        layers = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        design["pins"][name] = {
            "use": use.group(1) if use else "SIGNAL",
            "shapes": [(layer, *(int(value) for value in box)) for layer, *box in layers],
            "place": (int(place.group(2)), int(place.group(3)), place.group(4)) if place else None,
        }

    design["blockages"] = []
    for statement in statements(sections.get("BLOCKAGES", "")):
        if statement.startswith("PLACEMENT"):
            for box in re.findall(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement):
                design["blockages"].append(tuple(int(value) for value in box))

    wire = r"(?:ROUTED|NEW|FIXED|COVER|SHIELD|NOSHIELD|RECT|POLYGON) (M\d+)"
    design["special_layers"] = set(re.findall(wire, sections.get("SPECIALNETS", "")))

    # net: connections before the first '+', wiring after it
    design["nets"] = {}
    design["net_layers"] = set()
    for statement in statements(sections["NETS"]):
        name, _, rest = statement.partition(" ")
        connections, _, wiring = rest.partition(" + ")
        design["nets"][name] = re.findall(r"\( (\S+) (\S+) \)", connections)
        design["net_layers"].update(re.findall(wire, wiring))
    return design


# geometry
def transform(box, orient, width, height):
    """A rectangle of a master, in microns, placed with its orientation."""
    x1, y1, x2, y2 = box
    corners = [(x1, y1), (x2, y2)]
    if orient in ("N", "R0"):
        moved = corners
    elif orient in ("S", "R180"):
        moved = [(width - x, height - y) for x, y in corners]
    elif orient in ("FN", "MY"):
        moved = [(width - x, y) for x, y in corners]
    elif orient in ("FS", "MX"):
        moved = [(x, height - y) for x, y in corners]
    elif orient in ("E", "R270"):
        moved = [(y, width - x) for x, y in corners]
    elif orient in ("W", "R90"):
        moved = [(height - y, x) for x, y in corners]
    elif orient in ("FE", "MYR90"):
        moved = [(height - y, width - x) for x, y in corners]
    elif orient in ("FW", "MXR90"):
        moved = [(y, x) for x, y in corners]
    else:
        raise Failed(f"unknown orientation {orient}")
    (a, b), (c, d) = moved
    return min(a, c), min(b, d), max(a, c), max(b, d)


def placed_size(master, orient):
    width, height = master["size"]
    return (height, width) if orient in ("E", "W", "FE", "FW") else (width, height)


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def layer_number(layer):
    match = re.fullmatch(r"M(\d+)", layer)
    if not match:
        raise Failed(f"layer {layer} is not a metal of the kit")
    return int(match.group(1))


def summary(misses, shown=5):
    text = "; ".join(misses[:shown])
    return text + f" ({len(misses)} in all)" if len(misses) > shown else text


def flow_setting(script, pattern, what):
    match = re.search(pattern, script, re.M)
    if not match:
        raise Failed(f"the floorplan script sets no {what}")
    return match.groups()


# the lane as placed
class Lane:
    def __init__(self, design, masters):
        self.design = design
        self.masters = masters
        self.dbu = design["dbu"]
        missing = sorted({c["master"] for c in design["components"].values()} - masters.keys())
        if missing:
            raise Failed(f"no LEF for {len(missing)} masters, such as {missing[0]}")
        unplaced = [name for name, c in design["components"].items() if c["place"] is None]
        if unplaced:
            raise Failed(f"{len(unplaced)} components are not placed, such as {unplaced[0]}")

    def box(self, name):
        component = self.design["components"][name]
        master = self.masters[component["master"]]
        _, x, y, orient = component["place"]
        width, height = placed_size(master, orient)
        return (x / self.dbu, y / self.dbu, x / self.dbu + width, y / self.dbu + height)

    def kind(self, name):
        master = self.masters[self.design["components"][name]["master"]]
        if master["class"] == "BLOCK":
            return "macro"
        if master["class"] == "CORE WELLTAP":
            return "tap"
        if master["class"] == "CORE SPACER" or self.design["components"][name]["master"].startswith("DECAP"):
            return "fill"
        return "cell"

    def macros(self):
        return sorted((n for n in self.design["components"] if self.kind(n) == "macro"), key=lambda n: self.box(n)[0])

    def row_height(self):
        heights = sorted({y for _, y, *_ in self.design["rows"]})
        if len(heights) < 2:
            raise Failed("the DEF has too few rows to give their height")
        return min(b - a for a, b in zip(heights, heights[1:])) / self.dbu

    def is_legal(self, cells):
        starts = {y for _, y, *_ in self.design["rows"]}
        return all(self.design["components"][name]["place"][2] in starts for name in cells)

    def core(self):
        """Bounding box of the rows, the top row with its own height."""
        rows = self.design["rows"]
        if not rows:
            raise Failed("the DEF has no rows")
        row_height = self.row_height() * self.dbu
        x1 = min(x for x, *_ in rows)
        y1 = min(y for _, y, *_ in rows)
        x2 = max(x + count_x * step_x for x, _, count_x, _, step_x, _ in rows)
        y2 = max(y + max(count_y - 1, 0) * step_y for _, y, _, count_y, _, step_y in rows) + row_height
        return x1 / self.dbu, y1 / self.dbu, x2 / self.dbu, y2 / self.dbu


def check_utilization(lane, floorplan_script):
    (target,) = flow_setting(floorplan_script, r"^set utilization ([0-9.]+)", "utilization")
    (growth,) = flow_setting(floorplan_script, r"^set growth ([0-9.]+)", "growth allowance")
    if abs(float(target) * 100 - UTILIZATION_PCT) > 1e-6:
        raise Failed(f"the flow plans {float(target) * 100:.1f}% against the specification's {UTILIZATION_PCT:.0f}%")
    areas = {"cell": 0.0, "spare": 0.0, "tap": 0.0, "macro": 0.0, "fill": 0.0}
    for name, component in lane.design["components"].items():
        width, height = lane.masters[component["master"]]["size"]
        # Spare cells take their sites, but no repair resizes or buffers
        # them, so they count without the growth allowance.
        kind = "spare" if is_spare(name) else lane.kind(name)
        areas[kind] += width * height
    x1, y1, x2, y2 = lane.core()
    core = (x2 - x1) * (y2 - y1)
    fixed = areas["spare"] + areas["tap"] + areas["macro"]
    planned = 100 * (areas["cell"] * float(growth) + fixed) / core
    placed = 100 * (areas["cell"] + fixed) / core
    text = (f"{planned:.1f}% with the flow's growth of {float(growth):.2f} ({placed:.1f}% as placed): "
            f"cells {areas['cell']:.0f}, spares {areas['spare']:.0f}, taps {areas['tap']:.0f}, "
            f"macros {areas['macro']:.0f} um2 over a core of {x2 - x1:.3f} x {y2 - y1:.3f} um")
    if abs(planned - UTILIZATION_PCT) > UTILIZATION_TOLERANCE:
        raise Failed(text + f", outside {UTILIZATION_PCT:.0f} +-{UTILIZATION_TOLERANCE:.0f}%")
    return text


def check_aspect(lane, floorplan_script):
    (target,) = flow_setting(floorplan_script, r"^set aspect ([0-9.]+)", "aspect ratio")
    if abs(float(target) - ASPECT) > 1e-6:
        raise Failed(f"the flow sets an aspect ratio of {target} against the specification's {ASPECT}")
    x1, y1, x2, y2 = (value / lane.dbu for value in lane.design["die"])
    ratio = (x2 - x1) / (y2 - y1)
    text = f"die {x2 - x1:.3f} x {y2 - y1:.3f} um, {ratio:.3f}:1"
    if abs(ratio - ASPECT) > ASPECT_TOLERANCE:
        raise Failed(text + f", outside {ASPECT} +-{ASPECT_TOLERANCE}")
    return text


def check_keepouts(lane, floorplan_script):
    halo_x, halo_y = (float(v) for v in flow_setting(
        floorplan_script, r"-halo_width_x ([0-9.]+) -halo_width_y ([0-9.]+)", "macro halo"))
    macros = lane.macros()
    halos = {}
    for macro in macros:
        box = lane.box(macro)
        halos[macro] = (box[0] - halo_x, box[1] - halo_y, box[2] + halo_x, box[3] + halo_y)
    misses = []

    # a placement blockage over each pin channel, wall to wall and the macros' height
    channels = 0
    for west, east in zip(macros[0::2], macros[1::2]):
        west_box, east_box = lane.box(west), lane.box(east)
        channel = (west_box[2], max(west_box[1], east_box[1]), east_box[0], min(west_box[3], east_box[3]))
        covered = [b for b in (tuple(v / lane.dbu for v in box) for box in lane.design["blockages"])
                   if b[0] <= channel[0] + 0.001 and b[2] >= channel[2] - 0.001
                   and b[1] <= channel[1] + 0.03 and b[3] >= channel[3] - 0.03]
        if not covered:
            misses.append(f"no placement blockage covers the pin channel between {west} and {east} "
                          f"(x {channel[0]:.3f} to {channel[2]:.3f} um)")
        channels += 1

    # rows stop at the halo
    for x, y, count_x, count_y, step_x, step_y in lane.design["rows"]:
        top = (y + max(count_y - 1, 0) * step_y) / lane.dbu + lane.row_height()
        row = (x / lane.dbu, y / lane.dbu, (x + count_x * step_x) / lane.dbu, top)
        entered = [macro for macro, halo in halos.items() if overlaps(row, halo)]
        if entered:
            misses.append(f"the row at ({row[0]:.3f}, {row[1]:.3f}) enters the halo of {', '.join(entered)}")

    # Global placement is not legal yet and spreads cells over the macros'
    # edges. Its cells are held to the rows, which the legalizer keeps to,
    # and the cells of a legal placement to the halos themselves.
    cells = [name for name in lane.design["components"] if lane.kind(name) == "cell"]
    legal = lane.is_legal(cells)
    if legal:
        inside = [f"{name} in the halo of {macro}" for name in cells for macro, halo in halos.items()
                  if overlaps(lane.box(name), halo)]
        if inside:
            misses.append(f"{len(inside)} cells inside a macro halo, such as {inside[0]}")
    if misses:
        raise Failed(summary(misses))
    judged = "cells" if legal else "rows (cells not yet legalized)"
    return f"halo {halo_x} x {halo_y} um clear of {judged} around {len(macros)} macros, {channels} pin channels blocked"


def check_pins(lane):
    x1, y1, x2, y2 = (value / lane.dbu for value in lane.design["die"])
    misses = []
    west_most = x2
    east_most = x1
    signal_pins = {n: p for n, p in lane.design["pins"].items() if p["use"] not in ("POWER", "GROUND")}
    for name, pin in sorted(signal_pins.items()):
        if pin["place"] is None or not pin["shapes"]:
            misses.append(f"{name} is not placed")
            continue
        x, y, orient = pin["place"]
        for _, *box in pin["shapes"]:
            px1, py1, px2, py2 = transform([v / lane.dbu for v in box], orient, 0, 0)
            px1, px2 = px1 + x / lane.dbu, px2 + x / lane.dbu
            py1, py2 = py1 + y / lane.dbu, py2 + y / lane.dbu
            if abs(py2 - y2) > 0.001:
                misses.append(f"{name} at ({px1:.3f}, {py1:.3f}) is not on the north edge")
            elif px1 < (x1 + x2) / 2:
                misses.append(f"{name} at x {px1:.3f} um lies in the west half of the north edge")
            west_most = min(west_most, px1)
            east_most = max(east_most, px2)
    if not signal_pins:
        misses.append("the DEF has no signal pins")
    elif x2 - east_most > PIN_CORNER_GAP_UM:
        misses.append(f"the pins end {x2 - east_most:.3f} um short of the north-east corner")
    if misses:
        raise Failed(summary(misses))
    return f"{len(signal_pins)} signal pins on the north edge from x {west_most:.3f} to {east_most:.3f} um, die {x2:.3f} um wide"


def check_macros(lane):
    macros = lane.macros()
    core = lane.core()
    misses = []
    if len(macros) != len(BANK_ORDER):
        raise Failed(f"{len(macros)} macros where the lane has {len(BANK_ORDER)}")
    for macro, bank in zip(macros, BANK_ORDER):
        if not re.search(rf"(^|[._/])(u_)?{bank}([._/]|$)", macro):
            misses.append(f"{macro} stands where {bank.upper()} belongs")

    # pin edge and read data end of each macro as placed
    sides = {}
    read_north = []
    for macro in macros:
        component = lane.design["components"][macro]
        master = lane.masters[component["master"]]
        orient = component["place"][3]
        width, height = master["size"]
        placed_width, placed_height = placed_size(master, orient)
        box = lane.box(macro)
        if box[1] - core[1] > 0.3:
            misses.append(f"{macro} stands {box[1] - core[1]:.3f} um above the south edge of the core")
        edges = set()
        read_y = []
        for pin_name, pin in master["pins"].items():
            if pin["use"] in ("POWER", "GROUND"):
                continue
            for _, *rect in pin["rects"]:
                px1, py1, px2, py2 = transform(rect, orient, width, height)
                distances = {"west": px1, "east": placed_width - px2, "south": py1, "north": placed_height - py2}
                edges.add(min(distances, key=distances.get))
                if pin_name.startswith(READ_DATA_PINS):
                    read_y.append((py1 + py2) / 2)
        if len(edges) != 1:
            misses.append(f"{macro} ({orient}) has signal pins on the {' and '.join(sorted(edges))} edges")
            continue
        sides[macro] = edges.pop()
        if not read_y:
            misses.append(f"{macro} has no {READ_DATA_PINS} pins in its LEF")
        elif sum(read_y) / len(read_y) > placed_height / 2:
            read_north.append(f"{macro.split('.')[0]} {orient}")

    for west, east in zip(macros[0::2], macros[1::2]):
        for macro, side, partner in ((west, "east", east), (east, "west", west)):
            if macro in sides and sides[macro] != side:
                orient = lane.design["components"][macro]["place"][3]
                misses.append(f"{macro} ({orient}) turns its pins {sides[macro]}, away from the channel to {partner}")
    if read_north:
        misses.append(f"clock and address pins at the south end of the channel in {len(read_north)} macros "
                      f"({', '.join(read_north)}), where west macros turn FN (MY) and east ones N (R0)")
    if misses:
        raise Failed("; ".join(misses))
    orients = ", ".join(f"{m.split('.')[0]} {lane.design['components'][m]['place'][3]}" for m in macros)
    return f"three facing pairs with the clock and address pins at the north end of each channel ({orients})"


def check_chains(lane):
    components = lane.design["components"]
    nets = lane.design["nets"]
    net_of = {}
    for net, connections in nets.items():
        for inst, pin in connections:
            net_of[(inst, pin)] = net

    # Repair buffers scan_en and some flop outputs, so a chain is followed
    # through every cell with one input and one output.
    def repeater_output(inst):
        master = lane.masters[components[inst]["master"]]
        signals = [(n, p["direction"]) for n, p in master["pins"].items() if p["use"] not in ("POWER", "GROUND")]
        inputs = [n for n, d in signals if d == "INPUT"]
        outputs = [n for n, d in signals if d == "OUTPUT"]
        return outputs[0] if len(inputs) == 1 and len(outputs) == 1 else None

    def sinks(net):
        found = []
        for inst, pin in nets.get(net, []):
            if inst == "PIN":
                found.append((inst, pin))
                continue
            output = repeater_output(inst)
            if output is None:
                found.append((inst, pin))
            elif pin != output and net_of.get((inst, output)) is not None:
                found.extend(sinks(net_of[(inst, output)]))
        return found

    def is_scan(inst):
        return components[inst]["master"].startswith("SDF")

    def is_lockup(inst):
        return components[inst]["master"].startswith(("DLL", "DHL"))

    scan_flops = {n for n in components if is_scan(n)}
    misses = []
    enable = net_of.get(("PIN", "scan_en"))
    if enable is None:
        misses.append("scan_en drives nothing")
    else:
        enabled = {inst for inst, pin in sinks(enable) if pin == "SE"}
        off = scan_flops - enabled
        if off:
            misses.append(f"{len(off)} scan flops have SE off scan_en, such as {sorted(off)[0]}")

    ports = sorted(p for p in lane.design["pins"] if p.startswith("scan_in["))
    if len(ports) != CHAINS:
        misses.append(f"{len(ports)} scan inputs where the lane has {CHAINS} chains")
    lengths = []
    seen = {}
    for chain in range(CHAINS):
        net = net_of.get(("PIN", f"scan_in[{chain}]"))
        length = 0
        ended = False
        for _ in range(len(components) + 1):
            if net is None:
                break
            reached = sinks(net)
            if ("PIN", f"scan_out[{chain}]") in reached:
                ended = True
                break
            steps = [(i, p) for i, p in reached if i != "PIN" and
                     ((p == "SI" and is_scan(i)) or (p == "D" and is_lockup(i)))]
            if len(steps) != 1:
                what = "splits" if steps else "stops"
                misses.append(f"chain {chain} {what} at net {net} after {length} flops")
                break
            inst, pin = steps[0]
            if pin == "D":
                net = net_of.get((inst, "Q"))
                continue
            if inst in seen:
                misses.append(f"{inst} is on chains {seen[inst]} and {chain}")
                break
            seen[inst] = chain
            length += 1
            net = net_of.get((inst, "QN")) or net_of.get((inst, "Q"))
        if ended:
            lengths.append(length)
        elif not any(m.startswith(f"chain {chain} ") for m in misses):
            misses.append(f"chain {chain} does not reach scan_out[{chain}]")
    off_chain = scan_flops - seen.keys()
    if off_chain:
        misses.append(f"{len(off_chain)} scan flops are on no chain, such as {sorted(off_chain)[0]}")
    if len(lengths) == CHAINS and max(lengths) > (1 + CHAIN_SPREAD) * min(lengths):
        misses.append(f"chain lengths {lengths} differ by more than {CHAIN_SPREAD:.0%}")
    if misses:
        raise Failed(summary(misses))
    return f"{CHAINS} chains of {', '.join(str(n) for n in lengths)} flops from scan_in to scan_out, {len(scan_flops)} scan flops"


def check_layers(lane, route_scripts, limits):
    routing = tomllib.loads(Path(limits).read_text()).get("routing", {})
    if "top_layer" not in routing:
        raise Failed("the limits give no [routing] top_layer")
    top = layer_number(routing["top_layer"])
    top_supply = layer_number(routing.get("top_supply_layer", routing["top_layer"]))
    misses = []
    settings = 0
    for path in route_scripts:
        if not Path(path).is_file():
            misses.append(f"no route script {path}")
            continue
        script = Path(path).read_text()
        for line in script.splitlines():
            line = line.split("#")[0]
            if "set_routing_layers" in line:
                for kind in ("signal", "clock"):
                    match = re.search(rf"-{kind} (\S+)", line)
                    if kind == "signal" and not match:
                        misses.append(f"{path}: set_routing_layers without -signal")
                        continue
                    if not match:
                        continue
                    bounds = re.fullmatch(r"(M\d+)-(M\d+)", match.group(1))
                    if not bounds:
                        misses.append(f"{path}: can't read the {kind} layers '{match.group(1)}'")
                        continue
                    settings += 1
                    if layer_number(bounds.group(2)) > top:
                        misses.append(f"{path}: {kind} routing up to {bounds.group(2)}")
            match = re.search(r"-top_routing_layer ([^\s{}]+)", line)
            if match:
                if not re.fullmatch(r"M\d+", match.group(1)):
                    misses.append(f"{path}: can't read the top routing layer '{match.group(1)}'")
                elif layer_number(match.group(1)) > top:
                    misses.append(f"{path}: detailed routing up to {match.group(1)}")
    if settings == 0:
        misses.append("no route script sets the routing layers")
    for name, pin in lane.design["pins"].items():
        limit = top_supply if pin["use"] in ("POWER", "GROUND") else top
        for layer, *_ in pin["shapes"]:
            if layer_number(layer) > limit:
                misses.append(f"pin {name} on {layer}")
    high = sorted(layer for layer in lane.design["special_layers"] if layer_number(layer) > top_supply)
    if high:
        misses.append(f"supply wiring on {', '.join(high)}")
    high = sorted(layer for layer in lane.design["net_layers"] if layer_number(layer) > top)
    if high:
        misses.append(f"signal wiring on {', '.join(high)}")
    if misses:
        raise Failed(summary(misses))
    return f"signal and clock routing set to M{top} at most in {len(route_scripts)} scripts, pins and supply wiring at or below it"


def read_spares(path):
    spares = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        words = line.split()
        if len(words) != 5 or not is_spare(words[0]):
            raise Failed(f"{path}:{number}: can't read '{line}'")
        name, master, x, y, orient = words
        if orient not in ORIENTS:
            raise Failed(f"{path}:{number}: unknown orientation {orient}")
        spares[name] = (master, float(x), float(y), ORIENTS[orient])
    if not spares:
        raise Failed(f"{path} lists no spare cells")
    return spares


def check_spares(lane, listing):
    """Every listed spare cell fixed where the listing puts it, and no other."""
    found = {name.replace("\\", ""): c for name, c in lane.design["components"].items() if is_spare(name)}
    if listing is None:
        if found:
            raise Failed(f"the DEF holds {len(found)} spare cells, and no listing was found to hold them to")
        return "no spare cells in the DEF, and no listing"
    spares = read_spares(listing)
    misses = [f"{name} is missing" for name in sorted(spares.keys() - found.keys())]
    misses += [f"{name} is not in the listing" for name in sorted(found.keys() - spares.keys())]
    for name in sorted(spares.keys() & found.keys()):
        master, x, y, orient = spares[name]
        component = found[name]
        status, px, py, porient = component["place"]
        if component["master"] != master:
            misses.append(f"{name} is now {component['master']}, not {master}")
        if abs(px / lane.dbu - x) > 0.0005 or abs(py / lane.dbu - y) > 0.0005 or porient != orient:
            misses.append(f"{name} stands at ({px / lane.dbu:.3f}, {py / lane.dbu:.3f}) {porient}, "
                          f"not ({x:.3f}, {y:.3f}) {orient}")
        if status != "FIXED":
            misses.append(f"{name} is {status}, not FIXED")
    if misses:
        raise Failed(summary(misses))
    return f"{len(spares)} spare cells fixed at their listed sites with their masters"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--floorplan", help="the lane's floorplan script")
    parser.add_argument("--route", nargs="+", help="the lane's route scripts")
    parser.add_argument("--limits")
    parser.add_argument("--spares", help="the flow's listing of spare cells and their sites "
                        "(default: spare_cells.txt beside the DEF, where there is one)")
    parser.add_argument("--only", nargs="+", help="these checks alone, such as spares on any stage of either level")
    args = parser.parse_args()

    checks = [
        ("utilization", lambda: check_utilization(lane, floorplan_script)),
        ("aspect", lambda: check_aspect(lane, floorplan_script)),
        ("keep-outs", lambda: check_keepouts(lane, floorplan_script)),
        ("pins", lambda: check_pins(lane)),
        ("macros", lambda: check_macros(lane)),
        ("chains", lambda: check_chains(lane)),
        ("layers", lambda: check_layers(lane, args.route, args.limits)),
        ("spares", lambda: check_spares(lane, args.spares)),
    ]
    names = [name for name, _ in checks]
    unknown = sorted(set(args.only or []) - set(names))
    if unknown:
        parser.error(f"no check {', '.join(unknown)}")
    wanted = set(args.only or names)
    if args.spares is None and (Path(args.def_file).parent / "spare_cells.txt").is_file():
        args.spares = str(Path(args.def_file).parent / "spare_cells.txt")
    for option, needed_by in (("floorplan", {"utilization", "aspect", "keep-outs"}),
                              ("route", {"layers"}), ("limits", {"layers"})):
        if wanted & needed_by and getattr(args, option) is None:
            parser.error(f"--{option} is needed by {', '.join(sorted(wanted & needed_by))}")
    checks = [(name, check) for name, check in checks if name in wanted]

    try:
        lane = Lane(read_def(args.def_file), read_lef(args.lef))
        floorplan_script = Path(args.floorplan).read_text() if args.floorplan else ""
    except (Failed, OSError, ValueError) as error:
        print(f"FAIL  reading: {error}")
        print("floorplan: not checked")
        return 1

    failed = 0
    for name, check in checks:
        try:
            print(f"PASS  {name}: {check()}")
        except Failed as error:
            failed += 1
            print(f"FAIL  {name}: {error}")
        except Exception as error:
            failed += 1
            print(f"FAIL  {name}: the check could not run ({type(error).__name__}: {error})")
    print(f"floorplan: {failed} of {len(checks)} checks failed" if failed else f"floorplan: all {len(checks)} checks met")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
