#!/usr/bin/env python3
# Router markers of the partition: at the landing shapes paired with a pin and a top wire of their own
# net, elsewhere on a strip beside their own clock slot chain wire

import argparse
import collections
import fnmatch
import os
import re
import sys
import time

import klayout.db as db

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import landing_shapes as landing
from landing_shapes import CheckError

MARKER_TYPE = re.compile(r"^violation type: (\S.*?)\s*$")
MARKER_SOURCES = re.compile(r"^\s+srcs:(.*)$")
MARKER_BOX = re.compile(r"^\s+bbox = \(\s*(-?[\d.]+),\s*(-?[\d.]+)\) - \(\s*(-?[\d.]+),\s*(-?[\d.]+)\) "
                        r"on Layer (\S+)\s*$")
SOURCE = re.compile(r"^(\w+):(\S*)$")
CHAIN_BUFFERS = "feedthrough_buffer_core_clk_*"
CHAIN_PINS = {"A", "X"}


def touches(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


def microns(box, units):
    return " ".join(f"{value / units:.4f}" for value in box)


# DRC report

class Marker:
    def __init__(self, line, kind):
        self.line = line
        self.kind = kind
        self.sources = None
        self.nets = []
        self.obstruction = False
        self.layer = None
        self.box = None


def to_grid(text, units, line):
    value = float(text) * units
    if abs(value - round(value)) > 1e-3:
        raise CheckError(f"line {line}: {text} um is off the {1 / units:g} um grid")
    return int(round(value))


def read_markers(path, units):
    if not path or not os.path.isfile(path):
        raise CheckError(f"DRC report {path} is missing")
    markers = []
    marker = None
    with open(path) as handle:
        for number, text in enumerate(handle, 1):
            text = text.rstrip("\n")
            if not text.strip():
                continue
            found = MARKER_TYPE.match(text)
            if found:
                if marker is not None:
                    raise CheckError(f"line {number}: marker of line {marker.line} has no bbox")
                marker = Marker(number, found.group(1))
                continue
            found = MARKER_SOURCES.match(text)
            if found and marker is not None and marker.sources is None:
                marker.sources = found.group(1).strip()
                for word in marker.sources.split():
                    source = SOURCE.match(word)
                    if not source:
                        raise CheckError(f"line {number}: unparsed source '{word}'")
                    if source.group(1) == "net":
                        marker.nets.append(source.group(2))
                    elif source.group(1) == "obstruction":
                        marker.obstruction = True
                continue
            found = MARKER_BOX.match(text)
            if found and marker is not None and marker.sources is not None:
                x1, y1, x2, y2 = (to_grid(value, units, number) for value in found.groups()[:4])
                marker.box = (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))
                marker.layer = found.group(5)
                markers.append(marker)
                marker = None
                continue
            raise CheckError(f"line {number} of {path} is not parsed: {text.strip()[:80]}")
    if marker is not None:
        raise CheckError(f"marker of line {marker.line} has no bbox at the end of {path}")
    if not markers:
        raise CheckError(f"DRC report {path} has no marker")
    return markers


# Partition pins and their nets, and the clock slot chain nets

def read_part_def(path, lef_pins):
    text = landing.read_text(path, "partition DEF")
    nets = {}
    for fields in landing.statements(landing.section(text, "PINS", path)):
        if fields[1:3] != ["+", "NET"] or len(fields) < 4:
            raise CheckError(f"pin {fields[0]} of {path} names no net")
        nets[fields[0]] = fields[3]
    names = {pin for shapes in lef_pins.values() for pin, _ in shapes}
    missing = sorted(names - set(nets))
    if missing:
        raise CheckError(f"{len(missing)} pins of the abstract are not in {path}, such as {missing[0]}")

    # the nets at the input and output of every chain buffer, as the flow holds them
    chain = set()
    body = landing.section(text, "NETS", path)
    for found in re.finditer(r"^\s*-\s+(\S+)((?:\s*\(\s*[^()\s]+\s+[^()\s]+\s*\))*)", body, re.M):
        for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", found.group(2)):
            if pin in CHAIN_PINS and fnmatch.fnmatchcase(instance, CHAIN_BUFFERS):
                chain.add(found.group(1))
    if not chain:
        raise CheckError(f"{path} has no net at a chain buffer {CHAIN_BUFFERS}")
    return nets, chain


# Strips beside the chain wires, one a line as a Tcl list: net, layer, x0 y0 x1 y1 in DEF units

