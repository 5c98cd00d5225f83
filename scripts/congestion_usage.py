#!/usr/bin/env python3
"""Routing usage of the engine's gcells by layer, from the router's own capacity and usage."""

import argparse
import os
import re
import sys

import numpy

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from congestion_map import macro_sizes, read_def  # noqa: E402
from ir_maps import colour  # noqa: E402

OVER_COLOUR = (0.85, 0.1, 0.1)
CLOSED_COLOUR = (0.8, 0.8, 0.8)


def fail(text):
    sys.exit(f"congestion usage: {text}")


def need(path):
    if not os.path.isfile(path):
        fail(f"missing input {path}")
    return path


def read_grid(prefix, layers):
    """Gcell edges in um and, per layer, the router's capacity and usage as [row, column] arrays."""
    info = {}
    for line in open(need(f"{prefix}.grid.txt")):
        words = line.split()
        if words:
            info[words[0]] = [float(word) for word in words[1:]]
    try:
        dbu = info["dbu"][0]
        columns = numpy.array(info["x"]) / dbu
        rows = numpy.array(info["y"]) / dbu
        die = [value / dbu for value in info["die"]]
    except (KeyError, IndexError):
        fail(f"{prefix}.grid.txt lacks the grid or the die")
    grids = {}
    for layer in layers:
        path = need(f"{prefix}.{layer}.csv")
        try:
            data = numpy.loadtxt(path, delimiter=",", skiprows=1, ndmin=2)
        except ValueError as error:
            fail(f"unreadable line in {path} ({error})")
        if data.shape != (len(columns) * len(rows), 4):
            fail(f"{path} has {data.shape[0]} gcells, the grid {len(columns)} x {len(rows)}")
        capacity = numpy.zeros((len(rows), len(columns)))
        usage = numpy.zeros((len(rows), len(columns)))
        x, y = data[:, 0].astype(int), data[:, 1].astype(int)
        capacity[y, x] = data[:, 2]
        usage[y, x] = data[:, 3]
        grids[layer] = (capacity, usage)
    return columns, rows, die, grids


def read_table(path, layers):
    """Resource and demand of each layer in the last congestion table of a route log."""
    text = open(need(path)).read()
    start = text.rfind("Final congestion report")
    if start < 0:
        fail(f"{path} holds no congestion table")
    table = {}
    for line in text[start:].splitlines()[3:]:
        if line.startswith("---"):
            break
        match = re.match(r"(M\d+)\s+(\d+)\s+(\d+)\s+([\d.]+)%", line)
        if not match:
            fail(f"unparsed line in the congestion table of {path}: {line}")
        table[match.group(1)] = (int(match.group(2)), int(match.group(3)))
    missing = [layer for layer in layers if layer not in table]
    if missing:
        fail(f"the congestion table of {path} has no row for {' '.join(missing)}")
    return table


def peak_of(values, demand):
    """Index of the highest usage, and of the most tracks taken among equals."""
    order = numpy.lexsort((demand.ravel(), values.ravel()))
    return numpy.unravel_index(order[-1], values.shape)


