#!/usr/bin/env python3
"""Every shape of a level's DEF and of its LEF abstract lies inside the die."""

import argparse
import re
import sys

ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
QUOTED = re.compile(r'"[^"]*"|\S+')


class Unreadable(Exception):
    pass


def tokens(path):
    with open(path) as text:
        for line in text:
            if line.lstrip().startswith("#"):
                continue
            yield from (QUOTED.findall(line) if '"' in line else line.split())


def statement(stream):
    words = []
    for word in stream:
        if word == ";":
            return words
        words.append(word)
    raise Unreadable("the file ends inside a statement")


def skip_block(stream, name):
    previous = None
    for word in stream:
        if previous == "END" and word == name:
            return
        previous = word
    raise Unreadable(f"the file ends inside {name}")


def orient(x, y, orientation):
    return {
        "N": (x, y), "W": (-y, x), "S": (-x, -y), "E": (y, -x),
        "FN": (-x, y), "FS": (x, -y), "FW": (y, x), "FE": (-y, -x),
    }[orientation]


def place(rect, orientation, dx, dy):
    x1, y1 = orient(rect[0], rect[1], orientation)
    x2, y2 = orient(rect[2], rect[3], orientation)
    return (min(x1, x2) + dx, min(y1, y2) + dy, max(x1, x2) + dx, max(y1, y2) + dy)


def bounding(points):
    xs = [point[0] for point in points]
    ys = [point[1] for point in points]
    return (min(xs), min(ys), max(xs), max(ys))


def generated_via(words, scale):
    """Shapes of a via given by a via rule: cut array, enclosures and offsets."""
    values = {}
    index = 0
    while index < len(words):
        word = words[index]
        if word in ("+", ";"):
            index += 1
            continue
        counts = {"VIARULE": 1, "CUTSIZE": 2, "LAYERS": 3, "CUTSPACING": 2, "ENCLOSURE": 4,
                  "ROWCOL": 2, "ORIGIN": 2, "OFFSET": 4, "PATTERN": 1}
        if word not in counts:
            raise Unreadable(f"unknown via rule keyword {word}")
        values[word] = words[index + 1:index + 1 + counts[word]]
        index += 1 + counts[word]
    for key in ("CUTSIZE", "LAYERS", "CUTSPACING", "ENCLOSURE"):
        if key not in values:
            raise Unreadable(f"via rule without {key}")
    cut_x, cut_y = (scale(value) for value in values["CUTSIZE"])
    space_x, space_y = (scale(value) for value in values["CUTSPACING"])
    bottom_x, bottom_y, top_x, top_y = (scale(value) for value in values["ENCLOSURE"])
    rows, columns = (int(value) for value in values.get("ROWCOL", ["1", "1"]))
    origin_x, origin_y = (scale(value) for value in values.get("ORIGIN", ["0", "0"]))
    offsets = [scale(value) for value in values.get("OFFSET", ["0", "0", "0", "0"])]
    width = columns * cut_x + (columns - 1) * space_x
    height = rows * cut_y + (rows - 1) * space_y
    cut = (origin_x - width / 2, origin_y - height / 2, origin_x + width / 2, origin_y + height / 2)
    bottom, cut_layer, top = values["LAYERS"]
    return [
        (bottom, (cut[0] - bottom_x + offsets[0], cut[1] - bottom_y + offsets[1],
                  cut[2] + bottom_x + offsets[0], cut[3] + bottom_y + offsets[1])),
        (cut_layer, cut),
        (top, (cut[0] - top_x + offsets[2], cut[1] - top_y + offsets[3],
               cut[2] + top_x + offsets[2], cut[3] + top_y + offsets[3])),
    ]