def tcl_words(text):
    words = []
    index = 0
    while True:
        while index < len(text) and text[index].isspace():
            index += 1
        if index == len(text):
            return words
        if text[index] == "{":
            depth, end = 1, index + 1
            while end < len(text) and depth:
                if text[end] == "\\":
                    end += 1
                elif text[end] in "{}":
                    depth += 1 if text[end] == "{" else -1
                end += 1
            if depth:
                raise ValueError("unbalanced braces")
            words.append(text[index + 1:end - 1])
        elif text[index] == '"':
            found = re.compile(r'"((?:[^"\\]|\\.)*)"').match(text, index)
            if not found:
                raise ValueError("unbalanced quotes")
            end = found.end()
            words.append(re.sub(r"\\(.)", r"\1", found.group(1)))
        else:
            end = index
            while end < len(text) and not text[end].isspace():
                end += 2 if text[end] == "\\" else 1
            words.append(re.sub(r"\\(.)", r"\1", text[index:end]))
        if end < len(text) and not text[end].isspace():
            raise ValueError(f"no space after word {len(words)}")
        index = end


# held chain wires as the slot wire dump has them, by net and layer, in DEF units
def read_slot_wires(path, chain_nets):
    if not path or not os.path.isfile(path):
        raise CheckError(f"slot wire dump {path} is missing")
    wires = collections.defaultdict(list)
    with open(path) as handle:
        for number, text in enumerate(handle, 1):
            if not text.strip():
                continue
            net = tcl_words(text)[0]
            if net not in chain_nets:
                raise CheckError(f"line {number} of {path}: wires of net {net}, which is no clock slot chain net")
            for layer, *values in re.findall(r"\{rect (\S+) (-?\d+) (-?\d+) (-?\d+) (-?\d+)\}", text):
                wires[net, layer].append(tuple(int(value) for value in values))
    if not wires:
        raise CheckError(f"slot wire dump {path} has no wire")
    return wires


def read_strips(path, chain_nets, tech):
    if not path or not os.path.isfile(path):
        raise CheckError(f"strips file {path} is missing")
    strips = collections.defaultdict(list)
    with open(path) as handle:
        for number, text in enumerate(handle, 1):
            if not text.strip():
                continue
            try:
                words = tcl_words(text)
                if len(words) != 6:
                    raise ValueError(f"{len(words)} words, not 6")
                net, layer = words[:2]
                x0, y0, x1, y1 = (int(value) for value in words[2:])
            except ValueError as error:
                raise CheckError(f"line {number} of {path} is not a strip ({error}): {text.strip()[:80]}")
            if tech.kinds.get(layer) != "ROUTING":
                raise CheckError(f"line {number} of {path}: strip on {layer}, which is no routing layer")
            if x1 <= x0 or y1 <= y0:
                raise CheckError(f"line {number} of {path}: strip {x0} {y0} {x1} {y1} of net {net} has no area")
            if net not in chain_nets:
                raise CheckError(f"line {number} of {path}: strip of net {net}, which is no clock slot chain net")
            strips[layer].append(((x0, y0, x1, y1), net, number))
    if not strips:
        raise CheckError(f"strips file {path} has no strip")
    return strips


def read_landing_tcl(path):
    text = landing.read_text(path, "landing Tcl file")
    body = re.search(r"variable boxes \{\n(.*?)\n\s*\}", text, re.S)
    if not body:
        raise CheckError(f"{path} has no landing boxes")
    boxes = collections.defaultdict(list)
    for line in body.group(1).splitlines():
        words = line.split()
        if len(words) != 5:
            raise CheckError(f"unparsed landing box in {path}: {line.strip()}")
        boxes[words[0]].append(tuple(int(value) for value in words[1:]))
    return {layer: sorted(found) for layer, found in boxes.items()}


# Top shapes inside each instance, as pieces outside the pin shapes

def top_pieces(wiring, instances, width, height, layers, pins):
    pin_regions = {layer: landing.region_of(box for _, box in pins.get(layer, [])).merged() for layer in layers}
    inside = collections.defaultdict(list)
    pieces = collections.defaultdict(list)
    for net, start, end in wiring.spans:
        for layer, (x1, y1, x2, y2) in wiring.shapes[start:end]:
            if layer not in layers:
                continue
            for name, x, y, _ in instances:
                left, bottom = max(x1, x), max(y1, y)
                right, top = min(x2, x + width), min(y2, y + height)
                if right <= left or top <= bottom:
                    continue
                box = (left - x, bottom - y, right - x, top - y)
                inside[layer].append(box)
                for piece in landing.boxes_of(db.Region(db.Box(*box)) - pin_regions[layer]):
                    pieces[layer].append((piece, name, net))
    return inside, pieces, pin_regions


