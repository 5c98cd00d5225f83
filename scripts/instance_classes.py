#!/usr/bin/env python3
"""Instances of a level's placed and routed DEFs by class, as RST tables."""

import argparse
import re
import sys

# Classes by the names that the flow gives inserted cells (rebuffer12,
# load_slew3, hold7, clkbuf_leaf_3_clk, clk_rob_delay2, input_buffer4,
# scan_lockup_0_lane). A name cannot place synthesis's cells (_123_),
# registers named after the RTL (count_q$_DFF_P_), hand-instantiated cells
# (u_lane0, u_s0a.u_macro), the ECO's cells (stall_count_cell_12) or tie
# cells, which take the name of the pin they tie, so these go by their cell.
# Any other name has no class and fails the count.
REPAIR_NAMES = [
    ("setup repair", re.compile(r"^(rebuffer|split|remap|gate_clone)\d+$")),
    ("slew/capacitance/fanout/wire repair", re.compile(r"^(load_slew|max_cap|max_length|wire)\d+$")),
    ("hold repair", re.compile(r"^(hold)\d+$")),
    ("port buffers", re.compile(r"^(input_buffer|output_buffer|input|output)\d+$")),
]
CLOCK_NAME = re.compile(r"^(clkbuf_|clkload\d|clone_\d+__|clk_)")
SYNTHESIS_NAME = re.compile(r"^_\d+_$")
RTL_NAME = re.compile(r"[.$]|^u_[a-z0-9_]+$")
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|ASYNC_DFF)")
LATCH = re.compile(r"^(DHL|DLL)")

ROWS = ["logic", "registers and clock gates", "macros", "port buffers", "scan lockup latches",
        "clock tree", "setup repair", "slew/capacitance/fanout/wire repair", "hold repair",
        "tie cells", "spare cells", "taps and end caps", "fill"]
UNCOUNTED = ("taps and end caps", "fill", "spare cells")
TOTAL = "instances without taps, end caps, fill and spare cells"


def by_cell(master):
    if "_ASAP7_" not in master:
        return "macros"
    if SEQUENTIAL.match(master):
        return "registers and clock gates"
    return "logic"


def classify(name, master, eco_prefix=None):
    """Class and family of an instance, or (None, None) where the name says nothing."""
    if master.startswith(("FILLER", "DECAP")):
        return "fill", "fill"
    if master.startswith("TAPCELL"):
        return "taps and end caps", "tap"
    if name.startswith("spare_"):
        return "spare cells", "spare"
    if master.startswith(("TIEHI", "TIELO")):
        return "tie cells", "tie"
    for label, pattern in REPAIR_NAMES:
        match = pattern.match(name)
        if match:
            return label, match.group(1)
    if name.startswith("scan_lockup_"):
        return ("scan lockup latches", "lockup") if LATCH.match(master) else (None, None)
    if re.match((re.escape(eco_prefix) if eco_prefix else r"[a-z][a-z0-9_]*") + r"_cell_\d+$", name):
        return by_cell(master), "eco"
    if eco_prefix and name.startswith("clkbuf_" + eco_prefix + "_"):
        return "clock tree", "eco clock"
    if CLOCK_NAME.match(name):
        return "clock tree", clock_family(name)
    if SYNTHESIS_NAME.match(name) or RTL_NAME.search(name):
        return by_cell(master), "synthesis"
    return None, None


def clock_family(name):
    if name.startswith("clkbuf_"):
        return "tree buffer"
    if name.startswith("clkload"):
        return "dummy load"
    if name.startswith("clone_"):
        return "gate copy"
    match = re.match(r"^clk_port_(\w+?)_\d+$", name)
    if match:
        return "port repeater " + match.group(1)
    match = re.match(r"^clk_(\w*?)_?delay", name)
    if match:
        return "delay buffer " + (match.group(1) or "macro")
    return "script buffer"


def read_components(path):
    """Name, cell and placement status of every component, in file order."""
    components = {}
    inside = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not inside:
                inside = line.startswith("COMPONENTS")
                continue
            if line.startswith("END COMPONENTS"):
                return components
            if not line.strip() or line.lstrip().startswith("+"):
                continue
            match = re.match(r"\s*-\s+(\S+)\s+(\S+)(.*)", line)
            if not match:
                raise ValueError(f"{path}:{number}: component not understood: {line.strip()}")
            status = re.search(r"\+\s+(PLACED|FIXED|COVER|UNPLACED)", match.group(3))
            name = match.group(1).replace("\\", "")
            components[name] = (match.group(2), status.group(1) if status else "UNPLACED")
    raise ValueError(f"{path}: no COMPONENTS section" if not inside else f"{path}: COMPONENTS not closed")


