#!/usr/bin/env python3
# Two abstracts of one macro compared for a drop-in replacement

import argparse
import collections
import re
import sys

OBS_LAYERS = ["TopMetal1", "TopMetal2"]


class CheckError(Exception):
    pass


def number(text, units):
    return int(round(float(text) * units))


def shape(words, units, where):
    kind = words[0]
    values = words[1:]
    if values[:1] == ["MASK"]:
        values = values[2:]
    if kind == "RECT":
        if len(values) != 4:
            raise CheckError(f"unparsed RECT in {where}: {' '.join(words)}")
        x1, y1, x2, y2 = (number(value, units) for value in values)
        return ("RECT", min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))
    if len(values) < 6 or len(values) % 2:
        raise CheckError(f"unparsed POLYGON in {where}: {' '.join(words)}")
    return ("POLYGON",) + tuple(number(value, units) for value in values)


def shapes(lines, units, where):
    found = []
    layer = None
    for line in lines:
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "LAYER":
            layer = words[1]
        elif words[0] in ("RECT", "POLYGON"):
            if layer is None:
                raise CheckError(f"{words[0]} ahead of any LAYER in {where}")
            found.append((layer,) + shape(words, units, where))
        elif words[0] in ("WIDTH", "CLASS", "DESIGNRULEWIDTH", "SPACING", "EXCEPTPGNET"):
            raise CheckError(f"{where} has '{words[0]}', which this check does not take")
        else:
            raise CheckError(f"unparsed line in {where}: {line.strip()}")
    return found