def overlap(a, b):
    return max(0, min(a[2], b[2]) - max(a[0], b[0])) * max(0, min(a[3], b[3]) - max(a[1], b[1]))


def judge(marker, landing_boxes, pins, pin_nets, pieces, top_nets, instances):
    marker.pins = sorted({pin for pin, box in pins.get(marker.layer, []) if touches(box, marker.box)})
    marker.pairs = []
    marker.others = []
    marker.strip_nets = []
    marker.reason = ""
    marker.area = False
    marker.at_landing = any(touches(box, marker.box) for box in landing_boxes.get(marker.layer, []))
    marker.verdict = "unpaired" if marker.at_landing else "away"
    if not marker.at_landing:
        return
    if len(marker.nets) != 1 or not marker.obstruction:
        marker.reason = f"srcs '{marker.sources}' do not name one net and an obstruction"
        return
    net = marker.nets[0]
    own = [pin for pin in marker.pins if pin_nets.get(pin) == net]
    if not own:
        if marker.pins:
            marker.reason = (f"no pin of net {net} touches it, only "
                             + ", ".join(f"{pin} of net {pin_nets.get(pin)}" for pin in marker.pins[:3]))
        else:
            marker.reason = "it touches no pin at all"
        return
    expected = {}
    for pin in own:
        for name, _, _, _ in instances:
            top = top_nets.get((name, pin))
            if top:
                expected[(name, top)] = pin
    touching = [(piece, name, top) for piece, name, top in pieces.get(marker.layer, []) if touches(piece, marker.box)]
    marker.pairs = sorted({(name, expected[(name, top)], top) for _, name, top in touching if (name, top) in expected})
    marker.others = sorted({(name, top) for _, name, top in touching if (name, top) not in expected})
    if not marker.pairs:
        wanted = ", ".join(f"{name}/{pin} on {top}" for (name, top), pin in sorted(expected.items())) or "none"
        marker.reason = f"pin {own[0]} touches it, but no landing piece of the top net at that pin does ({wanted})"
        return
    on_pin = sum(overlap(box, marker.box) for pin, box in pins[marker.layer] if pin in own)
    on_piece = sum(overlap(piece, marker.box) for piece, name, top in touching if (name, top) in expected)
    marker.area = on_pin > 0 and on_piece > 0

    # A landing shape of another net under the marker would be a short at that instance.
    strangers = [f"pin {pin} of net {pin_nets.get(pin)}" for pin in marker.pins if pin not in own]
    strangers += [f"the landing piece of top net {top} in {name}" for name, top in marker.others]
    if strangers:
        marker.verdict = "crowded"
        marker.reason = "paired, but it also touches " + ", ".join(strangers[:3]) + \
            (f" and {len(strangers) - 3} more" if len(strangers) > 3 else "")
        return
    marker.verdict = "paired"


def judge_away(marker, strips, chain_nets, wires):
    marker.strip_nets = sorted({net for box, net, _ in strips.get(marker.layer, []) if touches(box, marker.box)})
    if len(marker.nets) != 1 or not marker.obstruction:
        marker.reason = f"it touches no landing box, and srcs '{marker.sources}' do not name one net and an obstruction"
        return
    net = marker.nets[0]
    if net not in chain_nets:
        marker.reason = f"it touches no landing box, and net {net} is no clock slot chain net"
        return
    if net in marker.strip_nets:
        marker.verdict = "own strip"
        return

    # A strip beside one chain may lie over another chain's held wire, which the router never moves.
    on_wire = any(touches(box, marker.box) for box in wires.get((net, marker.layer), []))
    if marker.strip_nets and on_wire:
        marker.verdict = "chain strip"
        return
    marker.reason = f"it touches no landing box, and no strip of chain net {net} on {marker.layer} touches it"
    if marker.strip_nets:
        marker.reason += ", only strips of " + ", ".join(marker.strip_nets[:3])
        marker.reason += f", away from the held wire of {net}" if not on_wire else ""