def read_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if words[:1] == ["MACRO"] and len(words) > 1:
                    macro = words[1]
                elif words[:1] == ["SIZE"] and macro and len(words) >= 4:
                    sizes[macro] = float(words[1]) * float(words[3])
    return sizes


# the layout tool's log
COUNTS = {
    "design buffers": r"\] Inserted (\d+) buffers in \d+ nets\.",
    "timing buffers": r"\] Inserted (\d+) buffers\.$",
    "removed buffers": r"\] Removed (\d+) buffers\.$",
    "hold buffers": r"\] Inserted (\d+) hold buffers\.",
    "hold endpoints": r"\] Found (\d+) endpoints with hold violations\.",
    "setup endpoints": r"\] Found (\d+) endpoints with setup violations\.",
    "slew": r"\] Found (\d+) slew violations\.",
    "capacitance": r"\] Found (\d+) capacitance violations\.",
    "fanout": r"\] Found (\d+) fanout violations\.",
    "wire length": r"\] Found (\d+) long wires\.",
    "margin": r"\] (\d+) nets meet their limits too narrowly",
    "cones": r"\] Rebuilt (\d+) cones of logic",
    "split": r"\] Split (\d+) ",
    "tree buffer": r"\] +Created (\d+) clock buffers\.",
    "dummy load": r"\] +Dummy loads inserted (\d+)",
    "gate copy": r"\] Made (\d+) copies of gates in the clock network\.",
    "input buffers": r"^input buffers: (\d+)",
    "output buffers": r"^output buffers: (\d+)",
    "tie added": r"\] Tie cells held too many pins or too much wire: added (\d+), moved \d+",
    "tie moved": r"\] Tie cells held too many pins or too much wire: added \d+, moved (\d+)",
    "tie removed": r"\] Removed (\d+) tie cells",
    "eco cells": r"^eco: (\d+) cells added",
    "repair net": r"^repair added (-?\d+) cells",
    "fill": r"\] Placed (\d+) filler instances\.",
    "gpl delta": r"\] Total timing-driven delta area: (-?[\d.]+)",
    "no setup": r"\] (No) setup violations found",
}
LAST = {
    "lockup": r"^scan: .* (\d+) lockup latches",
    "delay buffer macro": r"^clock tree: macro tap .* with (\d+) delay buffers",
    "delay buffer register": r"^clock tree: (\d+) register delay buffers",
    "delay buffer rob": r"^clock tree: reorder-buffer registers .* (\d+) delay buffers",
    "gpl area": r"\] Final placement area: ([\d.]+)",
    "gpl slack": r"\] Timing-driven: worst slack (\S+)",
}
COMMAND_END = re.compile(r"\] \w+: wall [\d.]+ s, cpu")
REPEATERS = re.compile(r"^clock tree: (\w+) reaches its root through (\d+) repeaters")
ECO_CLOCK = re.compile(r"^eco: .* on (clkbuf_\S+) \(")
SETUP_ROW = re.compile(r"^\s*(\d+\w*|final)\s*\|" + r"\s*(-?\d+)\s*\|" * 4 + r"\s*\d+\s*\|\s*[-+][\d.]+%\s*\|\s*(-?[\d.]+)\s*\|")

# Lines that speak of inserting, creating or removing but count nothing
# that the DEFs show: library reads, DEF reads, table headings and legends.
IGNORED = re.compile(
    r"created \d+ (library cells|layers)|\] +Created \d+ (Insts|pins|nets|components|special nets|clock nets)"
    r"|No via inserted|removed the detailed wires|Leaf buffers|^\s*Iter(ation)?\s*\||^\s*\|\s*Buffers"
    r"|\] Rows: |trunk splits at|Added \d+ rows of|Inserted \d+ (tapcells|endcaps)|emptied nets removed"
    r"|^wrote |^read ")
COUNTING = re.compile(r"(?i)\b(insert|inserted|created|cloned|clones|copies|added|removed|split|splits)\b")