class Technology:
    """Layers, vias and macro sizes from LEF files, in microns."""

    def __init__(self):
        self.widths = {}
        self.routing = set()
        self.vias = {}
        self.macros = {}

    def read(self, path):
        stream = tokens(path)
        for word in stream:
            if word == "LAYER":
                self.read_layer(stream)
            elif word == "VIA":
                self.read_via(stream)
            elif word == "MACRO":
                name = next(stream)
                self.macros[name] = read_macro(stream, name)
            elif word in ("VIARULE", "SITE", "NONDEFAULTRULE"):
                skip_block(stream, next(stream))
            elif word in ("UNITS", "PROPERTYDEFINITIONS", "SPACING"):
                skip_block(stream, word)
            elif word == "END":
                if next(stream, "LIBRARY") == "LIBRARY":
                    return
            else:
                statement(stream)

    def read_layer(self, stream):
        name = next(stream)
        words = []
        for word in stream:
            if word == ";":
                if words[:1] == ["TYPE"]:
                    if words[1] == "ROUTING":
                        self.routing.add(name)
                elif len(words) == 2 and words[0] == "WIDTH" and name not in self.widths:
                    self.widths[name] = float(words[1])
                words = []
            elif word == name and words == ["END"]:
                return
            else:
                words.append(word)
        raise Unreadable(f"the file ends inside layer {name}")

    def read_via(self, stream):
        name = next(stream)
        shapes = []
        layer = None
        rule = []
        words = []
        for word in stream:
            if word == name and words == ["END"]:
                break
            if word != ";":
                words.append(word)
                continue
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] in (["RECT"], ["POLYGON"]):
                values = words[3:] if words[1:2] == ["MASK"] else words[1:]
                numbers = [float(value) for value in values]
                shapes.append((layer, bounding(list(zip(numbers[0::2], numbers[1::2])))))
            elif words[:1] in (["VIARULE"], ["CUTSIZE"], ["LAYERS"], ["CUTSPACING"], ["ENCLOSURE"],
                               ["ROWCOL"], ["ORIGIN"], ["OFFSET"], ["PATTERN"]):
                rule += words
            words = []
        else:
            raise Unreadable(f"the file ends inside via {name}")
        if rule:
            shapes += generated_via(rule, float)
        self.vias[name] = shapes


def read_geometry(stream, vias):
    """Shapes of a PORT or OBS up to its END, each (layer, rect) in microns."""
    shapes = []
    layer = None
    width = 0.0
    words = []
    for word in stream:
        if word == "END" and words == []:
            return shapes
        if word != ";":
            words.append(word)
            continue
        keyword = words[0]
        values = words[1:]
        if values[:1] == ["MASK"]:
            values = values[2:]
        if keyword == "LAYER":
            layer = values[0]
        elif keyword == "WIDTH":
            width = float(values[0])
        elif keyword == "RECT" and len(values) == 4:
            numbers = [float(value) for value in values]
            shapes.append((layer, bounding([numbers[0:2], numbers[2:4]])))
        elif keyword == "POLYGON":
            numbers = [float(value) for value in values]
            shapes.append((layer, bounding(list(zip(numbers[0::2], numbers[1::2])))))
        elif keyword == "PATH":
            numbers = [float(value) for value in values]
            box = bounding(list(zip(numbers[0::2], numbers[1::2])))
            half = width / 2
            shapes.append((layer, (box[0] - half, box[1] - half, box[2] + half, box[3] + half)))
        elif keyword == "VIA":
            x, y, name = float(values[0]), float(values[1]), values[2]
            if name not in vias:
                raise Unreadable(f"via {name} is not defined")
            for via_layer, rect in vias[name]:
                shapes.append((via_layer, place(rect, "N", x, y)))
        elif keyword != "CLASS":
            raise Unreadable(f"can't read the geometry statement: {' '.join(words)}")
        words = []
    raise Unreadable("the file ends inside a geometry")


def read_macro(stream, name, vias=None):
    """Size, origin and, where vias are given, pin and obstruction shapes."""
    macro = {"size": None, "origin": (0.0, 0.0), "shapes": []}
    words = []
    for word in stream:
        if word == name and words == ["END"]:
            return macro
        if word == "PIN" and words == []:
            pin = next(stream)
            pin_words = []
            for inner in stream:
                if inner == pin and pin_words == ["END"]:
                    break
                if inner == "PORT" and pin_words == []:
                    if vias is not None:
                        macro["shapes"] += [(pin, layer, rect) for layer, rect in read_geometry(stream, vias)]
                    else:
                        skip_port(stream)
                elif inner == ";":
                    pin_words = []
                else:
                    pin_words.append(inner)
            else:
                raise Unreadable(f"the file ends inside pin {pin}")
            continue
        if word == "OBS" and words == []:
            if vias is not None:
                macro["shapes"] += [("OBS", layer, rect) for layer, rect in read_geometry(stream, vias)]
            else:
                skip_port(stream)
            continue
        if word != ";":
            words.append(word)
            continue
        if words[0] == "SIZE":
            macro["size"] = (float(words[1]), float(words[3]))
        elif words[0] == "ORIGIN":
            macro["origin"] = (float(words[1]), float(words[2]))
        words = []
    raise Unreadable(f"the file ends inside macro {name}")


