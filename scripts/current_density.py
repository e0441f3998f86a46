#!/usr/bin/env python3
# Average DC current density of every supply segment and via, from a level's sign-off IR currents

import argparse
import hashlib
import math
import os
import re
import sys

CURRENT_HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location", "Node1 Layer", "Node1 X location",
                  "Node1 Y location", "Current"]
NETS = ("VDD", "VSS")
BIN = 20000
TOLERANCE = 1.0


class InputError(Exception):
    pass


def need(path, what):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise InputError(f"missing {what} (absent or empty): {path}")


def sha12(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()[:12]


def statements(stream):
    """LEF lines as word lists, without comments and the closing ';'."""
    for line in stream:
        words = line.split("#", 1)[0].replace(";", " ").split()
        if words:
            yield words


# Technology LEF: layer order, kinds, limits and fixed vias
def read_tech(path):
    need(path, "technology LEF")
    layers = {}
    order = []
    vias = {}
    block = None
    via_layer = None
    with open(path) as stream:
        for words in statements(stream):
            keyword = words[0].upper()
            if block is None:
                if keyword == "LAYER" and len(words) == 2:
                    block = ("LAYER", words[1])
                    layers[words[1]] = {"type": None, "limit": None}
                    order.append(words[1])
                elif keyword == "VIA" and len(words) >= 2:
                    block = ("VIA", words[1])
                    vias[words[1]] = {"rects": {}}
                    via_layer = None
                elif keyword in ("VIARULE", "NONDEFAULTRULE", "SITE", "MACRO") and len(words) >= 2:
                    block = ("SKIP", words[1])
                elif keyword in ("UNITS", "PROPERTYDEFINITIONS") and len(words) == 1:
                    block = ("SKIP", words[0])
                continue
            kind, name = block
            if keyword == "END" and words[1:] == [name]:
                block = None
            elif kind == "LAYER" and keyword == "TYPE":
                layers[name]["type"] = words[1]
            elif kind == "LAYER" and words[:2] == ["DCCURRENTDENSITY", "AVERAGE"]:
                try:
                    layers[name]["limit"] = float(words[2])
                except (IndexError, ValueError):
                    raise InputError(f"unparsed DCCURRENTDENSITY of {name} in {path}: {' '.join(words)}")
            elif kind == "VIA" and keyword == "LAYER":
                via_layer = words[1]
                vias[name]["rects"].setdefault(via_layer, [])
            elif kind == "VIA" and keyword == "RECT" and via_layer is not None:
                vias[name]["rects"][via_layer].append(tuple(float(value) for value in words[-4:]))
    if block is not None:
        raise InputError(f"{block[0]} {block[1]} has no END in {path}")
    if not any(layer["type"] == "ROUTING" for layer in layers.values()):
        raise InputError(f"no routing layers in {path}")
    return layers, order, vias


# Supply pin shapes of macros, in microns from the macro's origin
def read_macro_lef(path, macros):
    need(path, "LEF")
    macro = None
    pin = None
    with open(path) as stream:
        for words in statements(stream):
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                macros[macro] = {"size": None, "origin": (0.0, 0.0), "pins": {}, "class": None}
            elif macro is None:
                continue
            elif words[0] == "END" and words[1:] == [macro]:
                macro = None
            elif words[0] == "CLASS" and pin is None:
                macros[macro]["class"] = words[1]
            elif words[0] == "SIZE" and pin is None:
                macros[macro]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "ORIGIN" and pin is None:
                macros[macro]["origin"] = (float(words[1]), float(words[2]))
            elif words[0] == "PIN":
                pin = {"name": words[1], "use": None, "rects": [], "polygon": False}
                layer = None
            elif pin is not None and words[0] == "END" and words[1:] == [pin["name"]]:
                if pin["use"] in ("POWER", "GROUND"):
                    if pin["polygon"]:
                        raise InputError(f"supply pin {pin['name']} of {macro} has a POLYGON, which is not read: "
                                         f"{path}")
                    macros[macro]["pins"][pin["name"]] = pin["rects"]
                pin = None
            elif pin is not None and words[0] == "USE":
                pin["use"] = words[1]
            elif pin is not None and words[0] == "LAYER":
                layer = words[1]
            elif pin is not None and words[0] == "RECT" and layer is not None:
                numbers = [word for word in words[1:] if word != "MASK"]
                pin["rects"].append((layer, *(float(value) for value in numbers[-4:])))
            elif pin is not None and words[0] == "POLYGON":
                pin["polygon"] = True


def place(point, location, orient, size):
    x, y = point
    width, height = size
    if orient == "N":
        return location[0] + x, location[1] + y
    if orient == "FS":
        return location[0] + x, location[1] + height - y
    if orient == "FN":
        return location[0] + width - x, location[1] + y
    if orient == "S":
        return location[0] + width - x, location[1] + height - y
    raise InputError(f"orientation {orient} is not read")


class Shapes:
    """Rectangles of one net and layer, binned for look-up."""

    def __init__(self):
        self.rects = []
        self.bins = {}

    def add(self, x0, y0, x1, y1, label):
        index = len(self.rects)
        self.rects.append((min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1), label))
        for bx in range(int(min(x0, x1) // BIN), int(max(x0, x1) // BIN) + 1):
            for by in range(int(min(y0, y1) // BIN), int(max(y0, y1) // BIN) + 1):
                self.bins.setdefault((bx, by), []).append(index)

    def near(self, x0, y0, x1, y1):
        found = set()
        for bx in range(int(min(x0, x1) // BIN), int(max(x0, x1) // BIN) + 1):
            for by in range(int(min(y0, y1) // BIN), int(max(y0, y1) // BIN) + 1):
                found.update(self.bins.get((bx, by), ()))
        return [self.rects[index] for index in found]


def inside(rect, x, y, margin=TOLERANCE):
    return rect[0] - margin <= x <= rect[2] + margin and rect[1] - margin <= y <= rect[3] + margin


def distance(rect, x, y):
    dx = max(rect[0] - x, 0.0, x - rect[2])
    dy = max(rect[1] - y, 0.0, y - rect[3])
    return math.hypot(dx, dy)


def crosses(rect, x0, y0, x1, y1):
    """Whether the segment touches the rectangle (Liang-Barsky clipping)."""
    low, high = 0.0, 1.0
    for start, step, lower, upper in ((x0, x1 - x0, rect[0] - TOLERANCE, rect[2] + TOLERANCE),
                                      (y0, y1 - y0, rect[1] - TOLERANCE, rect[3] + TOLERANCE)):
        if step == 0:
            if start < lower or start > upper:
                return False
            continue
        near_t, far_t = (lower - start) / step, (upper - start) / step
        if near_t > far_t:
            near_t, far_t = far_t, near_t
        low, high = max(low, near_t), min(high, far_t)
        if low > high:
            return False
    return True


# DEF: supply wiring, via definitions, macro pins and supply pins
def points_of(words, path, line):
    points = []
    index = 0
    while index < len(words):
        if words[index] != "(":
            break
        try:
            end = words.index(")", index)
        except ValueError:
            raise InputError(f"unparsed special wiring in {path}: {line}")
        values = words[index + 1:end]
        if len(values) not in (2, 3):
            raise InputError(f"unparsed special wiring in {path}: {line}")
        previous = points[-1] if points else (None, None)
        coordinate = []
        for axis, value in enumerate(values[:2]):
            if value == "*":
                if previous[axis] is None:
                    raise InputError(f"unparsed special wiring in {path}: {line}")
                coordinate.append(previous[axis])
            else:
                coordinate.append(float(value))
        points.append(tuple(coordinate))
        index = end + 1
    return points, words[index:]


def via_from_rule(name, words, path):
    fields = {}
    index = 0
    while index < len(words):
        if words[index] != "+":
            raise InputError(f"unparsed via {name} in {path}")
        key = words[index + 1]
        counts = {"VIARULE": 1, "CUTSIZE": 2, "LAYERS": 3, "CUTSPACING": 2, "ENCLOSURE": 4, "ROWCOL": 2,
                  "ORIGIN": 2, "OFFSET": 4, "PATTERN": 1}
        if key not in counts:
            raise InputError(f"unparsed via {name} in {path}: + {key}")
        fields[key] = words[index + 2:index + 2 + counts[key]]
        index += 2 + counts[key]
    try:
        bottom, cut, top = fields["LAYERS"]
        cut_x, cut_y = (float(value) for value in fields["CUTSIZE"])
        space_x, space_y = (float(value) for value in fields["CUTSPACING"])
        enclosure = [float(value) for value in fields["ENCLOSURE"]]
        rows, columns = (int(value) for value in fields.get("ROWCOL", ["1", "1"]))
        origin = [float(value) for value in fields.get("ORIGIN", ["0", "0"])]
        offset = [float(value) for value in fields.get("OFFSET", ["0", "0", "0", "0"])]
    except (KeyError, ValueError):
        raise InputError(f"unparsed via {name} in {path}")
    half_x = (columns * cut_x + (columns - 1) * space_x) / 2.0
    half_y = (rows * cut_y + (rows - 1) * space_y) / 2.0
    boxes = [(offset[0] - half_x - enclosure[0], offset[1] - half_y - enclosure[1],
              offset[0] + half_x + enclosure[0], offset[1] + half_y + enclosure[1]),
             (offset[2] - half_x - enclosure[2], offset[3] - half_y - enclosure[3],
              offset[2] + half_x + enclosure[2], offset[3] + half_y + enclosure[3])]
    box = (min(b[0] for b in boxes) + origin[0], min(b[1] for b in boxes) + origin[1],
           max(b[2] for b in boxes) + origin[0], max(b[3] for b in boxes) + origin[1])
    return {"layers": (bottom, cut, top), "cuts": rows * columns, "box": box}


def via_from_rects(name, rects, layers, units, path):
    """A via drawn as rectangles, from the DEF (database units) or the technology LEF (microns)."""
    cut_layers = [layer for layer in rects if layers.get(layer, {}).get("type") == "CUT"]
    metal_layers = [layer for layer in rects if layers.get(layer, {}).get("type") == "ROUTING"]
    if len(cut_layers) != 1 or len(metal_layers) != 2:
        raise InputError(f"via {name} is not two metals and a cut: {path}")
    every = [rect for layer in rects for rect in rects[layer]]
    box = (min(r[0] for r in every) * units, min(r[1] for r in every) * units,
           max(r[2] for r in every) * units, max(r[3] for r in every) * units)
    return {"layers": (metal_layers[0], cut_layers[0], metal_layers[1]), "cuts": len(rects[cut_layers[0]]),
            "box": box}


def read_def(path, layers, tech_vias, macros):
    need(path, "DEF")
    units = None
    vias = {}
    wires = {}
    via_places = {}
    pin_boxes = {}
    components = []
    net_pins = {}
    section = None
    net = None
    pending = ""
    with open(path) as stream:
        for raw in stream:
            line = raw.strip()
            if not line or line.startswith("#"):
                continue
            words = line.split()
            if words[0] == "UNITS":
                units = float(words[3])
                continue
            if words[0] in ("VIAS", "COMPONENTS", "SPECIALNETS", "PINS"):
                section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section is None:
                continue

            if section == "VIAS":
                pending = f"{pending} {line}".strip()
                if not pending.endswith(";"):
                    continue
                words = pending.rstrip(";").split()
                pending = ""
                name = words[1]
                if "VIARULE" in words:
                    vias[name] = via_from_rule(name, words[2:], path)
                else:
                    rects = {}
                    for match in re.finditer(r"\+ RECT (\S+) (?:\+ MASK \d+ )?\( (\S+) (\S+) \) \( (\S+) (\S+) \)",
                                             " ".join(words)):
                        rects.setdefault(match.group(1), []).append(
                            tuple(float(value) / units for value in match.groups()[1:]))
                    if not rects:
                        raise InputError(f"unparsed via {name} in {path}")
                    vias[name] = via_from_rects(name, rects, layers, units, path)

            elif section == "COMPONENTS":
                pending = f"{pending} {line}".strip()
                if not pending.endswith(";"):
                    continue
                words = pending.split()
                pending = ""
                if words[2] not in macros or not macros[words[2]]["pins"]:
                    continue
                for key in ("PLACED", "FIXED"):
                    if key in words:
                        at = words.index(key)
                        components.append((words[1], words[2], (float(words[at + 2]), float(words[at + 3])),
                                           words[at + 5]))
                        break
                else:
                    raise InputError(f"unplaced macro {words[1]} in {path}")

            elif section == "PINS":
                pending = f"{pending} {line}".strip()
                if not pending.endswith(";"):
                    continue
                words = pending.split()
                pending = ""
                if "NET" not in words or words[words.index("NET") + 1] not in NETS:
                    continue
                pin_net = words[words.index("NET") + 1]
                text = " ".join(words)
                for port in text.split("+ PORT")[1:] if "+ PORT" in text else [text]:
                    shapes = re.findall(r"\+ LAYER (\S+) \( (\S+) (\S+) \) \( (\S+) (\S+) \)", port)
                    spot = re.search(r"\+ (?:FIXED|PLACED|COVER) \( (\S+) (\S+) \) (\S+)", port)
                    if not shapes or not spot:
                        raise InputError(f"unparsed supply pin in {path}: {text[:120]}")
                    if spot.group(3) != "N":
                        raise InputError(f"supply pin orientation {spot.group(3)} is not read: {path}")
                    x, y = float(spot.group(1)), float(spot.group(2))
                    for layer, x0, y0, x1, y1 in shapes:
                        pin_boxes.setdefault((pin_net, layer), []).append(
                            (x + float(x0), y + float(y0), x + float(x1), y + float(y1)))

            elif section == "SPECIALNETS":
                if words[0] == "-":
                    net = words[1]
                    net_pins[net] = re.findall(r"\( \* (\S+) \)", line.split(" + ")[0])
                    continue
                if words[0] == "(":
                    net_pins.setdefault(net, []).extend(re.findall(r"\( \* (\S+) \)", line.split(" + ")[0]))
                    continue
                if net not in NETS:
                    continue
                if words[0] == "+" and words[1] in ("ROUTED", "FIXED", "COVER"):
                    words = words[2:]
                elif words[0] == "NEW":
                    words = words[1:]
                elif words[0] == "+" and words[1] in ("USE", "SOURCE", "WEIGHT", "FIXEDBUMP", "PROPERTY"):
                    continue
                elif words == [";"]:
                    continue
                else:
                    raise InputError(f"unparsed special wiring in {path}: {line}")
                layer = words[0]
                try:
                    width = float(words[1])
                except (IndexError, ValueError):
                    raise InputError(f"unparsed special wiring in {path}: {line}")
                rest = words[2:]
                if rest[:2] == ["+", "SHAPE"]:
                    rest = rest[3:]
                if rest[:2] == ["+", "MASK"]:
                    rest = rest[3:]
                points, tail = points_of(rest, path, line)
                tail = [word for word in tail if word != ";"]
                if tail and tail[0] != "MASK" and len(points) == 1:
                    if len(tail) != 1:
                        raise InputError(f"unparsed special wiring in {path}: {line}")
                    via_places.setdefault(net, []).append((tail[0], points[0]))
                elif not tail and len(points) >= 2:
                    if width <= 0:
                        raise InputError(f"wire of no width in {path}: {line}")
                    for (x0, y0), (x1, y1) in zip(points, points[1:]):
                        if x0 != x1 and y0 != y1:
                            raise InputError(f"diagonal special wire in {path}: {line}")
                        half = width / 2.0
                        if y0 == y1:
                            rect = (min(x0, x1), y0 - half, max(x0, x1), y0 + half)
                        else:
                            rect = (x0 - half, min(y0, y1), x0 + half, max(y0, y1))
                        wires.setdefault(net, []).append((layer, rect, width, "special"))
                else:
                    raise InputError(f"unparsed special wiring in {path}: {line}")
    if units is None:
        raise InputError(f"no UNITS in {path}")
    for net in NETS:
        if net not in wires:
            raise InputError(f"no special wiring of {net} in {path}")

    # macro and cell supply pins join the net whose header names them
    for name, cell, location, orient in components:
        macro = macros[cell]
        kind = "cell" if macro["class"] in ("CORE", "ENDCAP") else "macro"
        size = macro["size"]
        if size is None:
            raise InputError(f"macro {cell} has no SIZE")
        for pin, rects in macro["pins"].items():
            owners = [net for net in NETS if pin in net_pins.get(net, [])]
            if len(owners) != 1:
                continue
            for layer, x0, y0, x1, y1 in rects:
                corners = [place((x + macro["origin"][0], y + macro["origin"][1]), location,
                                 orient, (size[0] * units, size[1] * units))
                           for x, y in ((x0 * units, y0 * units), (x1 * units, y1 * units))]
                rect = (min(c[0] for c in corners), min(c[1] for c in corners),
                        max(c[0] for c in corners), max(c[1] for c in corners))
                width = min(rect[2] - rect[0], rect[3] - rect[1])
                wires[owners[0]].append((layer, rect, width, kind))

    for name, via in tech_vias.items():
        if name not in vias:
            vias[name] = via_from_rects(name, via["rects"], layers, units, "the technology LEF")
    return units, vias, wires, via_places, pin_boxes


def read_currents(path, net):
    need(path, f"{net} current report")
    rows = []
    with open(path) as stream:
        header = None
        for number, line in enumerate(stream, start=1):
            if line.startswith("#"):
                continue
            fields = line.rstrip("\n").split(",")
            if header is None:
                header = fields
                if header != CURRENT_HEADER:
                    raise InputError(f"unexpected header in {path}: {line.strip()}")
                continue
            try:
                if len(fields) != 7 or not fields[0] or not fields[3]:
                    raise ValueError
                values = [float(fields[index]) for index in (1, 2, 4, 5, 6)]
                if not all(math.isfinite(value) for value in values):
                    raise ValueError
            except ValueError:
                raise InputError(f"unparsed line {number} in {path}: {line.strip()}")
            rows.append((fields[0], values[0], values[1], fields[3], values[2], values[3], abs(values[4]), number))
    if not rows:
        raise InputError(f"no rows in {path}")
    return rows


def wire_width(shapes, x0, y0, x1, y1):
    """Width of the wire or macro pin that holds the segment, else of the narrowest one that it
    crosses, else of the cell pin that holds it or the narrowest cell pin it crosses."""
    candidates = shapes.near(x0, y0, x1, y1)
    for kinds in (("special", "macro"), ("cell",)):
        mine = [rect for rect in candidates if rect[4][1] in kinds]
        holding = [rect for rect in mine if inside(rect, x0, y0) and inside(rect, x1, y1)]
        if holding:
            return max(rect[4][0] for rect in holding), "wire" if kinds[0] == "special" else "cell pin"
        crossing = [rect for rect in mine if crosses(rect, x0, y0, x1, y1)]
        if crossing:
            return min(rect[4][0] for rect in crossing), "crossing" if kinds[0] == "special" else "cell pin"
    return None, None


class Tally:
    """Count and worst item of one net and layer."""

    def __init__(self, limit):
        self.limit = limit
        self.count = 0
        self.over = 0
        self.worst = None
        self.kinds = {}

    def add(self, density, item):
        self.count += 1
        self.kinds[item["on"]] = self.kinds.get(item["on"], 0) + 1
        if density > self.limit:
            self.over += 1
        if self.worst is None or density > self.worst["density"]:
            self.worst = dict(item, density=density, share=density / self.limit)


def check_level(args):
    layers, order, tech_vias = read_tech(args.tech_lef)
    macros = {}
    for path in args.lef:
        read_macro_lef(path, macros)
    units, vias, wires, via_places, pin_boxes = read_def(args.def_file, layers, tech_vias, macros)
    problems = []

    # shapes and via arrays by net and layer
    shapes = {}
    for net, items in wires.items():
        for layer, rect, width, kind in items:
            shapes.setdefault((net, layer), Shapes()).add(*rect, (width / units, kind))
    arrays = {}
    for net, places in via_places.items():
        for name, (x, y) in places:
            if name not in vias:
                problems.append(f"via {name} of {net} at ({x / units:.3f}, {y / units:.3f}) has no definition")
                continue
            via = vias[name]
            if any(layer not in layers for layer in via["layers"]):
                problems.append(f"via {name} of {net} names a layer that the technology LEF lacks")
                continue
            box = via["box"]
            low, high = sorted((via["layers"][0], via["layers"][2]), key=order.index)
            arrays.setdefault((net, low, high), Shapes()).add(
                x + box[0], y + box[1], x + box[2], y + box[3],
                {"name": name, "at": (x / units, y / units), "amps": 0.0, "edges": 0, "cuts": via["cuts"],
                 "cut": via["layers"][1]})
    reach = args.via_reach * units

    def tally(tallies, layer):
        if layer not in tallies:
            if layers[layer]["limit"] is None:
                raise InputError(f"no DCCURRENTDENSITY AVERAGE for {layer} in {args.tech_lef}")
            tallies[layer] = Tally(layers[layer]["limit"])
        return tallies[layer]

    results = {}
    straps = {}
    for net in NETS:
        path = os.path.join(args.ir, f"{net}.current.csv")
        rows = read_currents(path, net)
        tallies = {}
        for layer0, x0, y0, layer1, x1, y1, amps, number in rows:
            for layer in (layer0, layer1):
                if layer not in layers:
                    raise InputError(f"unknown layer {layer} in line {number} of {path}")
            where = f"line {number} of {path}: {net} {layer0} ({x0}, {y0}) to {layer1} ({x1}, {y1})"
            p0 = (x0 * units, y0 * units)
            p1 = (x1 * units, y1 * units)

            # segment: the wire under it gives the width
            if layer0 == layer1:
                if layers[layer0]["type"] != "ROUTING":
                    raise InputError(f"segment on {layer0}, which is not a routing layer, {where}")
                width, on = None, None
                if (net, layer0) in shapes:
                    width, on = wire_width(shapes[(net, layer0)], *p0, *p1)
                if width is None:
                    problems.append(f"no wire under the segment, {where}")
                    continue
                tally(tallies, layer0).add(amps * 1e3 / width, {
                    "amps": amps, "size": f"{width:.2f} um", "on": on,
                    "where": f"({x0:.2f}, {y0:.2f}) to ({x1:.2f}, {y1:.2f})"})
                continue

            # The IR solver does not model a via array cut by cut. In the release 1.1 runs it joins an
            # array to the nodes that it keeps on each of the two layers, one edge per pair of nodes: the
            # rail stacks (1 x 5 and 1 x 2 cuts) and the 4 x 6 arrays on the SRAM pins are one edge each,
            # a 6 x 1 TopVia2 array under a 12 um strap two or three, and their TopMetal2 node can lie up
            # to 4 um outside the array on the strap's 10 um node grid. So every via edge goes to the
            # nearest array of its layer pair, seen from both nodes, and an array's current is the sum of
            # its edges over its cuts. The CSV holds magnitudes only, so an array whose edges carry
            # current both ways is overstated.
            low, high = sorted((layer0, layer1), key=order.index)
            between = order[order.index(low) + 1:order.index(high)]
            if len(between) != 1 or layers[between[0]]["type"] != "CUT":
                raise InputError(f"via between layers that are not neighbours, {where}")
            index = arrays.get((net, low, high))
            nearby = index.near(min(p0[0], p1[0]) - reach, min(p0[1], p1[1]) - reach,
                                max(p0[0], p1[0]) + reach, max(p0[1], p1[1]) + reach) if index else []
            ranked = sorted((distance(rect, *p0) + distance(rect, *p1), position, rect)
                            for position, rect in enumerate(nearby)
                            if distance(rect, *p0) <= reach and distance(rect, *p1) <= reach)
            if not ranked:
                problems.append(f"no via of the DEF within {args.via_reach} um, {where}")
                continue
            if len(ranked) > 1 and ranked[1][0] - ranked[0][0] < TOLERANCE:
                problems.append(f"two vias of the DEF equally near, {where}")
                continue
            array = ranked[0][2][4]
            array["amps"] += amps
            array["edges"] += 1

        # via arrays, once each
        unused = {}
        for (array_net, low, high), index in sorted(arrays.items()):
            if array_net != net:
                continue
            for rect in index.rects:
                array = rect[4]
                if array["edges"] == 0:
                    unused[array["cut"]] = unused.get(array["cut"], 0) + 1
                    continue
                x, y = array["at"]
                edges = f"{array['edges']} edge" + ("s" if array["edges"] > 1 else "")
                tally(tallies, array["cut"]).add(array["amps"] * 1e3 / array["cuts"], {
                    "amps": array["amps"], "size": f"{array['cuts']} cuts", "on": edges,
                    "where": f"({x:.2f}, {y:.2f}) {array['name']}"})
        results[net] = (tallies, unused)
        if args.strap_layer:
            straps[net] = strap_currents(net, args.strap_layer, wires[net], pin_boxes, rows, units)
    if problems:
        raise InputError("\n".join(problems))
    return layers, order, results, straps


def strap_currents(net, layer, wires, pin_boxes, rows, units):
    """Current out of the pin shapes of every strap on the layer, and its largest segment."""
    boxes = [tuple(value / units for value in box) for box in pin_boxes.get((net, layer), [])]
    margin = TOLERANCE / units
    straps = []
    for wire_layer, rect, width, kind in wires:
        if wire_layer != layer or kind != "special":
            continue
        rect = tuple(value / units for value in rect)
        mine = sorted(box for box in boxes
                      if box[0] < rect[2] and rect[0] < box[2] and box[1] < rect[3] and rect[1] < box[3])
        horizontal = rect[2] - rect[0] > rect[3] - rect[1]
        straps.append({"rect": rect, "pins": mine, "width": width / units, "feed": [0.0] * len(mine),
                       "largest": 0.0, "axis": "y" if horizontal else "x",
                       "position": (rect[1] + rect[3]) / 2.0 if horizontal else (rect[0] + rect[2]) / 2.0,
                       "length": max(rect[2] - rect[0], rect[3] - rect[1])})
    for layer0, x0, y0, layer1, x1, y1, amps, _ in rows:
        if layer not in (layer0, layer1):
            continue
        for strap in straps:
            for pin, box in enumerate(strap["pins"]):
                in0 = layer0 == layer and inside(box, x0, y0, margin)
                in1 = layer1 == layer and inside(box, x1, y1, margin)
                if in0 != in1:
                    strap["feed"][pin] += amps
            if layer0 == layer1 and inside(strap["rect"], x0, y0, margin) and inside(strap["rect"], x1, y1, margin):
                strap["largest"] = max(strap["largest"], amps)
    straps.sort(key=lambda strap: strap["position"])
    return straps


def simple_table(header, body):
    widths = [max(len(row[column]) for row in [header] + body) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        cells = [row[0].ljust(widths[0])] + [cell.rjust(width) for cell, width in zip(row[1:], widths[1:])]
        return "  ".join(cells).rstrip()
    return [rule, line(header), rule] + [line(row) for row in body] + [rule]


def render(args, layers, order, results, straps):
    inputs = [(f"{net} currents", os.path.join(args.ir, f"{net}.current.csv")) for net in NETS]
    inputs.append(("DEF", args.def_file))
    title = f"{args.level} current density ({', '.join(f'{label} {sha12(path)}' for label, path in inputs)})"
    lines = [title, "-" * len(title), ""]
    body = []
    notes = []
    failures = []
    worst = None
    for net in NETS:
        tallies, unused = results[net]
        for layer in sorted(tallies, key=order.index):
            entry = tallies[layer]
            item = entry.worst
            unit = "mA per cut" if layers[layer]["type"] == "CUT" else "mA/um"
            body.append([net, layer, f"{entry.count:,}", item["where"], item["on"], f"{item['amps'] * 1e3:.4f}",
                         item["size"], f"{item['density']:.4f}", f"{entry.limit:g}",
                         f"{100 * item['share']:.2f}%"])
            if entry.over:
                failures.append(f"{entry.over:,} of {entry.count:,} on {net} {layer} over {entry.limit:g} {unit}, "
                                f"worst {item['density']:.4f} at {item['where']}")
            if worst is None or item["share"] > worst[0]:
                worst = (item["share"], f"{net} {layer} at {item['where']}")
            if layers[layer]["type"] == "ROUTING" and set(entry.kinds) != {"wire"}:
                kinds = (("wire", "segments on a wire"), ("crossing", "crossing a wire from a cell pin"),
                         ("cell pin", "inside cell pins alone"))
                notes.append(f"{net} {layer}: " + ", ".join(f"{entry.kinds.get(kind, 0):,} {text}"
                                                             for kind, text in kinds))
            if layers[layer]["type"] == "CUT" and set(entry.kinds) != {"1 edge"}:
                notes.append(f"{net} {layer}: arrays of " + ", ".join(
                    f"{kind} ({count:,})" for kind, count in sorted(entry.kinds.items())))
            if unused.get(layer):
                notes.append(f"{net} {layer}: via arrays of the DEF without an edge in the IR model: "
                             f"{unused[layer]:,}")
    if worst is None:
        raise InputError("nothing to judge")
    judged = len(body)
    lines += simple_table(["Net", "Layer", "Count", "Worst at (um)", "On", "Current (mA)", "Width or cuts",
                           "Density", "Limit", "Share"], body)
    lines += ["", "Density is in mA/um of drawn width on a metal and in mA per cut on a via layer, against the "
                  "technology LEF's DCCURRENTDENSITY AVERAGE. Vias count once per array.", ""]
    lines += [f"- {note}" for note in notes] + ([""] if notes else [])

    if any(strap["pins"] for net in straps for strap in straps[net]):
        heading = f"Straps on {args.strap_layer}"
        lines += [heading, "-" * len(heading), ""]
        body = []
        unfed = []
        limit = layers[args.strap_layer]["limit"]
        for net in NETS:
            for strap in straps[net]:
                if not strap["pins"]:
                    unfed.append(strap)
                    continue
                density = strap["largest"] * 1e3 / strap["width"]
                body.append([net, f"{strap['axis']} = {strap['position']:.2f}", f"{strap['length']:.1f}",
                             f"{strap['width']:.2f}", " + ".join(f"{amps * 1e3:.4f}" for amps in strap["feed"]),
                             f"{strap['largest'] * 1e3:.4f}", f"{density:.4f}", f"{100 * density / limit:.2f}%"])
        lines += simple_table(["Net", "Strap", "Length (um)", "Width (um)", "From each pin (mA)",
                               "Largest (mA)", "Density", "Share"], body)
        lines += ["", "From each pin is the current that leaves each of the strap's pin shapes, west or south "
                      "first, and Largest the largest segment current along the strap."]
        if unfed:
            largest = max(strap["largest"] for strap in unfed)
            lines.append(f"{len(unfed)} shapes on {args.strap_layer} without a pin are left out, the largest "
                         f"segment current on them is {largest * 1e3:.4f} mA.")
        lines.append("")

    for failure in failures:
        lines.append(f"FAIL: {failure}")
    if failures:
        lines.append(f"CURRENT DENSITY FAIL {args.level}: {len(failures)} of {judged} layers over the limit")
    else:
        lines.append(f"CURRENT DENSITY PASS {args.level}: worst {100 * worst[0]:.2f}% of the limit, {worst[1]}")
    return lines, failures


def main():
    parser = argparse.ArgumentParser(description="Average DC current density of the supply grid")
    parser.add_argument("--level", required=True, help="level name for the report")
    parser.add_argument("--ir", required=True, help="sign-off IR folder with VDD.current.csv and VSS.current.csv")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF of the level")
    parser.add_argument("--tech-lef", default=os.path.join(os.environ.get("FLOW_HOME", ""),
                                                           "platforms/ihp-sg13g2/lef/sg13g2_tech.lef"))
    parser.add_argument("--lef", action="append", default=[], help="LEF of macros whose supply pins carry current")
    parser.add_argument("--strap-layer", help="layer whose straps are tabled one by one")
    parser.add_argument("--via-reach", type=float, default=5.0,
                        help="largest distance in um from a via edge's node to its array")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    try:
        layers, order, results, straps = check_level(args)
        lines, failures = render(args, layers, order, results, straps)
    except InputError as error:
        problems = str(error).split("\n")
        for problem in problems[:40]:
            print(f"FAIL: {problem}", file=sys.stderr)
        if len(problems) > 40:
            print(f"FAIL: {len(problems) - 40} more problems, {len(problems)} in all", file=sys.stderr)
        print(f"CURRENT DENSITY FAIL {args.level}: input not read", file=sys.stderr)
        return 1
    with open(args.output, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
