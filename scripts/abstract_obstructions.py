#!/usr/bin/env python3
"""Check the obstructions of a hand-off abstract: whole outline blocked, or shapes only."""
import argparse
import re
import sys


def fail(text):
    print(f"FAIL: {text}")
    sys.exit(1)


def read_macro(path, name):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    match = re.search(rf"^MACRO {re.escape(name)}\n(.*?)^END {re.escape(name)}\n", text, re.M | re.S)
    if not match:
        fail(f"{path} has no macro {name}")
    body = match.group(1)
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
    if not size:
        fail(f"macro {name} has no SIZE")
    width, height = float(size.group(1)), float(size.group(2))
    obs = re.search(r"^\s*OBS\n(.*?)^\s*END\n", body, re.M | re.S)
    if not obs:
        fail(f"macro {name} has no OBS")

    layers = {}
    layer = None
    for line in obs.group(1).splitlines():
        line = line.strip()
        if not line:
            continue
        if m := re.fullmatch(r"LAYER\s+(\S+)\s*;", line):
            layer = m.group(1)
            layers.setdefault(layer, [])
        elif m := re.fullmatch(r"RECT\s+(?:MASK\s+\d+\s+)?([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;", line):
            if layer is None:
                fail(f"RECT before any LAYER in the OBS of {name}")
            layers[layer].append(tuple(float(v) for v in m.groups()))
        else:
            fail(f"unparsed OBS line of {name}: {line}")
    return width, height, layers


def covers(rects, width, height):
    return any(x0 <= 0 and y0 <= 0 and x1 >= width and y1 >= height for x0, y0, x1, y1 in rects)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef")
    parser.add_argument("macro")
    parser.add_argument("--full", nargs="+", default=[], metavar="LAYER",
                        help="layers that must be blocked over the whole outline")
    parser.add_argument("--open", nargs="+", default=[], metavar="LAYER",
                        help="layers that must keep free tracks inside the outline")
    args = parser.parse_args()

    width, height, layers = read_macro(args.lef, args.macro)
    failures = 0
    for layer in args.full:
        whole = covers(layers.get(layer, []), width, height)
        print(f"{args.macro} {layer}: {'whole outline' if whole else 'shapes only'}")
        if not whole:
            print(f"FAIL: {layer} of {args.macro} is not blocked over the whole outline")
            failures += 1
    for layer in args.open:
        whole = covers(layers.get(layer, []), width, height)
        print(f"{args.macro} {layer}: {'whole outline' if whole else 'shapes only'}")
        if whole:
            print(f"FAIL: {layer} of {args.macro} is blocked over the whole outline")
            failures += 1
    if failures:
        sys.exit(1)
    print(f"PASS: obstructions of {args.macro} in {args.lef}")


if __name__ == "__main__":
    main()