def skip_port(stream):
    words = []
    for word in stream:
        if word == "END" and words == []:
            return
        if word == ";":
            words = []
        else:
            words.append(word)
    raise Unreadable("the file ends inside a port")


class Words:
    """A statement's words with a cursor."""

    def __init__(self, words):
        self.words = words
        self.index = 0

    def peek(self, ahead=0):
        position = self.index + ahead
        return self.words[position] if position < len(self.words) else None

    def take(self, count=1):
        if self.index + count > len(self.words):
            raise Unreadable(f"statement ends early: {' '.join(self.words[:8])}")
        taken = self.words[self.index:self.index + count]
        self.index += count
        return taken if count > 1 else taken[0]

    def point(self, previous=None):
        if self.take() != "(":
            raise Unreadable(f"a point was due in: {' '.join(self.words[:8])}")
        values = []
        while self.peek() != ")":
            values.append(self.take())
        self.take()
        if len(values) not in (2, 3):
            raise Unreadable(f"can't read the point ( {' '.join(values)} )")
        x = previous[0] if values[0] == "*" else float(values[0])
        y = previous[1] if values[1] == "*" else float(values[1])
        return (x, y, float(values[2]) if len(values) == 3 else None)


class Checker:
    """Counts the shapes of one file and keeps those outside its outline."""

    def __init__(self, name, outline, scale):
        self.name = name
        self.outline = outline
        self.scale = scale
        self.counts = {}
        self.outside = []

    def add(self, kind, layer, owner, rect):
        self.counts[kind] = self.counts.get(kind, 0) + 1
        left, bottom, right, top = self.outline
        past = []
        for edge, distance in (("west", left - rect[0]), ("south", bottom - rect[1]),
                               ("east", rect[2] - right), ("north", rect[3] - top)):
            if distance > 0:
                past.append(f"{distance / self.scale:.3f} um past the {edge} edge")
        if past:
            self.outside.append(f"{kind} {layer} {owner} ({rect[0] / self.scale:.3f}, {rect[1] / self.scale:.3f}) "
                                f"({rect[2] / self.scale:.3f}, {rect[3] / self.scale:.3f}) um, {', '.join(past)}")

    def finish(self):
        total = sum(self.counts.values())
        left, bottom, right, top = (value / self.scale for value in self.outline)
        kinds = ", ".join(f"{kind}s {count}" for kind, count in sorted(self.counts.items()))
        print(f"outline: {self.name}: outline ({left:.3f}, {bottom:.3f}) ({right:.3f}, {top:.3f}) um, "
              f"{total} shapes ({kinds}), {len(self.outside)} outside")
        for line in self.outside:
            print(f"outside: {self.name}: {line}")
        if total == 0:
            print(f"outline: {self.name}: no shape was read")
            return False
        return not self.outside