def percent(value):
    return "-" if value is None else f"{100 * value:.1f}%"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--grid", required=True, help="prefix of the route's grid files")
    parser.add_argument("--empty", required=True, help="prefix of the grid files of a route without nets")
    parser.add_argument("--layers", nargs="+", default=["M2", "M3", "M4", "M5", "M6", "M7"])
    parser.add_argument("--check", nargs="*", default=[], help="route logs whose resource and demand must match")
    parser.add_argument("--check-resource", nargs="*", default=[], help="route logs whose resource must match")
    parser.add_argument("--tolerance", type=float, default=1.0, help="largest difference from a log, in %%")
    parser.add_argument("--area", nargs=4, type=float, required=True, metavar=("X1", "Y1", "X2", "Y2"),
                        help="the tightest area, in um")
    parser.add_argument("--also-area", nargs=4, type=float, action="append", default=[],
                        metavar=("X1", "Y1", "X2", "Y2"), help="another area to count, in um")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF for the outline and macros")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF of the macros and the lane")
    parser.add_argument("--title", required=True)
    parser.add_argument("--out", required=True, help="prefix of the CSV files, summary and picture")
    args = parser.parse_args()
    for path in [args.def_file] + args.lef:
        need(path)

    columns, rows, die, grids = read_grid(args.grid, args.layers)
    empty_columns, empty_rows, _, empty = read_grid(args.empty, args.layers)
    if len(empty_columns) != len(columns) or len(empty_rows) != len(rows):
        fail(f"{args.grid} and {args.empty} have different gcell grids")

    # Capacity is what the route without nets leaves of each gcell's tracks,
    # and demand what the route takes beyond that. The route raises the
    # track count of a few crowded gcells above the layer's pitch, and takes
    # less than that loss at a few macro pins. Both are counted in the summary.
    capacity, demand, ratio = {}, {}, {}
    raised, short = {}, {}
    for layer in args.layers:
        tracks, used = grids[layer]
        empty_tracks, lost = empty[layer]
        raised[layer] = int(numpy.count_nonzero(tracks > empty_tracks))
        short[layer] = int(numpy.count_nonzero(used < lost))
        capacity[layer] = empty_tracks - lost
        demand[layer] = numpy.maximum(used - lost, 0)
        with numpy.errstate(divide="ignore", invalid="ignore"):
            ratio[layer] = numpy.where(capacity[layer] > 0, demand[layer] / capacity[layer],
                                       numpy.where(demand[layer] > 0, numpy.inf, numpy.nan))

    # totals against the route logs
    lines = []
    failures = []
    checks = [(path, True) for path in args.check] + [(path, False) for path in args.check_resource]
    for path, with_demand in checks:
        table = read_table(path, args.layers)
        lines.append(f"Totals against {path} ({'resource and demand' if with_demand else 'resource only'}),"
                     f" tolerance {args.tolerance:g}%:")
        lines.append(f"  {'layer':6} {'resource':>9} {'log':>9} {'diff':>7}  {'demand':>8} {'log':>8} {'diff':>7}")
        for layer in args.layers:
            resource, logged = float(capacity[layer].sum()), table[layer][0]
            used, logged_demand = float(demand[layer].sum()), table[layer][1]
            resource_diff = 100 * (resource - logged) / logged if logged else (0.0 if resource == 0 else 100.0)
            demand_diff = 100 * (used - logged_demand) / logged_demand if logged_demand else (
                0.0 if used == 0 else 100.0)
            demand_text = f"{used:8.0f} {logged_demand:8d} {demand_diff:+6.2f}%" if with_demand else "unchecked"
            lines.append(f"  {layer:6} {resource:9.0f} {logged:9d} {resource_diff:+6.2f}%  {demand_text}")
            if abs(resource_diff) > args.tolerance:
                failures.append(f"{layer} resource {resource:.0f} against {logged} in {path}")
            if with_demand and abs(demand_diff) > args.tolerance:
                failures.append(f"{layer} demand {used:.0f} against {logged_demand} in {path}")
    if not checks:
        lines.append("Totals checked against no route log.")

    # peaks, over the die and in the tightest area
    centres_x = (columns + numpy.append(columns[1:], die[2])) / 2
    centres_y = (rows + numpy.append(rows[1:], die[3])) / 2
    x1, y1, x2, y2 = args.area
    in_area = numpy.outer((centres_y >= y1) & (centres_y < y2), (centres_x >= x1) & (centres_x < x2))
    lines.append("")
    lines.append(f"Usage is demand over capacity in each {columns[1] - columns[0]:.2f} um gcell. Tightest area "
                 f"x {x1:g} to {x2:g} um, y {y1:g} to {y2:g} um.")
    lines.append(f"  {'layer':6} {'resource':>9} {'demand':>8} {'usage':>6}  {'die peak':>9} {'at (x, y) um':>16}  "
                 f"{'area peak':>9} {'at (x, y) um':>16} {'>90%':>6} {'100%':>6} {'>100%':>6} {'gcells':>6}")
    worst = None
    above_area = {}
    for layer in args.layers:
        values = numpy.nan_to_num(ratio[layer], nan=-1.0, posinf=1e9)
        area_values = numpy.where(in_area, values, -1.0)
        die_peak = peak_of(values, demand[layer])
        area_peak = peak_of(area_values, demand[layer])
        open_area = in_area & (capacity[layer] > 0)
        count = int(open_area.sum())
        above = int((open_area & (ratio[layer] > 0.9)).sum())
        full = int((open_area & (demand[layer] >= capacity[layer])).sum())
        over = int((in_area & (demand[layer] > capacity[layer])).sum())
        total_capacity, total_demand = float(capacity[layer].sum()), float(demand[layer].sum())

        def place(index):
            return f"({centres_x[index[1]]:.1f}, {centres_y[index[0]]:.1f})"

        lines.append(f"  {layer:6} {total_capacity:9.0f} {total_demand:8.0f} "
                     f"{percent(total_demand / total_capacity if total_capacity else None):>6}  "
                     f"{percent(values[die_peak]):>9} {place(die_peak):>16}  {percent(area_values[area_peak]):>9} "
                     f"{place(area_peak):>16} {percent(above / count if count else None):>6} "
                     f"{percent(full / count if count else None):>6} {percent(over / count if count else None):>6} "
                     f"{count:6d}")
        key = (area_values[area_peak], demand[layer][area_peak])
        if worst is None or key > worst[0]:
            worst = (key, layer, area_peak)
        above_area[layer] = above / count if count else None
    over_die = {layer: int((demand[layer] > capacity[layer]).sum()) for layer in args.layers}
    for ax1, ay1, ax2, ay2 in args.also_area:
        mask = numpy.outer((centres_y >= ay1) & (centres_y < ay2), (centres_x >= ax1) & (centres_x < ax2))
        lines.append("")
        lines.append(f"Area x {ax1:g} to {ax2:g} um, y {ay1:g} to {ay2:g} um:")
        lines.append(f"  {'layer':6} {'peak':>9} {'at (x, y) um':>16} {'>90%':>6} {'100%':>6} {'>100%':>6} {'gcells':>6}")
        for layer in args.layers:
            values = numpy.where(mask, numpy.nan_to_num(ratio[layer], nan=-1.0, posinf=1e9), -1.0)
            peak = peak_of(values, demand[layer])
            open_area = mask & (capacity[layer] > 0)
            count = int(open_area.sum())
            shares = [int((open_area & test).sum()) for test in (ratio[layer] > 0.9, demand[layer] >= capacity[layer])]
            shares.append(int((mask & (demand[layer] > capacity[layer])).sum()))
            lines.append(f"  {layer:6} {percent(values[peak]):>9} "
                         f"{f'({centres_x[peak[1]]:.1f}, {centres_y[peak[0]]:.1f})':>16} "
                         + " ".join(f"{percent(share / count if count else None):>6}" for share in shares)
                         + f" {count:6d}")
    lines.append("")
    lines.append("Gcells over capacity on the die: " + ", ".join(f"{layer} {over_die[layer]}" for layer in args.layers))
    lines.append("Gcells whose track count the route raised above the layer's pitch: "
                 + ", ".join(f"{layer} {raised[layer]}" for layer in args.layers))
    lines.append("Gcells where the route used less than the route without nets lost, taken as no demand: "
                 + ", ".join(f"{layer} {short[layer]}" for layer in args.layers))
    (peak_value, _), peak_layer, peak_index = worst
    at_peak = sum(int((in_area & (numpy.nan_to_num(ratio[layer], nan=-1.0) >= peak_value)).sum())
                  for layer in args.layers)
    peak_text = (f"tightest area peak {percent(peak_value)} on {peak_layer} at ({centres_x[peak_index[1]]:.1f}, "
                 f"{centres_y[peak_index[0]]:.1f}) um, {demand[peak_layer][peak_index]:.0f} of "
                 f"{capacity[peak_layer][peak_index]:.0f} tracks, {at_peak} gcells at that usage")
    lines.insert(0, f"{args.title}: {peak_text}")
    lines.insert(1, "")

    # one file a layer, gcells that have capacity or demand
    for layer in args.layers:
        with open(f"{args.out}.{layer}.csv", "w") as stream:
            stream.write("x_um,y_um,capacity,demand,usage_pct\n")
            for row, column in zip(*numpy.nonzero((capacity[layer] > 0) | (demand[layer] > 0))):
                value = ratio[layer][row, column]
                stream.write(f"{centres_x[column]:.3f},{centres_y[row]:.3f},{capacity[layer][row, column]:.0f},"
                             f"{demand[layer][row, column]:.0f},{'inf' if numpy.isinf(value) else f'{100 * value:.1f}'}\n")
    with open(f"{args.out}.summary.txt", "w") as stream:
        stream.write("\n".join(lines) + "\n")
        if failures:
            stream.write("\nFAIL: " + "; ".join(failures) + "\n")
    print("\n".join(lines))

    area_text = "Tightest area, gcells above 90%: " + ", ".join(f"{layer} {percent(share)}" for layer, share in above_area.items())
    draw(args, die, columns, rows, ratio, peak_text, (peak_layer, centres_x[peak_index[1]], centres_y[peak_index[0]]),
         area_text)
    if failures:
        fail("totals differ from the route log by more than " + f"{args.tolerance:g}%: " + "; ".join(failures))


