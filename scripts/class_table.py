#!/usr/bin/env python3
# Power, placed cells and area by class, from a level's final DEF and its sign-off power report

import argparse
import glob
import hashlib
import os
import re
import sys

FILL = re.compile(r"sg13g2_fill_\d+$")
DECAP = re.compile(r"sg13g2_decap_\d+$")
SPARE = re.compile(r"spare_")
FLOP = re.compile(r"sg13g2_s?df\w+$")
CLOCK_GATE = re.compile(r"sg13g2_s?lgcp_1$")
BUFFER = re.compile(r"sg13g2_(buf|inv|dlygate4sd\d)_\d+$")
CLOCK_PIN = re.compile(r"clk", re.IGNORECASE)
POWER_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]

# Row order of the table. A class marked True may hold buffers, inverters and delay cells
# alone, so that a logic gate under a buffer's name fails rather than hides in it.
CLASSES = [
    ("gated flip-flops", False),
    ("ungated flip-flops", False),
    ("clock gates", False),
    ("clock tree buffers", True),
    ("lockup latches", False),
    ("clock ladder", True),
    ("logic", False),
    ("repair gates", False),
    ("repair buffers", True),
    ("port buffers", True),
    ("receiving buffers", True),
    ("feedthrough buffers", True),
    ("hold buffers", True),
    ("tie cells", False),
    ("antenna diodes", False),
    ("spare cells", False),
    ("decap cells", False),
    ("SRAMs", False),
    ("partitions", False),
]
BUFFER_ONLY = {name for name, only in CLASSES if only}

# Classes left out of the placed standard-cell count, as fill is
UNCOUNTED = ("spare cells", "decap cells", "SRAMs", "partitions")

# Instance names that the flow gives, first match wins
NAME_RULES = [
    (re.compile(r"hold\d+$"), "hold buffers"),
    (re.compile(r"hold_eco\S*$"), "hold buffers"),
    (re.compile(r"(input|output|port_buffer)\d+$"), "port buffers"),
    (re.compile(r"partition_receiver\d+$"), "receiving buffers"),
    (re.compile(r"scan_(in|out)_buffer_\d+$"), "port buffers"),
    (re.compile(r"(rebuffer|load_slew|fanout|max_cap|max_length|split|wire)\d+$"), "repair buffers"),
    (re.compile(r"remap\d+$"), "repair gates"),
    (re.compile(r"feedthrough_buffer_\w+_\d+$"), "feedthrough buffers"),
    (re.compile(r"clock_(root|ladder|tree_delay)_\d+$"), "clock ladder"),
    (re.compile(r"clkbuf_\S+$"), "clock tree buffers"),
    (re.compile(r"scan_lockup_\d+$"), "lockup latches"),
    (re.compile(r"_\d+_$"), "logic"),
]


