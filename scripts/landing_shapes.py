#!/usr/bin/env python3
# The top's wires and vias over the partition, as routing obstructions for its own router

import argparse
import collections
import os
import re
import sys
import time

import klayout.db as db

LANDING_LAYERS = ["Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5"]
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
WIRING = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
SPECIAL_WIRING = {"ROUTED", "FIXED", "COVER", "SHIELD"}


class CheckError(Exception):
    pass


def read_text(path, what):
    if not path or not os.path.isfile(path):
        raise CheckError(f"{what} {path} is missing")
    with open(path) as handle:
        return handle.read()


def tokens_of(text):
    return re.findall(r"[()]|[^\s()]+", text)


def to_dbu(value, units):
    return int(round(float(value) * units))


# Technology LEF: layer types, default widths and the fixed vias

class Tech:
    def __init__(self, path, units):
        text = read_text(path, "technology LEF")
        self.kinds = {}
        self.widths = {}
        self.vias = {}
        for match in re.finditer(r"^LAYER\s+(\S+)\s*\n(.*?)^END\s+\1\s*$", text, re.M | re.S):
            name, body = match.groups()
            kind = re.search(r"^\s*TYPE\s+(\S+)\s*;", body, re.M)
            self.kinds[name] = kind.group(1) if kind else ""
            width = re.search(r"^\s*WIDTH\s+([\d.]+)\s*;\s*$", body, re.M)
            if width and self.kinds[name] == "ROUTING":
                self.widths[name] = to_dbu(width.group(1), units)
        for match in re.finditer(r"^VIA\s+(\S+)[^\n]*\n(.*?)^\s*END\s+\1\s*$", text, re.M | re.S | re.I):
            name, body = match.groups()
            shapes = []
            layer = None
            for line in body.splitlines():
                words = line.split()
                if not words:
                    continue
                if words[0] == "LAYER":
                    layer = words[1]
                elif words[0] == "RECT":
                    x1, y1, x2, y2 = (to_dbu(value, units) for value in words[1:5])
                    shapes.append((layer, (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))))
                elif words[0] == "POLYGON":
                    raise CheckError(f"via {name} of {path} has a POLYGON, which this reader does not take")
            self.vias[name] = shapes
        if not self.widths:
            raise CheckError(f"no routing layer with a WIDTH in {path}")


# Partition abstract: outline and pin shapes

def read_abstract(path, macro, units):
    text = read_text(path, "partition abstract")
    match = re.search(rf"^MACRO {re.escape(macro)}\s*\n(.*?)^END {re.escape(macro)}\s*$", text, re.M | re.S)
    if not match:
        raise CheckError(f"{path} has no macro {macro}")
    body = match.group(1)
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
    if not size:
        raise CheckError(f"macro {macro} in {path} has no SIZE")
    width, height = to_dbu(size.group(1), units), to_dbu(size.group(2), units)
    pins = collections.defaultdict(list)
    for pin in re.finditer(r"^  PIN (\S+)\s*\n(.*?)^  END \1\s*$", body, re.M | re.S):
        for port in re.finditer(r"^\s*PORT\s*\n(.*?)^\s*END\s*$", pin.group(2), re.M | re.S):
            layer = None
            for line in port.group(1).splitlines():
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "LAYER":
                    layer = words[1]
                elif words[0] == "RECT":
                    x1, y1, x2, y2 = (to_dbu(value, units) for value in words[1:5])
                    pins[layer].append((pin.group(1), (x1, y1, x2, y2)))
                else:
                    raise CheckError(f"unparsed PORT line of pin {pin.group(1)}: {line.strip()}")
    if not pins:
        raise CheckError(f"macro {macro} in {path} has no pin shape")
    return width, height, pins


# DEF

def section(text, name, path, required=True):
    match = re.search(rf"^{name}\s+\d+\s*;\s*\n(.*?)^END {name}\s*$", text, re.M | re.S)
    if not match:
        if required:
            raise CheckError(f"{path} has no {name} section")
        return ""
    return match.group(1)