class Layout:
    """Shapes of a DEF, with cell sizes and vias from the technology."""

    def __init__(self, technology, path, fixed_only=False):
        self.technology = technology
        self.path = path
        self.fixed_only = fixed_only
        self.unjudged = 0
        self.scale = None
        self.vias = {}
        self.rules = {}
        self.checker = None

    def dbu(self, value):
        return float(value) * self.scale

    def check(self):
        stream = tokens(self.path)
        for word in stream:
            if word == "END":
                if next(stream, None) == "DESIGN":
                    break
                raise Unreadable("END outside a section")
            words = [word] + statement(stream)
            head = words[0]
            if head == "UNITS":
                self.scale = float(words[3])
                self.lef_vias()
            elif head == "DIEAREA":
                self.die(Words(words[1:]))
            elif head in ("VIAS", "NONDEFAULTRULES", "COMPONENTS", "PINS", "SPECIALNETS", "NETS", "FILLS",
                          "PROPERTYDEFINITIONS", "REGIONS", "GROUPS", "BLOCKAGES", "SCANCHAINS", "STYLES",
                          "SLOTS", "COMPONENTMASKSHIFT"):
                self.section(stream, head)
        else:
            raise Unreadable("no END DESIGN")
        if self.checker is None:
            raise Unreadable("no DIEAREA")
        if self.unjudged:
            print(f"outline: {self.path}: {self.unjudged} instances of a global placement, not yet legal, "
                  f"are left out; fixed ones are judged")
        return self.checker

    def lef_vias(self):
        for name, shapes in self.technology.vias.items():
            self.vias[name] = [(layer, tuple(self.dbu(value) for value in rect)) for layer, rect in shapes]

    def die(self, words):
        points = []
        while words.peek() is not None:
            points.append(words.point())
        if len(points) != 2:
            raise Unreadable("the die is a polygon, which this check does not judge")
        if self.scale is None:
            raise Unreadable("DIEAREA comes before UNITS")
        self.checker = Checker(self.path, bounding(points), self.scale)

    def section(self, stream, name):
        handler = {"VIAS": self.via, "NONDEFAULTRULES": self.rule, "COMPONENTS": self.component,
                   "PINS": self.pin, "SPECIALNETS": self.special_net, "NETS": self.net,
                   "FILLS": self.fill}.get(name)
        if name in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS", "FILLS") and self.checker is None:
            raise Unreadable(f"{name} comes before DIEAREA")
        for word in stream:
            if word == "END":
                if next(stream, None) != name:
                    raise Unreadable(f"{name} ends with another section's END")
                return
            words = [word] + statement(stream)
            if handler is not None:
                handler(Words(words))
        raise Unreadable(f"the file ends inside {name}")

    def via(self, words):
        words.take()
        name = words.take()
        shapes = []
        rule = []
        while words.peek() is not None:
            word = words.take()
            if word == "+" and words.peek() in ("RECT", "POLYGON"):
                kind = words.take()
                layer = words.take()
                if words.peek() == "+" and words.peek(1) == "MASK":
                    words.take(3)
                points = []
                while words.peek() == "(":
                    points.append(words.point())
                shapes.append((layer, bounding(points)))
            elif word == "+":
                continue
            else:
                rule.append(word)
        if rule:
            shapes += generated_via(rule, float)
        self.vias[name] = shapes

    def rule(self, words):
        words.take()
        name = words.take()
        widths = {}
        while words.peek() is not None:
            if words.take() == "LAYER":
                layer = words.take()
                if words.peek() == "WIDTH":
                    words.take()
                    widths[layer] = float(words.take())
        self.rules[name] = widths

    def component(self, words):
        words.take()
        name = words.take()
        master = words.take()
        while words.peek() is not None:
            word = words.take()
            if word in ("PLACED", "FIXED", "COVER"):
                if word == "PLACED" and self.fixed_only:
                    self.unjudged += 1
                    return
                x, y, _ = words.point()
                orientation = words.take()
                if master not in self.technology.macros or self.technology.macros[master]["size"] is None:
                    raise Unreadable(f"no LEF gives the size of {master}")
                width, height = (self.dbu(value) for value in self.technology.macros[master]["size"])
                if orientation in ("E", "W", "FE", "FW"):
                    width, height = height, width
                self.checker.add("instance", "-", f"{name} ({master})", (x, y, x + width, y + height))
                return
        raise Unreadable(f"instance {name} is not placed")

    def pin(self, words):
        words.take()
        name = words.take()
        ports = [{"shapes": [], "place": None}]
        while words.peek() is not None:
            if words.take() != "+":
                continue
            keyword = words.take()
            port = ports[-1]
            if keyword == "PORT":
                if port["shapes"] or port["place"]:
                    ports.append({"shapes": [], "place": None})
            elif keyword in ("LAYER", "POLYGON"):
                layer = words.take()
                while words.peek() in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                    words.take(2)
                points = []
                while words.peek() == "(":
                    points.append(words.point())
                port["shapes"].append((layer, bounding(points)))
            elif keyword == "VIA":
                via = words.take()
                if words.peek() == "MASK":
                    words.take(2)
                x, y, _ = words.point()
                port["shapes"] += [(layer, place(rect, "N", x, y)) for layer, rect in self.via_shapes(via)]
            elif keyword in ("PLACED", "FIXED", "COVER"):
                x, y, _ = words.point()
                port["place"] = (x, y, words.take())
        for port in ports:
            if port["shapes"] and port["place"] is None:
                raise Unreadable(f"pin {name} has shapes but no place")
            for layer, rect in port["shapes"]:
                x, y, orientation = port["place"]
                self.checker.add("pin", layer, name, place(rect, orientation, x, y))

    def via_shapes(self, name):
        if name not in self.vias:
            raise Unreadable(f"via {name} is not defined")
        return self.vias[name]

    def net(self, words):
        self.wiring(words, special=False)

    def special_net(self, words):
        self.wiring(words, special=True)

    def wiring(self, words, special):
        words.take()
        name = words.take()
        widths = {}
        if "NONDEFAULTRULE" in words.words:
            rule = words.words[words.words.index("NONDEFAULTRULE") + 1]
            if rule not in self.rules:
                raise Unreadable(f"net {name} names the undefined rule {rule}")
            widths = self.rules[rule]
        if "SUBNET" in words.words:
            raise Unreadable(f"net {name} has a subnet, which this check does not read")
        kind = "special wire" if special else "wire"
        while words.peek() is not None:
            if words.take() != "+":
                continue
            keyword = words.take()
            if keyword in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                self.route(words, name, kind, special, widths)
            elif keyword == "SHIELD" and special:
                words.take()
                self.route(words, name, kind, special, widths)
            elif special and keyword in ("RECT", "POLYGON"):
                layer = words.take()
                if words.peek() == "+" and words.peek(1) == "MASK":
                    words.take(3)
                points = []
                while words.peek() == "(":
                    points.append(words.point())
                self.checker.add(kind, layer, name, bounding(points))
            elif special and keyword == "VIA":
                via = words.take()
                orientation = words.take() if words.peek() in ORIENTATIONS else "N"
                while words.peek() == "(":
                    x, y, _ = words.point()
                    for layer, rect in self.via_shapes(via):
                        self.checker.add("via", layer, name, place(rect, orientation, x, y))

    def width(self, layer, widths):
        if layer in widths:
            return widths[layer]
        if layer not in self.technology.widths:
            raise Unreadable(f"no LEF gives the width of {layer}")
        return self.dbu(self.technology.widths[layer])

    def route(self, words, name, kind, special, widths):
        while True:
            layer = words.take()
            if special:
                width = float(words.take())
            else:
                width = self.width(layer, widths)
            while True:
                if words.peek() == "+" and words.peek(1) in ("SHAPE", "STYLE", "MASK"):
                    words.take(3)
                elif not special and words.peek() == "TAPER":
                    words.take()
                    width = self.width(layer, {})
                elif not special and words.peek() == "TAPERRULE":
                    words.take()
                    width = self.width(layer, self.rules.get(words.take(), {}))
                elif not special and words.peek() == "STYLE":
                    words.take(2)
                else:
                    break
            previous = None
            virtual = False
            while True:
                word = words.peek()
                if word == "(":
                    point = words.point(previous)
                    if previous is not None and not virtual:
                        self.segment(kind, layer, name, previous, point, width, 0.0 if special else width / 2)
                    previous = point
                    virtual = False
                elif word == "MASK":
                    words.take(2)
                elif word == "VIRTUAL":
                    words.take()
                    virtual = True
                elif word == "RECT":
                    words.take()
                    offsets = words.take(6)
                    if previous is None or offsets[0] != "(" or offsets[5] != ")":
                        raise Unreadable(f"can't read a RECT of net {name}")
                    dx1, dy1, dx2, dy2 = (float(value) for value in offsets[1:5])
                    self.checker.add(kind, layer, name, (previous[0] + dx1, previous[1] + dy1,
                                                         previous[0] + dx2, previous[1] + dy2))
                elif word == "NEW":
                    words.take()
                    break
                elif word is None or word == "+":
                    return
                else:
                    via = words.take()
                    if previous is None:
                        raise Unreadable(f"via {via} of net {name} has no point")
                    orientation = words.take() if words.peek() in ORIENTATIONS else "N"
                    columns, rows, step_x, step_y = 1, 1, 0.0, 0.0
                    if words.peek() == "DO":
                        _, columns, _, rows, _, step_x, step_y = words.take(7)
                        columns, rows, step_x, step_y = int(columns), int(rows), float(step_x), float(step_y)
                    shapes = self.via_shapes(via)
                    for via_layer, rect in shapes:
                        box = place(rect, orientation, previous[0], previous[1])
                        box = (box[0], box[1], box[2] + (columns - 1) * step_x, box[3] + (rows - 1) * step_y)
                        self.checker.add("via", via_layer, name, box)
                    others = [via_layer for via_layer, _ in shapes
                              if via_layer in self.technology.routing and via_layer != layer]
                    if others:
                        layer = others[0]
                        if not special:
                            width = self.width(layer, widths)

    def segment(self, kind, layer, name, start, end, width, extension):
        half = width / 2
        start_extension = extension if start[2] is None else start[2]
        end_extension = extension if end[2] is None else end[2]
        (x1, y1, e1), (x2, y2, e2) = sorted([(start[0], start[1], start_extension),
                                             (end[0], end[1], end_extension)])
        if x1 == x2:
            low, high = (e1, e2) if y1 <= y2 else (e2, e1)
            rect = (x1 - half, min(y1, y2) - low, x1 + half, max(y1, y2) + high)
        elif y1 == y2:
            rect = (x1 - e1, y1 - half, x2 + e2, y1 + half)
        else:
            reach = max(half, e1, e2)
            rect = (min(x1, x2) - reach, min(y1, y2) - reach, max(x1, x2) + reach, max(y1, y2) + reach)
        self.checker.add(kind, layer, name, rect)

    def fill(self, words):
        words.take()
        keyword = words.take()
        if keyword == "LAYER":
            layer = words.take()
            while words.peek() is not None:
                word = words.take()
                if word in ("RECT", "POLYGON"):
                    points = []
                    while words.peek() == "(":
                        points.append(words.point())
                    self.checker.add("fill", layer, "fill", bounding(points))
        elif keyword == "VIA":
            via = words.take()
            while words.peek() is not None:
                if words.peek() == "(":
                    x, y, _ = words.point()
                    for layer, rect in self.via_shapes(via):
                        self.checker.add("fill", layer, "fill", place(rect, "N", x, y))
                else:
                    words.take()