def read_log(path):
    counts = {key: 0 for key in COUNTS}
    seen = set()
    last = {}
    repeaters = {}
    eco_clock = set()
    setup_rows = []
    unread = []
    first = {}
    removals = []
    command = 0
    with open(path, errors="replace") as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            known = False
            if COMMAND_END.search(line):
                command += 1
            for key, pattern in COUNTS.items():
                match = re.search(pattern, line)
                if match:
                    value = match.group(1)
                    counts[key] += 1 if value == "No" else (float(value) if "." in value else int(value))
                    seen.add(key)
                    first.setdefault(key, command)
                    if key == "removed buffers":
                        removals.append((command, int(value)))
                    known = True
            for key, pattern in LAST.items():
                match = re.search(pattern, line)
                if match:
                    last[key] = match.group(1)
                    known = True
            match = REPEATERS.match(line)
            if match:
                repeaters[match.group(1)] = int(match.group(2))
                known = True
            match = ECO_CLOCK.match(line)
            if match:
                eco_clock.add(match.group(1))
                known = True
            match = SETUP_ROW.match(line)
            if match:
                setup_rows.append(match.groups())
                known = True
            if not known and COUNTING.search(line) and not IGNORED.search(line):
                unread.append(f"{path}:{number}: {line.strip()[:160]}")
    return {"counts": counts, "seen": seen, "last": last, "repeaters": repeaters, "eco clock": eco_clock,
            "setup rows": setup_rows, "unread": unread, "first": first, "removals": removals}


def movable_area(components, sizes):
    area = 0.0
    for name, (master, status) in components.items():
        if status == "FIXED" or master.startswith(("TAPCELL", "FILLER")):
            continue
        if master not in sizes:
            raise ValueError(f"no size for cell {master} of {name}")
        area += sizes[master]
    return area