def statements(body):
    words = tokens_of(body)
    start = None
    for index, word in enumerate(words):
        if word == "-" and start is None:
            start = index
        elif word == ";" and start is not None:
            yield words[start + 1:index]
            start = None
    if start is not None:
        raise CheckError(f"statement '{' '.join(words[start:start + 4])} ...' does not end")


def generated_via(fields, name):
    values = {}
    index = 0
    while index < len(fields):
        key = fields[index]
        if key != "+":
            raise CheckError(f"unparsed field '{key}' in via {name}")
        key = fields[index + 1]
        index += 2
        count = {"VIARULE": 1, "CUTSIZE": 2, "LAYERS": 3, "CUTSPACING": 2, "ENCLOSURE": 4, "ROWCOL": 2,
                 "ORIGIN": 2, "OFFSET": 4}.get(key)
        if count is None:
            raise CheckError(f"via {name} has '+ {key}', which this reader does not take")
        values[key] = fields[index:index + count]
        index += count
    cut_x, cut_y = (int(value) for value in values["CUTSIZE"])
    bottom, cut, top = values["LAYERS"]
    space_x, space_y = (int(value) for value in values["CUTSPACING"])
    bottom_x, bottom_y, top_x, top_y = (int(value) for value in values["ENCLOSURE"])
    rows, columns = (int(value) for value in values.get("ROWCOL", ["1", "1"]))
    origin_x, origin_y = (int(value) for value in values.get("ORIGIN", ["0", "0"]))
    offsets = [int(value) for value in values.get("OFFSET", ["0", "0", "0", "0"])]
    array_x = columns * cut_x + (columns - 1) * space_x
    array_y = rows * cut_y + (rows - 1) * space_y
    left, low = origin_x - array_x // 2, origin_y - array_y // 2
    shapes = [(bottom, (left - bottom_x + offsets[0], low - bottom_y + offsets[1],
                        left + array_x + bottom_x + offsets[0], low + array_y + bottom_y + offsets[1])),
              (top, (left - top_x + offsets[2], low - top_y + offsets[3],
                     left + array_x + top_x + offsets[2], low + array_y + top_y + offsets[3]))]
    for row in range(rows):
        for column in range(columns):
            x = left + column * (cut_x + space_x)
            y = low + row * (cut_y + space_y)
            shapes.append((cut, (x, y, x + cut_x, y + cut_y)))
    return shapes


def read_def_vias(body):
    vias = {}
    for fields in statements(body):
        name, rest = fields[0], fields[1:]
        if "VIARULE" in rest:
            vias[name] = generated_via(rest, name)
            continue
        shapes = []
        index = 0
        while index < len(rest):
            if rest[index:index + 2] == ["+", "RECT"]:
                layer = rest[index + 2]
                if rest[index + 3] == "+" and rest[index + 4] == "MASK":
                    index += 2
                x1, y1 = int(rest[index + 4]), int(rest[index + 5])
                x2, y2 = int(rest[index + 8]), int(rest[index + 9])
                shapes.append((layer, (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))))
                index += 11
            else:
                raise CheckError(f"via {name} has '{' '.join(rest[index:index + 2])}', which this reader does not take")
        vias[name] = shapes
    return vias


def orient_box(box, orient):
    x1, y1, x2, y2 = box
    corners = [(x1, y1), (x2, y2)]
    turn = {"N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "E": lambda x, y: (-y, x),
            "W": lambda x, y: (y, -x), "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
            "FE": lambda x, y: (y, x), "FW": lambda x, y: (-y, -x)}[orient]
    (a, b), (c, d) = (turn(x, y) for x, y in corners)
    return min(a, c), min(b, d), max(a, c), max(b, d)