class InputError(Exception):
    pass


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def sha12(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()[:12]


def need(path, what):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise InputError(f"missing {what} (absent or empty): {path}")


# LEF macros: size and pin directions
def read_lef(path, macros):
    need(path, "LEF")
    macro = None
    pin = None
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                macros[macro] = {"area": None, "pins": {}, "class": None}
            elif macro is None:
                continue
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
            elif words[0] == "CLASS" and pin is None:
                macros[macro]["class"] = words[1]
            elif words[0] == "SIZE" and pin is None:
                macros[macro]["area"] = float(words[1]) * float(words[3])
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "DIRECTION" and pin is not None:
                macros[macro]["pins"][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None


# DEF components and the pins on each net
def read_def(path):
    need(path, "DEF")
    components = {}
    nets = []
    section = None
    statement = None
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "END" and len(words) > 1 and words[1] in ("COMPONENTS", "NETS"):
                section = None
                continue
            if words[0] in ("COMPONENTS", "NETS"):
                section = words[0]
                continue
            if section == "COMPONENTS":
                if words[0] == "-":
                    if len(words) < 3:
                        raise InputError(f"unparsed component line in {path}: {line.strip()}")
                    components[unescape(words[1])] = words[2]
            elif section == "NETS":
                if words[0] == "-":
                    statement = []
                    nets.append(statement)
                    words = words[2:]
                if statement is not None:
                    # Connections come before the first '+', wiring after it
                    for index, word in enumerate(words):
                        if word == "+" or word == ";":
                            statement = None
                            break
                        if word == "(":
                            if index + 3 >= len(words) or words[index + 3] != ")":
                                raise InputError(f"unparsed net line in {path}: {line.strip()}")
                            statement.append((unescape(words[index + 1]), words[index + 2]))
                if words and words[-1] == ";":
                    statement = None
    if not components:
        raise InputError(f"no COMPONENTS in {path}")
    if not nets:
        raise InputError(f"no NETS in {path}")
    return components, nets


def read_power(path):
    need(path, "power report")
    rows = {}
    with open(path) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        if header != POWER_HEADER:
            raise InputError(f"unexpected header in {path}: {header}")
        for number, line in enumerate(stream, start=2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != len(POWER_HEADER):
                    raise ValueError
                total = float(fields[5])
            except ValueError:
                raise InputError(f"unparsed line {number} in {path}: {line.rstrip()}")
            if fields[0] in rows:
                raise InputError(f"instance twice in {path}: {fields[0]}")
            rows[fields[0]] = (fields[1], total)
    return rows


# Clock tracing
def trace_clocks(components, nets, macros):
    def direction(instance, pin):
        if instance == "PIN":
            return "PORT"
        return macros[components[instance]]["pins"].get(pin)

    driver = {}
    input_net = {}
    for net in nets:
        drivers = [(instance, pin) for instance, pin in net
                   if direction(instance, pin) in ("OUTPUT", "PORT")]
        for instance, pin in net:
            if instance != "PIN":
                input_net[(instance, pin)] = id(net)
        driver[id(net)] = drivers[0] if len(drivers) == 1 else None

    # Walk back from each clock pin through buffers, inverters and delay cells to the first other cell.
    clock_network = set()
    origin = {}

    def walk(instance, pin):
        path = []
        while True:
            net = input_net.get((instance, pin))
            source = driver.get(net) if net is not None else None
            if source is None:
                return path, None
            instance, pin = source
            if instance == "PIN":
                return path, "port"
            cell = components[instance]
            if instance in path:
                return path, "a loop"
            if BUFFER.match(cell):
                path.append(instance)
                pin = "A"
                continue
            if CLOCK_GATE.match(cell):
                return path, "gate"
            return path, cell

    sinks = []
    for net in nets:
        for instance, pin in net:
            if instance == "PIN" or BUFFER.match(components[instance]):
                continue
            if CLOCK_PIN.search(pin) and direction(instance, pin) == "INPUT":
                sinks.append((instance, pin))
    for instance, pin in sinks:
        path, root = walk(instance, pin)
        clock_network.update(path)
        origin[(instance, pin)] = root
    return clock_network, origin


def classify(name, cell, clock_network, origin, partition_cells, problems):
    if SPARE.match(name):
        return "spare cells"
    if DECAP.match(cell):
        return "decap cells"
    if re.match(r"RM_IHPSG13_", cell):
        return "SRAMs"
    if cell in partition_cells:
        return "partitions"
    if cell == "sg13g2_antennanp":
        return "antenna diodes"
    if cell in ("sg13g2_tiehi", "sg13g2_tielo"):
        return "tie cells"
    if CLOCK_GATE.match(cell):
        return "clock gates"
    if FLOP.match(cell):
        root = origin.get((name, "CLK"))
        if root == "gate":
            return "gated flip-flops"
        if root == "port" or root in partition_cells:
            return "ungated flip-flops"
        problems.append(f"flop {name} ({cell}): clock traces back to {root or 'no driver'}")
        return None
    for pattern, group in NAME_RULES:
        if pattern.match(name):
            break
    else:
        problems.append(f"no class for {name} ({cell})")
        return None
    if group in BUFFER_ONLY and not BUFFER.match(cell):
        problems.append(f"{name} is named as {group} but is a {cell}")
        return None
    if group == "clock tree buffers" and name not in clock_network:
        problems.append(f"{name} ({cell}) is named as a clock buffer but drives no clock pin")
        return None
    return group


def table_level(level, def_path, power_path, macros, partition_cells):
    components, nets = read_def(def_path)
    power = read_power(power_path)
    problems = []

    for name, cell in components.items():
        if cell not in macros:
            problems.append(f"cell {cell} of {name} is in no LEF")
        elif macros[cell]["area"] is None:
            problems.append(f"cell {cell} has no SIZE in its LEF")
    if problems:
        raise InputError("\n".join(problems))

    clock_network, origin = trace_clocks(components, nets, macros)

    rows = {name: [0, 0.0, 0.0] for name, _ in CLASSES}
    fill = [0, 0.0, 0.0]
    flop_power = {"gated flip-flops": [], "ungated flip-flops": []}
    for name, cell in sorted(components.items()):
        area = macros[cell]["area"]
        if FILL.match(cell):
            fill[0] += 1
            fill[1] += area
            fill[2] += power[name][1] if name in power else 0.0
            continue
        if name not in power:
            problems.append(f"{name} ({cell}) has no row in the power report")
            continue
        if power[name][0] != cell:
            problems.append(f"{name} is a {cell} in the DEF but a {power[name][0]} in the power report")
            continue
        group = classify(name, cell, clock_network, origin, partition_cells, problems)
        if group is None:
            continue

        # The partitions' power belongs to their own level and must not be dropped from this one.
        if group == "partitions" and power[name][1] != 0.0:
            problems.append(f"partition {name} carries {power[name][1]} W in the power report")
            continue
        rows[group][0] += 1
        rows[group][1] += area
        rows[group][2] += power[name][1]
        if group in flop_power:
            flop_power[group].append(power[name][1])
    for name in sorted(set(power) - set(components)):
        problems.append(f"{name} is in the power report but not in the DEF")
    for name in sorted(clock_network):
        if not re.match(r"clkbuf_|clock_(root|ladder|tree_delay)_", name):
            problems.append(f"{name} ({components[name]}) drives a clock pin but is named for another class")
    if problems:
        raise InputError("\n".join(problems))
    return rows, fill, flop_power


def relative(path, root):
    name = os.path.relpath(os.path.abspath(path), os.path.abspath(root))
    if name.startswith(".."):
        raise InputError(f"{path} lies outside {root}")
    return name


def simple_table(header, body):
    widths = [max(len(row[column]) for row in [header] + body) for column in range(len(header))]
    rule = " ".join("=" * width for width in widths)

    def line(row):
        cells = [row[0].ljust(widths[0])] + [cell.rjust(width) for cell, width in zip(row[1:], widths[1:])]
        return " ".join(cells).rstrip()
    return [rule, line(header), rule] + [line(row) for row in body] + [rule]


def render(level, inputs, rows, fill, flop_power):
    hashes = ", ".join(f"{label} {sha12(path)}" for label, path in inputs)
    title = f"{level} ({hashes})"
    lines = [title, "-" * len(title), ""]

    total_power = sum(power for _, _, power in rows.values())
    body = []
    for name, _ in CLASSES:
        count, area, power = rows[name]
        if count == 0:
            continue
        if name == "partitions":
            body.append([name, f"{count:,}", f"{area:,.0f}", "", ""])
        else:
            share = 100.0 * power / total_power if total_power else 0.0
            body.append([name, f"{count:,}", f"{area:,.0f}", f"{power * 1e3:.3f}", f"{share:.1f}%"])
    standard = [rows[name] for name, _ in CLASSES if name not in UNCOUNTED]
    body.append(["standard cells", f"{sum(row[0] for row in standard):,}",
                 f"{sum(row[1] for row in standard):,.0f}", f"{sum(row[2] for row in standard) * 1e3:.3f}",
                 f"{100.0 * sum(row[2] for row in standard) / total_power:.1f}%" if total_power else ""])
    body.append(["total", f"{sum(row[0] for row in rows.values()):,}",
                 f"{sum(row[1] for row in rows.values()):,.0f}", f"{total_power * 1e3:.3f}", "100.0%"])
    lines += simple_table(["Class", "Cells", "Area (um2)", "Power (mW)", "Share"], body)
    lines.append("")

    notes = []
    if rows["partitions"][0]:
        notes.append("The partition instances are macros here, and their power is tabled at their own level.")
    notes.append(f"Fill cells are not counted above: {fill[0]:,} cells, {fill[1]:,.0f} um2, "
                 f"{fill[2] * 1e3:.3f} mW.")
    lines += [" ".join(notes), ""]

    body = []
    for name in ("gated flip-flops", "ungated flip-flops"):
        values = flop_power[name]
        mean = sum(values) / len(values) * 1e6 if values else 0.0
        body.append([name, f"{len(values):,}", f"{sum(values) * 1e3:.3f}", f"{mean:.3f}"])
    every = flop_power["gated flip-flops"] + flop_power["ungated flip-flops"]
    mean = sum(every) / len(every) * 1e6 if every else 0.0
    body.append(["all flip-flops", f"{len(every):,}", f"{sum(every) * 1e3:.3f}", f"{mean:.3f}"])
    lines += simple_table(["Flip-flops", "Count", "Power (mW)", "Mean (uW)"], body)
    lines.append("")
    return lines


def check_targets(args, totals):
    """Rows of the targets table, and the targets missed. A design figure needs the top and the
    partition, and counts the partition once for each of its instances at the top."""
    body = []
    missed = []

    def judge(name, figure, limit, text):
        met = figure <= limit
        body.append([name, text.format(figure), text.format(limit), "met" if met else "missed"])
        if not met:
            missed.append(f"{name} {text.format(figure)} over {text.format(limit)}")

    for level, limit in args.max_power_mw:
        if level not in totals:
            raise InputError(f"power target for {level}, which is not tabled")
        judge(f"{level} power (mW)", totals[level]["power"], float(limit), "{:.2f}")

    # A baseline target allows a level the power of its own spare and decap cells on top.
    for level, baseline in args.baseline_mw:
        if level not in totals:
            raise InputError(f"baseline for {level}, which is not tabled")
        limit = float(baseline) + totals[level]["added"]
        judge(f"{level} power (mW), baseline {float(baseline):.4f} + spare and decap", totals[level]["power"],
              limit, "{:.4f}")
    if args.max_design_power_mw is not None or args.design_baseline_mw is not None or args.max_design_cells is not None:
        tops = [level for level, total in totals.items() if total["partitions"]]
        if len(tops) != 1 or len(totals) != 2:
            raise InputError("a design target needs exactly one top and one partition level")
        top = tops[0]
        part = next(level for level in totals if level != top)
        copies = totals[top]["partitions"]
        if args.max_design_power_mw is not None:
            power = totals[top]["power"] + copies * totals[part]["power"]
            judge("design power (mW)", power, args.max_design_power_mw, "{:.2f}")
        if args.design_baseline_mw is not None:
            power = totals[top]["power"] + copies * totals[part]["power"]
            added = totals[top]["added"] + copies * totals[part]["added"]
            judge(f"design power (mW), baseline {args.design_baseline_mw:.4f} + spare and decap", power,
                  args.design_baseline_mw + added, "{:.4f}")
        if args.max_design_cells is not None:
            cells = totals[top]["cells"] + copies * totals[part]["cells"]
            judge("design standard cells", cells, args.max_design_cells, "{:,}")
    if not body:
        return [], []
    lines = ["Targets", "-------", ""]
    lines += simple_table(["Target", "Figure", "Limit", "Verdict"], body)
    lines.append("")
    return lines, missed


def main():
    parser = argparse.ArgumentParser(description="Power, placed cells and area by class")
    parser.add_argument("--level", nargs=3, action="append", required=True, metavar=("NAME", "DEF", "POWER"),
                        help="level name, final DEF and per-instance power report (repeat for more levels)")
    parser.add_argument("--partition-lef", help="LEF of the partition, for a level that places it")
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", ""),
                                                          "platforms/ihp-sg13g2/lef"))
    parser.add_argument("--root", required=True, help="build folder that input names are given from")
    parser.add_argument("--heading", help="document heading above the level tables")
    parser.add_argument("-o", "--output", required=True)
    parser.add_argument("--max-power-mw", nargs=2, action="append", default=[], metavar=("LEVEL", "MW"),
                        help="power target of one level at the workload")
    parser.add_argument("--max-design-power-mw", type=float,
                        help="power target of the design, each partition counted once per instance")
    parser.add_argument("--max-design-cells", type=int, help="placed standard cell target of the design")
    parser.add_argument("--baseline-mw", nargs=2, action="append", default=[], metavar=("LEVEL", "MW"),
                        help="power of one level that it may exceed only by its spare and decap cells' own")
    parser.add_argument("--design-baseline-mw", type=float,
                        help="design power that it may exceed only by its spare and decap cells' own")
    args = parser.parse_args()

    try:
        macros = {}
        read_lef(os.path.join(args.lef_dir, "sg13g2_stdcell.lef"), macros)
        srams = sorted(glob.glob(os.path.join(args.lef_dir, "RM_IHPSG13_1P_*.lef")))
        if not srams:
            raise InputError(f"missing SRAM LEFs in {args.lef_dir}")
        for path in srams:
            read_lef(path, macros)
        partition_cells = set()
        if args.partition_lef:
            partition = {}
            read_lef(args.partition_lef, partition)
            partition_cells = {name for name, macro in partition.items() if macro["class"] == "BLOCK"}
            if not partition_cells:
                raise InputError(f"no BLOCK macro in {args.partition_lef}")
            macros.update(partition)

        names = []
        lines = []
        totals = {}
        for level, def_path, power_path in args.level:
            inputs = [("DEF", def_path), ("power", power_path)]
            rows, fill, flop_power = table_level(level, def_path, power_path, macros, partition_cells)
            standard = [rows[name][0] for name, _ in CLASSES if name not in UNCOUNTED]
            totals[level] = {"power": sum(row[2] for row in rows.values()) * 1e3, "cells": sum(standard),
                             "partitions": rows["partitions"][0],
                             "added": (rows["spare cells"][2] + rows["decap cells"][2]) * 1e3}
            if rows["partitions"][0]:
                inputs.append(("partition LEF", args.partition_lef))
            names += [relative(path, args.root) for _, path in inputs]
            lines += render(level, inputs, rows, fill, flop_power)
    except InputError as error:
        problems = str(error).split("\n")
        for problem in problems[:50]:
            print(f"class_table: {problem}", file=sys.stderr)
        if len(problems) > 50:
            print(f"class_table: {len(problems) - 50} more problems, {len(problems)} in all", file=sys.stderr)
        return 1

    target_lines, missed = check_targets(args, totals)
    lines += target_lines
    for line in missed:
        print(f"class_table: target missed: {line}", file=sys.stderr)

    header = [f".. Generated by scripts/class_table.py from {', '.join(names)}.", ""]
    if args.heading:
        header += [args.heading, "=" * len(args.heading), ""]
    with open(args.output, "w") as stream:
        stream.write("\n".join(header + lines).rstrip("\n") + "\n")
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