def read_macro(path, name):
    try:
        text = open(path).read()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")
    units = re.search(r"^\s*DATABASE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    units = int(units.group(1)) if units else 1000
    match = re.search(rf"^MACRO {re.escape(name)}\s*\n(.*?)^END {re.escape(name)}\s*$", text, re.M | re.S)
    if not match:
        raise CheckError(f"{path} has no macro {name}")
    body = match.group(1)

    macro = {"units": units, "pins": [], "obs": collections.defaultdict(list)}
    header = re.sub(r"^\s*PIN (\S+)\s*\n.*?^\s*END \1\s*$", "", body, flags=re.M | re.S)
    header = re.sub(r"^\s*OBS\s*\n.*?^\s*END\s*$", "", header, flags=re.M | re.S)
    for key in ("CLASS", "FOREIGN", "ORIGIN", "SIZE", "SYMMETRY", "SITE"):
        found = re.search(rf"^\s*{key}\s+([^;]*);", header, re.M)
        macro[key] = " ".join(found.group(1).split()) if found else None
    if macro["SIZE"] is None:
        raise CheckError(f"macro {name} in {path} has no SIZE")
    size = re.fullmatch(r"([\d.]+) BY ([\d.]+)", macro["SIZE"])
    if not size:
        raise CheckError(f"unparsed SIZE of {name} in {path}: {macro['SIZE']}")
    macro["size"] = (number(size.group(1), units), number(size.group(2), units))

    for pin in re.finditer(r"^\s*PIN (\S+)\s*\n(.*?)^\s*END \1\s*$", body, re.M | re.S):
        pin_name, pin_body = pin.groups()
        entry = {"name": pin_name, "ports": []}
        for key in ("DIRECTION", "USE", "SHAPE"):
            found = re.search(rf"^\s*{key}\s+(\S+)\s*;", pin_body, re.M)
            entry[key] = found.group(1) if found else None
        for port in re.finditer(r"^\s*PORT\s*\n(.*?)^\s*END\s*$", pin_body, re.M | re.S):
            entry["ports"].append(sorted(shapes(port.group(1).splitlines(), units, f"a PORT of pin {pin_name}")))
        if not entry["ports"]:
            raise CheckError(f"pin {pin_name} of {name} in {path} has no PORT")
        entry["ports"].sort()
        macro["pins"].append(entry)
    if not macro["pins"]:
        raise CheckError(f"macro {name} in {path} has no PIN")
    declared = re.findall(r"^\s*PIN (\S+)\s*$", body, re.M)
    if len(declared) != len(macro["pins"]):
        raise CheckError(f"{len(declared)} PIN lines in {name} of {path}, {len(macro['pins'])} read")

    obs = re.search(r"^\s*OBS\s*\n(.*?)^\s*END\s*$", body, re.M | re.S)
    if obs:
        for layer, *rest in shapes(obs.group(1).splitlines(), units, f"the OBS of {name}"):
            macro["obs"][layer].append(tuple(rest))
    return macro


def show(item, units):
    kind, *values = item
    return f"{kind} " + " ".join(f"{value / units:g}" for value in values)


# Antenna figures and the obstructions on other layers may differ, and are left out.
def compare(first, second, obs_layers, say):
    failures = []
    units = first["units"]
    if first["units"] != second["units"]:
        failures.append(f"database units differ: {first['units']} and {second['units']} per um")
        return failures

    for key in ("CLASS", "FOREIGN", "ORIGIN", "SYMMETRY", "SITE"):
        if first[key] != second[key]:
            failures.append(f"{key} differs: '{first[key]}' and '{second[key]}'")
    if first["size"] != second["size"]:
        failures.append(f"SIZE differs: {first['SIZE']} and {second['SIZE']}")

    names_first = [pin["name"] for pin in first["pins"]]
    names_second = [pin["name"] for pin in second["pins"]]
    only_first = [name for name in names_first if name not in set(names_second)]
    only_second = [name for name in names_second if name not in set(names_first)]
    for name in only_first:
        failures.append(f"pin {name} is only in the first abstract")
    for name in only_second:
        failures.append(f"pin {name} is only in the second abstract")
    common_first = [name for name in names_first if name in set(names_second)]
    common_second = [name for name in names_second if name in set(names_first)]
    if common_first != common_second:
        position = next(index for index, (a, b) in enumerate(zip(common_first, common_second)) if a != b)
        failures.append(f"pin order differs from pin {position + 1} of those in both: "
                        f"{common_first[position]} in the first, {common_second[position]} in the second")

    pins_second = {pin["name"]: pin for pin in second["pins"]}
    shape_count = 0
    for pin in first["pins"]:
        other = pins_second.get(pin["name"])
        if other is None:
            continue
        for key in ("DIRECTION", "USE", "SHAPE"):
            if pin[key] != other[key]:
                failures.append(f"pin {pin['name']} {key} differs: {pin[key]} and {other[key]}")
        shape_count += sum(len(port) for port in pin["ports"])
        if pin["ports"] != other["ports"]:
            flat_first = collections.Counter(item for port in pin["ports"] for item in port)
            flat_second = collections.Counter(item for port in other["ports"] for item in port)
            gone = sorted((flat_first - flat_second).elements())
            added = sorted((flat_second - flat_first).elements())
            if gone or added:
                detail = []
                if gone:
                    detail.append(f"{gone[0][0]} {show(gone[0][1:], units)} only in the first")
                if added:
                    detail.append(f"{added[0][0]} {show(added[0][1:], units)} only in the second")
                failures.append(f"pin {pin['name']} port shapes differ: " + ", ".join(detail))
            else:
                failures.append(f"pin {pin['name']} groups its shapes into other ports")

    obs_count = 0
    for layer in obs_layers:
        shapes_first = collections.Counter(first["obs"].get(layer, []))
        shapes_second = collections.Counter(second["obs"].get(layer, []))
        obs_count += sum(shapes_first.values())
        gone = sorted((shapes_first - shapes_second).elements())
        added = sorted((shapes_second - shapes_first).elements())
        if gone or added:
            example = show(gone[0], units) + " only in the first" if gone else show(added[0], units) + " only in the second"
            failures.append(f"OBS on {layer} differs: {len(gone)} shapes only in the first, {len(added)} only in "
                            f"the second, e.g. {example}")
    say(f"{len(first['pins'])} and {len(second['pins'])} pins, {shape_count} port shapes and {obs_count} OBS shapes "
        f"on {' '.join(obs_layers)} compared")
    others = sorted(set(first["obs"]) | set(second["obs"]))
    for layer in others:
        if layer not in obs_layers:
            say(f"OBS on {layer}: {len(first['obs'].get(layer, []))} and {len(second['obs'].get(layer, []))} shapes, "
                f"not compared")
    return failures


def main():
    parser = argparse.ArgumentParser(description="Compare two abstracts of one macro.")
    parser.add_argument("first")
    parser.add_argument("second")
    parser.add_argument("--macro", default="sdf_part")
    parser.add_argument("--obs-layers", nargs="+", default=OBS_LAYERS)
    args = parser.parse_args()

    print(f"first  {args.first}")
    print(f"second {args.second}")
    try:
        failures = compare(read_macro(args.first, args.macro), read_macro(args.second, args.macro),
                           args.obs_layers, print)
    except CheckError as error:
        failures = [str(error)]
    for failure in failures:
        print(f"FAIL: {failure}")
    if failures:
        return 1
    print(f"PASS: abstracts of {args.macro} agree in outline, pins, port shapes and OBS on {' '.join(args.obs_layers)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