def check(args, say):
    started = time.time()
    text = landing.read_text(args.top_def, "top DEF")
    units = landing.def_units(text, args.top_def)
    markers = read_markers(args.drc, units)
    say(f"DRC report {args.drc}: {len(markers)} markers")
    tech = landing.Tech(args.tech_lef, units)
    width, height, pins = landing.read_abstract(args.part_lef, args.master, units)
    pin_nets, chain_nets = read_part_def(args.part_def, pins)
    instances, wiring = landing.read_top(text, args.top_def, tech, args.master)
    del text
    for name, _, _, orient in instances:
        if orient != "N":
            raise CheckError(f"instance {name} is placed {orient}, and only N is taken")
    say(f"top {args.top_def}: {wiring.counts['nets']} nets, instances {' '.join(name for name, _, _, _ in instances)}")
    say(f"partition {args.master} {width / units:g} x {height / units:g} um, "
        f"{sum(len(shapes) for shapes in pins.values())} pin shapes, {len(pin_nets)} pins in {args.part_def}, "
        f"{len(chain_nets)} clock slot chain nets")
    strips = read_strips(args.strips, chain_nets, tech)
    wires = read_slot_wires(args.slot_wires, chain_nets)
    strip_nets = {net for found in strips.values() for _, net, _ in found}
    say(f"strips {args.strips}: {sum(len(found) for found in strips.values())} on "
        + ", ".join(f"{layer} {len(strips[layer])}" for layer in sorted(strips))
        + f", of {len(strip_nets)} chain nets")

    top_nets = {}
    names = {name for name, _, _, _ in instances}
    for net, connections in wiring.connections.items():
        for instance, pin in connections:
            if instance in names:
                top_nets[(instance, pin)] = net

    # The landing boxes are made again here from the same shapes, so that the marker judged against
    # them is judged against what the router was given.
    inside, pieces, pin_regions = top_pieces(wiring, instances, width, height, args.layers, pins)
    landing_boxes = {layer: landing.boxes_of(landing.region_of(inside.get(layer, [])).merged() - pin_regions[layer])
                     for layer in args.layers}
    count = sum(len(boxes) for boxes in landing_boxes.values())
    if not count:
        raise CheckError(f"no landing shape on {' '.join(args.layers)}")
    say(f"{sum(len(boxes) for boxes in inside.values())} top shapes inside the outlines, {count} landing boxes")
    if args.landing_tcl:
        given = read_landing_tcl(args.landing_tcl)
        for layer in sorted(set(given) | set(landing_boxes)):
            if given.get(layer, []) != landing_boxes.get(layer, []):
                raise CheckError(f"landing boxes on {layer} differ from {args.landing_tcl}: "
                                 f"{len(landing_boxes.get(layer, []))} here, {len(given.get(layer, []))} there")
        say(f"landing boxes equal those of {args.landing_tcl}")

    for marker in markers:
        judge(marker, landing_boxes, pins, pin_nets, pieces, top_nets, instances)
        if not marker.at_landing:
            judge_away(marker, strips, chain_nets, wires)
    judged = [marker for marker in markers if marker.at_landing]
    paired = [marker for marker in judged if marker.verdict == "paired"]
    away = [marker for marker in markers if not marker.at_landing]
    on_strip = [marker for marker in away if marker.verdict == "own strip"]
    on_chain_strip = [marker for marker in away if marker.verdict == "chain strip"]
    failed = [marker for marker in markers if marker.verdict not in ("paired", "own strip", "chain strip")]

    say("")
    say(f"{'type':<14} {'layer':<7} {'markers':>7} {'judged':>6} {'paired':>6} {'away':>5} {'strip':>5} {'failed':>6}")
    columns = ("markers", "judged", "paired", "away", "strip", "failed")
    rows = collections.Counter()
    for marker in markers:
        key = (marker.kind, marker.layer)
        rows[key + ("markers",)] += 1
        rows[key + ("judged",)] += marker.at_landing
        rows[key + ("paired",)] += marker.verdict == "paired"
        rows[key + ("away",)] += not marker.at_landing
        rows[key + ("strip",)] += marker.verdict == "own strip"
        rows[key + ("failed",)] += marker in failed
    for kind, layer in sorted({(marker.kind, marker.layer) for marker in markers}):
        say(f"{kind:<14} {layer:<7} " + " ".join(f"{rows[(kind, layer, column)]:>{max(5, len(column))}}"
                                                 for column in columns))
    say(f"{'total':<22} {len(markers):>7} {len(judged):>6} {len(paired):>6} {len(away):>5} {len(on_strip):>5} "
        f"{len(failed):>6}")
    say("")

    by_instance = collections.Counter(len({name for name, _, _ in marker.pairs}) for marker in paired)
    say("paired markers by the number of instances that pair them: "
        + ", ".join(f"{number} instance{'s' if number > 1 else ''} {count}" for number, count in sorted(by_instance.items())))
    say(f"paired markers that overlap both their pin and their landing piece: {sum(marker.area for marker in paired)}, "
        f"that only touch one of them: {sum(not marker.area for marker in paired)}")
    slivers = [marker for marker in judged if min(marker.box[2] - marker.box[0], marker.box[3] - marker.box[1]) <= 2]
    say(f"judged markers of 2 nm or less across: {len(slivers)}")
    edges = collections.Counter()
    farthest = 0
    for marker in judged:
        x1, y1, x2, y2 = marker.box
        distance, edge = min((x1, "west"), (width - x2, "east"), (y1, "south"), (height - y2, "north"))
        edges[edge] += 1
        farthest = max(farthest, distance)
    say("judged markers by the nearest edge: " + ", ".join(f"{edge} {edges[edge]}" for edge in
                                                           ("west", "east", "south", "north")) +
        f", at most {farthest / units:g} um inside the outline")
    crowded = [marker for marker in judged if marker.verdict == "crowded"]
    say(f"paired markers that also touch a landing piece or pin of another net: {len(crowded)}")

    away_kinds = collections.Counter((marker.kind, marker.layer) for marker in away)
    say(f"markers that touch no landing shape: {len(away)}, of them on a strip of their own chain net: {len(on_strip)}, "
        f"on another chain's strip over their own held wire: {len(on_chain_strip)}"
        + "".join(f"\n  {count} {kind} on {layer}" for (kind, layer), count in sorted(away_kinds.items())))
    away_nets = collections.Counter(net for marker in away for net in marker.nets)
    for net, count in sorted(away_nets.items(), key=lambda item: (-item[1], item[0]))[:args.examples]:
        say(f"  away, net {net}: {count}")
    if len(away_nets) > args.examples:
        say(f"  away, {len(away_nets) - args.examples} nets more, in the table")
    shared = [marker for marker in on_strip if len(marker.strip_nets) > 1]
    say(f"own strip markers that touch a strip of another chain net as well: {len(shared)}")

    if args.table:
        os.makedirs(os.path.dirname(os.path.abspath(args.table)), exist_ok=True)
        with open(args.table, "w") as handle:
            handle.write("line\ttype\tlayer\tbox_um\tnets\tverdict\tpins\tpairs\tother_top_nets\tstrip_nets\treason\n")
            for marker in markers:
                handle.write("\t".join([str(marker.line), marker.kind, marker.layer, microns(marker.box, units),
                                        " ".join(marker.nets), marker.verdict, " ".join(marker.pins),
                                        " ".join(f"{name}/{pin}:{top}" for name, pin, top in marker.pairs),
                                        " ".join(f"{name}/{top}" for name, top in marker.others),
                                        " ".join(marker.strip_nets), marker.reason]) + "\n")
    say(f"judged in {time.time() - started:.0f} s")
    for marker in failed:
        say(f"FAIL: marker of line {marker.line}, {marker.kind} on {marker.layer} at {microns(marker.box, units)}, "
            f"net {' '.join(marker.nets) or 'none'}: {marker.reason}")
    counts = (f"{len(judged)} judged at the landing shapes, {len(paired)} paired, {len(on_strip)} on a strip of "
              f"their own chain net, {len(on_chain_strip)} on another chain's strip over their own held wire")
    if failed:
        raise CheckError(f"{len(failed)} of {len(markers)} markers failed ({counts})")
    return counts