class Wiring:
    """Routed shapes of NETS and SPECIALNETS as (layer, box) in DEF units."""

    def __init__(self, tech, vias, rules):
        self.tech = tech
        self.vias = vias
        self.rules = rules
        self.shapes = []
        self.counts = collections.Counter()
        self.rule = None
        self.spans = []
        self.connections = {}

    def via_shapes(self, name):
        if name in self.vias:
            return self.vias[name]
        if name in self.tech.vias:
            return self.tech.vias[name]
        return None

    def place_via(self, name, orient, x, y, layer):
        shapes = self.via_shapes(name)
        layers = [shape_layer for shape_layer, _ in shapes]
        for shape_layer, box in shapes:
            x1, y1, x2, y2 = orient_box(box, orient)
            self.shapes.append((shape_layer, (x + x1, y + y1, x + x2, y + y2)))
        self.counts["vias"] += 1
        metals = [metal for metal in dict.fromkeys(layers) if self.tech.kinds.get(metal) == "ROUTING"]
        if layer not in metals or len(metals) != 2:
            raise CheckError(f"via {name} does not join {layer} to one other metal")
        return metals[1] if metals[0] == layer else metals[0]

    def segment(self, layer, width, start, end, start_ext, end_ext):
        (x1, y1), (x2, y2) = start, end
        half = width // 2
        if x1 == x2 and y1 == y2:
            return
        if x1 == x2:
            low, high = (y1, y2) if y1 < y2 else (y2, y1)
            low_ext, high_ext = (start_ext, end_ext) if y1 < y2 else (end_ext, start_ext)
            box = (x1 - half, low - low_ext, x1 + half, high + high_ext)
        elif y1 == y2:
            low, high = (x1, x2) if x1 < x2 else (x2, x1)
            low_ext, high_ext = (start_ext, end_ext) if x1 < x2 else (end_ext, start_ext)
            box = (low - low_ext, y1 - half, high + high_ext, y1 + half)
        else:
            raise CheckError(f"diagonal wire on {layer} from {start} to {end}")
        self.shapes.append((layer, box))
        self.counts["segments"] += 1

    # One path from words[index]: a layer, its width and its points, vias and patches
    def path(self, words, index, layer, width, special, net):
        last = None
        last_ext = 0
        explicit = False
        rule = self.rule
        while index < len(words):
            word = words[index]
            if word == "(":
                close = words.index(")", index)
                values = words[index + 1:close]
                if len(values) not in (2, 3):
                    raise CheckError(f"net {net}: point '( {' '.join(values)} )' is not x y [ext]")
                x = last[0] if values[0] == "*" else int(values[0])
                y = last[1] if values[1] == "*" else int(values[1])
                explicit = len(values) == 3
                if explicit:
                    ext = int(values[2])
                else:
                    ext = 0 if special else width // 2
                if last is not None:
                    self.segment(layer, width, last, (x, y), last_ext, ext)
                last, last_ext = (x, y), ext
                index = close + 1
            elif word == "MASK":
                index += 2
            elif word == "RECT":
                if words[index + 1] != "(" or words[index + 6] != ")" or last is None:
                    raise CheckError(f"net {net}: RECT patch without a point ahead of it")
                dx1, dy1, dx2, dy2 = (int(value) for value in words[index + 2:index + 6])
                self.shapes.append((layer, (last[0] + dx1, last[1] + dy1, last[0] + dx2, last[1] + dy2)))
                self.counts["patches"] += 1
                index += 7
            elif word == "VIRTUAL":
                x, y = int(words[index + 2]), int(words[index + 3])
                last, last_ext, explicit = (x, y), 0 if special else width // 2, False
                index += 5
            elif word in ("NEW", "+", ";"):
                return index
            elif self.via_shapes(word) is not None:
                if last is None:
                    raise CheckError(f"net {net}: via {word} without a point ahead of it")
                orient = "N"
                index += 1
                if index < len(words) and words[index] in ORIENTS:
                    orient = words[index]
                    index += 1
                if index < len(words) and words[index] == "DO":
                    count_x, count_y = int(words[index + 1]), int(words[index + 3])
                    step_x, step_y = int(words[index + 5]), int(words[index + 6])
                    index += 7
                else:
                    count_x, count_y, step_x, step_y = 1, 1, 0, 0
                for column in range(count_x):
                    for row in range(count_y):
                        next_layer = self.place_via(word, orient, last[0] + column * step_x,
                                                    last[1] + row * step_y, layer)
                layer = next_layer
                width = self.width(layer, special, width, net, rule)
                if not special and not explicit:
                    last_ext = width // 2
            elif word in ("TAPER", "TAPERRULE") and last is None and not special:
                rule = words[index + 1] if word == "TAPERRULE" else None
                if rule is not None and rule not in self.rules:
                    raise CheckError(f"net {net}: taper rule {rule} is not defined")
                width = self.width(layer, special, width, net, rule)
                index += 2 if word == "TAPERRULE" else 1
            elif word == "STYLE":
                raise CheckError(f"net {net}: '{word}' in a path, which this reader does not take")
            else:
                raise CheckError(f"net {net}: unparsed word '{word}' in a path on {layer}")
        return index

    def width(self, layer, special, width, net, rule=None):
        if special:
            return width
        if rule:
            if layer not in self.rules.get(rule, {}):
                raise CheckError(f"net {net}: rule {rule} has no width on {layer}")
            return self.rules[rule][layer]
        if layer not in self.tech.widths:
            raise CheckError(f"net {net}: no default width of {layer} in the technology LEF")
        return self.tech.widths[layer]

    # Connections ( instance pin ) up to the first attribute, and where the attributes start
    def connect(self, words):
        index = 1
        depth = 0
        found = set()
        while index < len(words):
            if words[index] == "(":
                depth += 1
                if depth == 1 and index + 2 < len(words):
                    found.add((words[index + 1], words[index + 2]))
            elif words[index] == ")":
                depth -= 1
            elif words[index] == "+" and depth == 0:
                break
            index += 1
        self.connections[words[0]] = found
        return index

    def net(self, words):
        name = words[0]
        start = len(self.shapes)
        index = self.connect(words)
        rule = None
        for position in range(index, len(words) - 1):
            if words[position] == "+" and words[position + 1] == "NONDEFAULTRULE":
                rule = words[position + 2]
                if rule not in self.rules:
                    raise CheckError(f"net {name}: non-default rule {rule} is not defined")
        self.rule = rule
        while index < len(words):
            if words[index] != "+":
                index += 1
                continue
            key = words[index + 1]
            if key in ("SUBNET", "VPIN"):
                raise CheckError(f"net {name} has '+ {key}', which this reader does not take")
            if key not in WIRING:
                index = self.skip(words, index + 2, name)
                continue
            index += 2
            while index < len(words) and words[index] not in ("+", ";"):
                if words[index] == "NEW":
                    index += 1
                layer = words[index]
                self.rule_layer(layer, name)
                index = self.path(words, index + 1, layer, self.width(layer, False, 0, name, rule), False, name)
        self.spans.append((name, start, len(self.shapes)))
        self.counts["nets"] += 1

    def special_net(self, words):
        name = words[0]
        start = len(self.shapes)
        index = self.connect(words)
        while index < len(words):
            if words[index] != "+":
                index += 1
                continue
            key = words[index + 1]
            if key == "POLYGON":
                raise CheckError(f"special net {name} has a POLYGON, which this reader does not take")
            if key == "RECT":
                layer = words[index + 2]
                x1, y1 = int(words[index + 4]), int(words[index + 5])
                x2, y2 = int(words[index + 8]), int(words[index + 9])
                self.shapes.append((layer, (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))))
                index += 11
                continue
            if key == "VIA":
                via = words[index + 2]
                if self.via_shapes(via) is None:
                    raise CheckError(f"special net {name}: via {via} is not defined")
                index += 3
                orient = "N"
                if words[index] in ORIENTS:
                    orient = words[index]
                    index += 1
                while index < len(words) and words[index] == "(":
                    for shape_layer, box in self.via_shapes(via):
                        x1, y1, x2, y2 = orient_box(box, orient)
                        x, y = int(words[index + 1]), int(words[index + 2])
                        self.shapes.append((shape_layer, (x + x1, y + y1, x + x2, y + y2)))
                    index += 4
                continue
            if key not in SPECIAL_WIRING:
                index = self.skip(words, index + 2, name)
                continue
            index += 3 if key == "SHIELD" else 2
            while index < len(words) and words[index] != ";":
                if words[index] == "+":
                    if words[index + 1] in ("SHAPE", "STYLE", "MASK"):
                        if words[index + 1] == "STYLE":
                            raise CheckError(f"special net {name} has a wire STYLE, which this reader does not take")
                        index += 3
                        continue
                    break
                if words[index] == "NEW":
                    index += 1
                layer = words[index]
                self.rule_layer(layer, name)
                width = int(words[index + 1])
                index += 2
                while words[index] == "+" and words[index + 1] in ("SHAPE", "MASK"):
                    index += 3
                if words[index] == "+" and words[index + 1] == "STYLE":
                    raise CheckError(f"special net {name} has a wire STYLE, which this reader does not take")
                index = self.path(words, index, layer, width, True, name)
        self.spans.append((name, start, len(self.shapes)))
        self.counts["special nets"] += 1

    # Values of an attribute that holds no wiring, up to the next one
    def skip(self, words, index, net):
        while index < len(words) and words[index] != "+":
            if words[index] == "NEW":
                raise CheckError(f"net {net}: wiring after an attribute, which this reader does not take")
            index += 1
        return index

    def rule_layer(self, layer, net):
        if self.tech.kinds.get(layer) != "ROUTING":
            raise CheckError(f"net {net}: wire on '{layer}', which is no routing layer of the technology LEF")