def draw(args, die, columns, rows, ratio, peak_text, peak, area_text):
    from layout_picture import Picture

    worst = numpy.full(ratio[args.layers[0]].shape, numpy.nan)
    for layer in args.layers:
        worst = numpy.fmax(worst, ratio[layer])
    _, macros = read_def(args.def_file, macro_sizes(args.lef))

    picture = Picture()
    frame = picture.style(0x000000, fill=False)
    macro_frame = picture.style(0xffffff, fill=False)
    area_frame = picture.style(0xe03030, fill=False)
    ink = picture.style(0x000000)
    width = die[2] - die[0]
    size = width / 70
    pitch = columns[1] - columns[0]

    def pixels(selection_rows, selection_columns):
        red, green, blue = [], [], []
        for value in worst[numpy.ix_(selection_rows, selection_columns)].flat:
            if numpy.isnan(value):
                rgb = CLOSED_COLOUR
            elif value > 1.0:
                rgb = OVER_COLOUR
            else:
                rgb = colour(value)
            red.append(rgb[0])
            green.append(rgb[1])
            blue.append(rgb[2])
        return red, green, blue

    # whole engine
    picture.image(len(columns), len(rows), pitch, die[0], die[1],
                  *pixels(numpy.arange(len(rows)), numpy.arange(len(columns))))
    picture.box(frame, *die)
    for _, mx1, my1, mx2, my2 in macros:
        picture.box(macro_frame, mx1, my1, mx2, my2)
    x1, y1, x2, y2 = args.area
    picture.box(area_frame, x1, y1, x2, y2)

    # the tightest area, enlarged below the engine
    margin = 8.0
    zx1, zy1, zx2, zy2 = x1 - margin, y1 - margin, x2 + margin, y2 + margin
    scale = width / (zx2 - zx1)
    zoom_top = die[1] - 4 * size
    zoom_bottom = zoom_top - (zy2 - zy1) * scale
    selected_columns = numpy.nonzero((columns >= zx1) & (columns < zx2))[0]
    selected_rows = numpy.nonzero((rows >= zy1) & (rows < zy2))[0]

    def zoomed(x, y):
        return die[0] + (x - zx1) * scale, zoom_bottom + (y - zy1) * scale

    left, bottom = zoomed(columns[selected_columns[0]], rows[selected_rows[0]])
    picture.image(len(selected_columns), len(selected_rows), pitch * scale, left, bottom,
                  *pixels(selected_rows, selected_columns))
    for _, mx1, my1, mx2, my2 in macros:
        cx1, cy1, cx2, cy2 = max(mx1, zx1), max(my1, zy1), min(mx2, zx2), min(my2, zy2)
        if cx1 < cx2 and cy1 < cy2:
            picture.box(macro_frame, *zoomed(cx1, cy1), *zoomed(cx2, cy2))
    picture.box(frame, *zoomed(zx1, zy1), *zoomed(zx2, zy2))
    picture.box(area_frame, *zoomed(x1, y1), *zoomed(x2, y2))
    layer, peak_x, peak_y = peak
    if zx1 <= peak_x < zx2 and zy1 <= peak_y < zy2:
        px, py = zoomed(peak_x, peak_y)
        half = pitch * scale
        picture.box(area_frame, px - half, py - half, px + half, py + half)
    picture.text(ink, f"x {zx1:g} to {zx2:g} um, y {zy1:g} to {zy2:g} um, enlarged {scale:.1f} times",
                 die[0], zoom_top + 0.6 * size, 0.8 * size)

    # colour bar
    bar_y = zoom_bottom - 3.5 * size
    steps = 400
    bar_width = 0.8 * width
    step = bar_width / steps
    bar = [colour(index / (steps - 1)) for index in range(steps)] * 4
    picture.image(steps, 4, step, die[0], bar_y, *[[rgb[part] for rgb in bar] for part in range(3)])
    picture.box(frame, die[0], bar_y, die[0] + bar_width, bar_y + 4 * step)
    over_x = die[0] + bar_width + 2 * size
    picture.image(1, 1, 4 * step, over_x, bar_y, [OVER_COLOUR[0]], [OVER_COLOUR[1]], [OVER_COLOUR[2]])
    picture.text(ink, "over 100%", over_x + 4 * step + 0.5 * size, bar_y - 0.2 * size, 0.8 * size)
    for tick in range(5):
        picture.text(ink, f"{25 * tick}%", die[0] + bar_width * tick / 4, bar_y - 1.3 * size, 0.8 * size,
                     centre=True)
    picture.text(ink, f"Highest usage of {args.layers[0]} to {args.layers[-1]} in each gcell, grey where no layer has "
                 "a free track, the tightest area in red.", die[0], bar_y - 3 * size, 0.8 * size)
    picture.text(ink, area_text, die[0], bar_y - 4.4 * size, 0.8 * size)
    picture.text(ink, args.title, die[0], die[3] + 2.4 * size, size)
    picture.text(ink, peak_text, die[0], die[3] + 0.8 * size, 0.8 * size)
    picture.save(f"{args.out}.png", die[0] - 2 * size, bar_y - 5.8 * size, die[2] + 2 * size, die[3] + 4 * size, 1000)


if __name__ == "__main__":
    main()