def main():
    parser = argparse.ArgumentParser(description="Pair router markers at the landing shapes with a pin and a top wire, "
                                                 "and the others with a strip of their own chain net.")
    parser.add_argument("--drc", required=True, help="DRC report of the partition's router")
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--part-lef", required=True, help="partition abstract, for the outline and pin shapes")
    parser.add_argument("--part-def", required=True, help="partition DEF, for the net of each pin")
    parser.add_argument("--landing-tcl", help="landing boxes that the derived ones must equal")
    parser.add_argument("--strips", required=True, help="strips beside the chain wires, as the router's run wrote them")
    parser.add_argument("--slot-wires", required=True, help="held chain wires, as the slot wire dump wrote them")
    parser.add_argument("--master", default="sdf_part")
    parser.add_argument("--layers", nargs="+", default=landing.LANDING_LAYERS)
    parser.add_argument("--examples", type=int, default=8)
    parser.add_argument("--table", help="one line per marker, tab separated")
    parser.add_argument("--report")
    args = parser.parse_args()

    lines = []

    def say(line):
        print(line, flush=True)
        lines.append(line)

    for path in (args.table, args.report):
        if path and os.path.exists(path):
            os.remove(path)
    failure = None
    try:
        counts = check(args, say)
        say(f"PASS: {counts}, no failure")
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