def def_units(text, path):
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)\s*;", text, re.M)
    if not units:
        raise CheckError(f"{path} has no UNITS line")
    return int(units.group(1))


def read_top(text, path, tech, master):
    vias = read_def_vias(section(text, "VIAS", path, required=False))
    rules = {}
    for fields in statements(section(text, "NONDEFAULTRULES", path, required=False)):
        widths = {}
        for index in range(len(fields) - 3):
            if fields[index:index + 2] == ["+", "LAYER"] and fields[index + 3] == "WIDTH":
                widths[fields[index + 2]] = int(fields[index + 4])
        rules[fields[0]] = widths

    instances = []
    for fields in statements(section(text, "COMPONENTS", path)):
        if len(fields) > 1 and fields[1] == master:
            if "(" not in fields:
                raise CheckError(f"instance {fields[0]} of {master} is not placed")
            at = fields.index("(")
            instances.append((fields[0], int(fields[at + 1]), int(fields[at + 2]), fields[at + 4]))
    if not instances:
        raise CheckError(f"{path} has no instance of {master}")

    wiring = Wiring(tech, vias, rules)
    for fields in statements(section(text, "SPECIALNETS", path)):
        wiring.special_net(fields)
    for fields in statements(section(text, "NETS", path)):
        wiring.net(fields)
    return instances, wiring