def tie_stage(stage, previous, current, log, sizes, eco_prefix):
    """Rows of the tie table and the faults of one stage."""
    rows = []
    faults = []
    notes = []
    added = {}
    removed = {}
    for name, (master, _) in current.items():
        if name not in previous:
            label, family = classify(name, master, eco_prefix)
            added.setdefault((label, family), []).append(name)
    for name, (master, _) in previous.items():
        if name not in current:
            label, family = classify(name, master, eco_prefix)
            removed.setdefault((label, family), []).append(name)

    def count(label, family=None):
        return sum(len(names) for (row, kind), names in added.items()
                   if row == label and (family is None or kind == family))

    counts = log["counts"]
    seen = log["seen"]
    faults += [f"{stage}: line not understood: {line}" for line in log["unread"]]

    # A buffer that a repair inserts and a later repair of the same stage
    # removes is in the log's count and not in the DEF. The DEF may fall
    # short of the log only by buffers that the log removes in the command
    # of the insert or after it, and the buffers removed cover each such
    # shortfall once. A cone that setup repair rebuilds may also take in a
    # buffer inserted before it, which the log does not count as removed, so
    # a rebuild after the insert covers at most as many buffers as the
    # rebuilt cones have cells in the DEF.
    shortfall = 0
    cone_cells = count("setup repair", "remap") if counts["cones"] else 0

    def against_log(label, cells, inserted, what, key):
        nonlocal shortfall
        if cells > inserted:
            faults.append(f"{stage}: {label}: {cells} cells added, the log inserts {inserted} {what}")
        missing = max(inserted - cells, 0)
        later = sum(removed for command, removed in log["removals"] if command >= log["first"].get(key, 0))
        rebuilt_later = cone_cells if log["first"].get("cones", -1) >= log["first"].get(key, 0) else 0
        if missing > later + rebuilt_later:
            faults.append(f"{stage}: {label}: {cells} cells added, the log inserts {inserted} {what} "
                          f"and removes {later} buffers after them"
                          + (f", and rebuilds cones of {rebuilt_later} cells" if rebuilt_later else ""))
        shortfall += missing

    # setup repair
    rebuffers = count("setup repair", "rebuffer")
    causes = []
    logged = []
    if "timing buffers" in seen:
        against_log("setup repair", rebuffers, counts["timing buffers"], "buffers", "timing buffers")
        logged.append(f"{counts['timing buffers']:,} buffers")
    if "timing buffers" in seen or count("setup repair", "remap"):
        if "setup endpoints" in seen:
            causes.append(f"{counts['setup endpoints']} endpoints with setup violations")
        elif "no setup" in seen:
            causes.append("no setup violation, buffered for the setup margin")
        elif log["setup rows"]:
            # A repair with a margin prints its table but no violation count
            # when every end already meets 0 ps.
            causes.append("no end below 0 ps, buffered toward the setup margin")
        else:
            faults.append(f"{stage}: setup repair: the log gives no setup violation count")
        if log["setup rows"]:
            causes.append(f"WNS {log['setup rows'][0][5]} to {log['setup rows'][-1][5]} ps")
    if "gpl area" in log["last"]:
        area = movable_area(current, sizes) if sizes else None
        placed = float(log["last"]["gpl area"])
        if area is None:
            faults.append(f"{stage}: the cell LEFs are needed to tie placement's buffering to its area")
        elif abs(area - placed) > 0.011:
            faults.append(f"{stage}: setup repair: movable area {area:.2f} um^2, the log's final "
                          f"placement area {placed:.2f} um^2")
        else:
            slack = float(log["last"].get("gpl slack", "nan")) * 1e12
            logged.append(f"area {placed:.2f} um^2")
            causes.append(f"timing-driven placement, worst slack {slack:.1f} ps, "
                          f"{counts['gpl delta']:.2f} um^2 added")
    elif rebuffers and "timing buffers" not in seen:
        faults.append(f"{stage}: setup repair: {rebuffers} buffers added, the log has no count of them")
    remaps = count("setup repair", "remap")
    if counts["cones"]:
        logged.append(f"{counts['cones']} cones")
    if remaps:
        if counts["cones"]:
            causes.append(f"{rebuffers} buffers and {remaps} cells of rebuilt cones")
        else:
            faults.append(f"{stage}: setup repair: {remaps} remapped cells, the log rebuilds no cone")
    clones = count("setup repair", "gate_clone")
    if clones:
        cloned = sum(int(row[4]) for row in log["setup rows"] if row[0] == "final")
        against_log("setup repair", clones, cloned, "gate clones", "timing buffers")
        logged.append(f"{cloned} clones")
    splits = count("setup repair", "split")
    if splits:
        against_log("setup repair", splits, counts["split"], "split cells", "split")
        logged.append(f"{counts['split']} splits")
    rows.append((stage, "setup repair", count("setup repair"), ", ".join(logged), "; ".join(causes)))

    # slew, capacitance, fanout and wire repair
    cells = count("slew/capacitance/fanout/wire repair")
    causes = [f"{counts[key]} {key}" + (" violations" if key != "wire length" else " violations (long wires)")
              for key in ("slew", "capacitance", "fanout", "wire length") if counts[key]]
    if counts["margin"]:
        causes.append(f"{counts['margin']} nets too near their limits")
    if cells or "design buffers" in seen:
        if "design buffers" not in seen:
            faults.append(f"{stage}: slew/capacitance/fanout/wire repair: {cells} buffers added, "
                          f"the log has no count of them")
        else:
            against_log("slew/capacitance/fanout/wire repair", cells, counts["design buffers"], "buffers",
                        "design buffers")
        accepted = {"load_slew": ("slew", "capacitance", "margin"), "max_cap": ("capacitance", "margin"),
                    "max_length": ("wire length",), "wire": ("wire length", "slew", "capacitance", "margin")}
        for family, keys in accepted.items():
            if count("slew/capacitance/fanout/wire repair", family) and not any(counts[key] for key in keys):
                faults.append(f"{stage}: {family} buffers added, the log names no {' or '.join(keys)} to repair")
    rows.append((stage, "slew/capacitance/fanout/wire repair", cells,
                 f"{counts['design buffers']:,} buffers" if "design buffers" in seen else "", "; ".join(causes)))

    # hold repair
    cells = count("hold repair")
    causes = []
    if cells or "hold buffers" in seen:
        if "hold buffers" not in seen:
            faults.append(f"{stage}: hold repair: {cells} buffers added, the log has no count of them")
        else:
            against_log("hold repair", cells, counts["hold buffers"], "hold buffers", "hold buffers")
        if counts["hold endpoints"]:
            causes.append(f"{counts['hold endpoints']} endpoints with hold violations, summed over the repairs")
        else:
            faults.append(f"{stage}: hold repair: the log gives no hold violation count")
    rows.append((stage, "hold repair", cells, f"{counts['hold buffers']:,} buffers" if "hold buffers" in seen else "",
                 "; ".join(causes)))

    if shortfall > counts["removed buffers"] + cone_cells:
        faults.append(f"{stage}: the log inserts {shortfall} more repair cells than the DEF adds, "
                      f"and removes {counts['removed buffers']}")
    elif shortfall > counts["removed buffers"]:
        notes.append(f"{stage}: {shortfall} repair buffers that the log inserts are not in the DEF, "
                     f"{counts['removed buffers']} removed by the log and "
                     f"{shortfall - counts['removed buffers']} taken into the {counts['cones']} cones that "
                     f"setup repair rebuilt after them ({cone_cells} cells)")
    elif shortfall:
        notes.append(f"{stage}: {shortfall} repair buffers that the log inserts were removed again "
                     f"in the stage ({counts['removed buffers']} removed in all)")

    # clock tree
    tree_families = {}
    for (label, family), names in added.items():
        if label == "clock tree":
            tree_families[family] = len(names)
    logged_tree = {"tree buffer": counts["tree buffer"] if "tree buffer" in seen else None,
                   "dummy load": counts["dummy load"] if "dummy load" in seen else None,
                   "gate copy": counts["gate copy"] if "gate copy" in seen else None,
                   "eco clock": len(log["eco clock"]) if log["eco clock"] else None}
    for clock, repeaters in log["repeaters"].items():
        logged_tree["port repeater " + clock] = repeaters
    for key in ("macro", "register", "rob"):
        value = log["last"].get("delay buffer " + key)
        if value is not None:
            logged_tree["delay buffer " + key] = int(value)
    untied = 0
    tied = 0
    for family in sorted(set(tree_families) | {key for key, value in logged_tree.items() if value}):
        cells = tree_families.get(family, 0)
        if logged_tree.get(family) is None:
            untied += cells
            notes.append(f"{stage}: clock tree: {cells} cells ({family}) placed by the flow's own clock "
                         f"steps, which the log does not count")
        elif cells != logged_tree[family]:
            faults.append(f"{stage}: clock tree: {cells} cells ({family}) added, the log gives {logged_tree[family]}")
        else:
            tied += cells
    if tree_families or tied:
        rows.append((stage, "clock tree", sum(tree_families.values()), f"{tied:,} buffers",
                     f"{untied} of the flow's own clock cells not counted by the log" if untied else ""))

    # port buffers, lockup latches and tie cells
    cells = count("port buffers")
    if cells or "input buffers" in seen or "output buffers" in seen:
        if "input buffers" in seen or "output buffers" in seen:
            logged = counts["input buffers"] + counts["output buffers"]
            if cells != logged:
                faults.append(f"{stage}: port buffers: {cells} added, the log gives {logged}")
        else:
            logged = None
            notes.append(f"{stage}: port buffers: {cells} added by a step that the log does not count")
        rows.append((stage, "port buffers", cells, "" if logged is None else str(logged), ""))
    cells = count("scan lockup latches")
    if cells or log["last"].get("lockup"):
        logged = int(log["last"]["lockup"]) if "lockup" in log["last"] else None
        if logged is None:
            faults.append(f"{stage}: {cells} scan lockup latches added, the log has no count of them")
        elif cells != logged:
            faults.append(f"{stage}: scan lockup latches: {cells} added, the log gives {logged}")
        rows.append((stage, "scan lockup latches", cells, "" if logged is None else str(logged), ""))
    cells = count("tie cells")
    if cells:
        logged = counts["tie added"] + counts["tie moved"] if "tie added" in seen else None
        if logged is None:
            notes.append(f"{stage}: tie cells: {cells} added, which the log does not count")
        elif cells > logged:
            faults.append(f"{stage}: tie cells: {cells} added, the log adds or moves {logged}")
        rows.append((stage, "tie cells", cells, "" if logged is None else
                     f"{counts['tie added']} added, {counts['tie moved']} moved", ""))

    # the ECO's own cells and fill
    own = count("logic", "eco") + count("registers and clock gates", "eco")
    synthesized = sum(len(names) for (label, family), names in added.items() if family == "synthesis")
    if "eco cells" in seen:
        if own + synthesized != counts["eco cells"]:
            faults.append(f"{stage}: the ECO: {own + synthesized} cells added, the log adds {counts['eco cells']}")
        rows.append((stage, "the ECO's cells", own + synthesized, str(counts["eco cells"]), ""))
    elif own or synthesized:
        faults.append(f"{stage}: {own + synthesized} cells of synthesis's or the ECO's naming appear in a "
                      f"stage that adds none")
    cells = count("fill")
    if cells:
        logged = counts["fill"] if "fill" in seen else None
        if cells != logged:
            faults.append(f"{stage}: fill: {cells} added, the log places {logged}")
        rows.append((stage, "fill", cells, "" if logged is None else f"{logged:,}", ""))
    for label in ("spare cells", "taps and end caps"):
        if count(label):
            notes.append(f"{stage}: {label}: {count(label)} added, which the log does not count")

    # the flow's own sum of what repair changed
    if "repair net" in seen:
        change = len(current) - len(previous)
        for label in ("clock tree", "port buffers"):
            change -= count(label) - sum(len(names) for (row, _), names in removed.items() if row == label)
        if change != counts["repair net"]:
            faults.append(f"{stage}: repair changed the count by {change}, the log says {counts['repair net']}")
    return rows, faults, notes