def check_abstract(technology, path):
    """Pins and obstructions of each macro in a LEF against its SIZE."""
    scale = 1000.0
    checkers = []
    stream = tokens(path)
    for word in stream:
        if word == "MACRO":
            name = next(stream)
            macro = read_macro(stream, name, technology.vias)
            if macro["size"] is None:
                raise Unreadable(f"macro {name} has no SIZE")
            origin_x, origin_y = macro["origin"]
            width, height = macro["size"]
            outline = tuple(round(value * scale) for value in (-origin_x, -origin_y, width - origin_x, height - origin_y))
            checker = Checker(f"{path} ({name})", outline, scale)
            for owner, layer, rect in macro["shapes"]:
                checker.add("pin shape" if owner != "OBS" else "obstruction", layer, owner,
                            tuple(round(value * scale) for value in rect))
            checkers.append(checker)
        elif word == "UNITS":
            words = []
            for inner in stream:
                if inner == "UNITS" and words == ["END"]:
                    break
                if inner == ";":
                    if words[:2] == ["DATABASE", "MICRONS"]:
                        scale = float(words[2])
                    words = []
                else:
                    words.append(inner)
        elif word in ("LAYER", "VIA", "VIARULE", "SITE", "NONDEFAULTRULE"):
            skip_block(stream, next(stream))
        elif word in ("PROPERTYDEFINITIONS", "SPACING"):
            skip_block(stream, word)
        elif word == "END":
            if next(stream, "LIBRARY") == "LIBRARY":
                break
        else:
            statement(stream)
    if not checkers:
        raise Unreadable("no MACRO")
    return checkers


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and macro LEF files")
    parser.add_argument("--def", dest="layouts", nargs="*", default=[], help="DEF files to check")
    parser.add_argument("--abstract", nargs="*", default=[], help="LEF abstracts to check")
    parser.add_argument("--fixed-instances-only", action="store_true",
                        help="judge only FIXED instances, for a global placement")
    arguments = parser.parse_args()
    if not arguments.layouts and not arguments.abstract:
        parser.error("give a DEF or an abstract to check")

    technology = Technology()
    passed = True
    for path in arguments.lef:
        try:
            technology.read(path)
        except (Unreadable, OSError, ValueError, IndexError, StopIteration) as fault:
            print(f"outline: can't read {path}: {fault}")
            return 1

    checkers = []
    for path in arguments.layouts:
        try:
            checkers.append(Layout(technology, path, arguments.fixed_instances_only).check())
        except (Unreadable, OSError, ValueError, IndexError, StopIteration, KeyError) as fault:
            print(f"outline: can't read {path}: {fault}")
            passed = False
    for path in arguments.abstract:
        try:
            checkers += check_abstract(technology, path)
        except (Unreadable, OSError, ValueError, IndexError, StopIteration, KeyError) as fault:
            print(f"outline: can't read {path}: {fault}")
            passed = False

    for checker in checkers:
        passed = checker.finish() and passed
    print("outline: pass" if passed else "outline: FAIL")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