# Landing shapes

def region_of(boxes):
    region = db.Region()
    for box in boxes:
        region.insert(db.Box(*box))
    return region


def boxes_of(region):
    boxes = []
    for polygon in region.merged().each():
        if polygon.is_box():
            boxes.append(polygon.bbox())
        else:
            for piece in polygon.decompose_trapezoids(db.Polygon.TD_htrapezoids):
                if not piece.is_box():
                    raise CheckError(f"a landing shape at {piece.bbox()} is not Manhattan")
                boxes.append(piece.bbox())
    return sorted((box.left, box.bottom, box.right, box.top) for box in boxes)


def landing(args, say):
    started = time.time()
    text = read_text(args.top_def, "top DEF")
    units = def_units(text, args.top_def)
    tech = Tech(args.tech_lef, units)
    unknown = [layer for layer in args.layers if layer not in tech.kinds]
    if unknown:
        raise CheckError(f"layers not in the technology LEF: {' '.join(unknown)}")
    width, height, pins = read_abstract(args.part_lef, args.master, units)
    instances, wiring = read_top(text, args.top_def, tech, args.master)
    del text
    say(f"top {args.top_def}: {wiring.counts['nets']} nets, {wiring.counts['special nets']} special nets, "
        f"{wiring.counts['segments']} segments, {wiring.counts['vias']} vias, {wiring.counts['patches']} patches")
    say(f"partition {args.master} {width / units:g} x {height / units:g} um from {args.part_lef}")

    inside = collections.defaultdict(list)
    foreign = collections.defaultdict(list)
    other = collections.Counter()
    per_instance = collections.Counter()
    for name, x, y, orient in instances:
        if orient != "N":
            raise CheckError(f"instance {name} is placed {orient}, and only N is taken")
        say(f"instance {name} at ({x} {y}) {orient}")

    # A shape inside an instance whose net reaches none of that instance's pins is foreign, such as
    # a wire that only passes.
    for net, start, end in wiring.spans:
        reached = {instance for instance, _ in wiring.connections.get(net, ())}
        for layer, (x1, y1, x2, y2) in wiring.shapes[start:end]:
            for name, x, y, _ in instances:
                left, bottom = max(x1, x), max(y1, y)
                right, top = min(x2, x + width), min(y2, y + height)
                if right <= left or top <= bottom:
                    continue
                if layer not in args.layers:
                    other[layer] += 1
                    continue
                box = (left - x, bottom - y, right - x, top - y)
                inside[layer].append(box)
                if name not in reached:
                    foreign[layer].append(box)
                per_instance[name] += 1
    if not inside:
        raise CheckError(f"no top shape on {' '.join(args.layers)} lies inside an instance of {args.master}")
    for name, _, _, _ in instances:
        say(f"  {name}: {per_instance[name]} shapes inside")
    if other:
        say("shapes inside on layers not blocked: " + ", ".join(f"{layer} {count}" for layer, count in sorted(other.items())))

    say("")
    say(f"{'layer':<8} {'shapes':>7} {'boxes':>6} {'on pin':>7} {'overlap':>8} {'touch':>6} {'kept':>6} "
        f"{'beside':>7} {'foreign':>8} {'pins':>5}")
    result = {}
    totals = collections.Counter()
    examples = []
    for layer in args.layers:
        union = region_of(inside.get(layer, [])).merged()
        pin_region = region_of(box for _, box in pins.get(layer, [])).merged()
        boxes = boxes_of(union)
        within = overlap = touch = 0
        for box in boxes:
            single = db.Region(db.Box(*box))
            if (single - pin_region).is_empty():
                within += 1
            elif not (single & pin_region).is_empty():
                overlap += 1
            elif not single.interacting(pin_region).is_empty():
                touch += 1
        foreign_region = region_of(foreign.get(layer, [])).merged()
        kept = boxes_of(union if args.keep_pins else union - pin_region)
        beside = [box for box in kept if not db.Region(db.Box(*box)).interacting(pin_region).is_empty()]
        crossing = sum(1 for box in kept if not (db.Region(db.Box(*box)) & foreign_region).is_empty())
        examples += [(layer, box) for box in beside[:2]]
        reached = sum(1 for _, box in pins.get(layer, []) if not union.interacting(db.Region(db.Box(*box))).is_empty())
        result[layer] = kept
        row = dict(shapes=len(inside.get(layer, [])), boxes=len(boxes), within=within, overlap=overlap, touch=touch,
                   kept=len(kept), beside=len(beside), foreign=crossing, pins=reached)
        totals.update(row)
        say(f"{layer:<8} {row['shapes']:>7} {row['boxes']:>6} {within:>7} {overlap:>8} {touch:>6} {len(kept):>6} "
            f"{len(beside):>7} {crossing:>8} {reached:>5}")
    say(f"{'total':<8} {totals['shapes']:>7} {totals['boxes']:>6} {totals['within']:>7} {totals['overlap']:>8} "
        f"{totals['touch']:>6} {totals['kept']:>6} {totals['beside']:>7} {totals['foreign']:>8} {totals['pins']:>5}")
    say("")
    pin_count = sum(len(pins.get(layer, [])) for layer in args.layers)
    say(f"{pin_count} pin shapes on these layers, {totals['pins']} with top shapes on them")
    say(f"{sum(len(boxes) for boxes in foreign.values())} shapes inside are of nets that reach no pin of their instance")
    if args.keep_pins:
        say("pin shapes are kept inside the obstructions")
    else:
        say("pin shapes are cut out of the obstructions, and what lies outside them is kept")
    for layer, box in examples[:8]:
        say(f"  kept beside a pin: {layer} {box[0] / units:g} {box[1] / units:g} {box[2] / units:g} {box[3] / units:g}")
    say(f"read and merged in {time.time() - started:.0f} s")
    return units, result