def rst_table(header, rows, aligns):
    cells = [[str(value) for value in row] for row in [header] + rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule]
    for index, row in enumerate(cells):
        lines.append(" ".join(value.ljust(width) if align == "<" else value.rjust(width)
                              for value, width, align in zip(row, widths, aligns)).rstrip())
        if index == 0:
            lines.append(rule)
    lines.append(rule)
    return "\n".join(lines)


def count_classes(components, eco_prefix=None):
    counts = {label: 0 for label in ROWS}
    unknown = []
    for name, (master, _) in components.items():
        label, _ = classify(name, master, eco_prefix)
        if label is None:
            unknown.append(name)
        else:
            counts[label] += 1
    return counts, unknown


def single(path, title, eco_prefix):
    components = read_components(path)
    if not components:
        sys.exit(f"{path}: no components")
    counts, unknown = count_classes(components, eco_prefix)
    if unknown:
        sys.exit(f"{path}: the class of {len(unknown)} cells cannot be told, such as {', '.join(unknown[:3])}")
    rows = [(label, f"{counts[label]:,}") for label in ROWS]
    rows.append((TOTAL, f"{sum(counts[label] for label in ROWS if label not in UNCOUNTED):,}"))
    print(title)
    print("=" * len(title))
    print()
    print(rst_table(("Class", "Instances"), rows, "<>"))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", nargs="?")
    parser.add_argument("--title", default="Instances")
    parser.add_argument("--start", help="the DEF before the first stage")
    parser.add_argument("--stage", nargs=3, action="append", metavar=("NAME", "DEF", "LOG"), default=[])
    parser.add_argument("--eco-prefix")
    parser.add_argument("--cell-lef", nargs="+", default=[])
    parser.add_argument("--ties", help="write the stages' ties to their logs here")
    args = parser.parse_args()
    if args.def_file:
        single(args.def_file, args.title, args.eco_prefix)
        return 0
    if not args.start or not args.stage:
        parser.error("give a DEF, or --start and at least one --stage")

    sizes = read_sizes(args.cell_lef)
    faults = []
    notes = []
    columns = []
    tie_rows = []
    try:
        previous = read_components(args.start)
        for stage, def_file, log_file in args.stage:
            current = read_components(def_file)
            if not current:
                raise ValueError(f"{def_file}: no components")
            counts, unknown = count_classes(current, args.eco_prefix)
            if unknown:
                faults.append(f"{stage}: the class of {len(unknown)} cells cannot be told, "
                              f"such as {', '.join(sorted(unknown)[:3])}")
            columns.append((stage, counts))
            rows, stage_faults, stage_notes = tie_stage(stage, previous, current, read_log(log_file),
                                                        sizes, args.eco_prefix)
            tie_rows += rows
            faults += stage_faults
            notes += stage_notes
            previous = current
    except (OSError, ValueError) as error:
        print(f"instance classes: {error}", file=sys.stderr)
        return 1

    rows = []
    for label in ROWS:
        rows.append([label] + [f"{counts[label]:,}" for _, counts in columns])
    rows.append([TOTAL] + [f"{sum(counts[label] for label in ROWS if label not in UNCOUNTED):,}"
                           for _, counts in columns])
    print(args.title)
    print("=" * len(args.title))
    print()
    print(rst_table(["Class"] + [stage for stage, _ in columns], rows, "<" + ">" * len(columns)))

    if args.ties:
        shown = [(stage, label, f"{cells:,}", logged, cause) for stage, label, cells, logged, cause in tie_rows
                 if cells or logged]
        with open(args.ties, "w") as handle:
            handle.write(rst_table(("Stage", "Class", "Added", "Log", "Cause in the log"), shown, "<<><<"))
            handle.write("\n")
            if notes:
                handle.write("\n" + "".join(f"- {note}\n" for note in notes))
    for note in notes:
        print(f"note: {note}", file=sys.stderr)
    for fault in faults:
        print(f"fault: {fault}", file=sys.stderr)
    if faults:
        print(f"instance classes: FAIL, {len(faults)} faults", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