def write_tcl(path, args, units, result):
    count = sum(len(boxes) for boxes in result.values())
    lines = [f"# Top wires and vias over {args.master} from {os.path.basename(args.top_def)}, {count} boxes in "
             f"{units} units per um",
             "",
             "namespace eval landing {",
             f"  variable units {units}",
             "  variable boxes {"]
    for layer in args.layers:
        for box in result[layer]:
            lines.append(f"    {layer} {box[0]} {box[1]} {box[2]} {box[3]}")
    lines += [
        "  }",
        "",
        "  proc block {} {",
        "    variable units",
        "    variable boxes",
        "    set block [ord::get_db_block]",
        "    set tech [[ord::get_db] getTech]",
        "    if {[$block getDefUnits] != $units} {",
        "      error \"landing boxes are in $units units per um, the block in [$block getDefUnits]\"",
        "    }",
        "    set count 0",
        "    foreach {layer_name x1 y1 x2 y2} $boxes {",
        "      set layer [$tech findLayer $layer_name]",
        "      if {$layer eq \"NULL\" || $layer eq \"\"} {",
        "        error \"landing layer $layer_name is not in the technology\"",
        "      }",
        "      odb::dbObstruction_create $block $layer $x1 $y1 $x2 $y2",
        "      incr count",
        "    }",
        "    puts \"landing obstructions: created $count\"",
        "    return $count",
        "  }",
        "",
        "  # Each box removes one obstruction on its layer with exactly its corners, so that the",
        "  # partition's own obstructions stay.",
        "  proc unblock {} {",
        "    variable boxes",
        "    set block [ord::get_db_block]",
        "    set found [dict create]",
        "    foreach obstruction [$block getObstructions] {",
        "      set box [$obstruction getBBox]",
        "      set key [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]",
        "      dict lappend found $key $obstruction",
        "    }",
        "    set count 0",
        "    set missing 0",
        "    foreach {layer_name x1 y1 x2 y2} $boxes {",
        "      set key [list $layer_name $x1 $y1 $x2 $y2]",
        "      if {![dict exists $found $key] || [llength [dict get $found $key]] == 0} {",
        "        incr missing",
        "        continue",
        "      }",
        "      set matches [dict get $found $key]",
        "      odb::dbObstruction_destroy [lindex $matches 0]",
        "      dict set found $key [lrange $matches 1 end]",
        "      incr count",
        "    }",
        "    if {$missing} {",
        "      error \"landing obstructions: $missing of [expr {[llength $boxes] / 5}] were not found\"",
        "    }",
        "    puts \"landing obstructions: removed $count\"",
        "    return $count",
        "  }",
        "}",
    ]
    os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
    with open(path + ".new", "w") as handle:
        handle.write("\n".join(lines) + "\n")
    os.replace(path + ".new", path)


def main():
    parser = argparse.ArgumentParser(description="Write the top's shapes over a partition as routing obstructions.")
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--part-lef", required=True, help="partition abstract, for the outline and pin shapes")
    parser.add_argument("--master", default="sdf_part")
    parser.add_argument("--layers", nargs="+", default=LANDING_LAYERS)
    parser.add_argument("--keep-pins", action="store_true", help="leave the pin shapes inside the obstructions")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report")
    args = parser.parse_args()

    lines = []

    def say(line):
        print(line, flush=True)
        lines.append(line)

    for path in (args.tcl, args.report):
        if path and os.path.exists(path):
            os.remove(path)
    failure = None
    try:
        units, result = landing(args, say)
        write_tcl(args.tcl, args, units, result)
        say(f"PASS: {sum(len(boxes) for boxes in result.values())} landing boxes written to {args.tcl}")
    except CheckError as error:
        failure = str(error)
    except Exception as error:
        failure = f"{type(error).__name__}: {error}"
    if failure:
        say(f"FAIL: {failure}")
    if args.report:
        os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
        with open(args.report, "w") as report:
            report.write("\n".join(lines) + "\n")
    return 1 if failure else 0


if __name__ == "__main__":
    sys.exit(main())
