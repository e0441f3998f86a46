#!/usr/bin/env python3
"""Rewrite the routed wiring of each net in a DEF so that every wiring statement starts on a point
that an earlier statement of the net has reached, wherever the net allows it. The shapes stay the
same; only their order changes."""

import argparse
import re
import sys

POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")


def points(statement):
    found = []
    x = y = None
    for match in POINT.finditer(statement):
        px, py = match.group(1), match.group(2)
        x = x if px == "*" else int(px)
        y = y if py == "*" else int(py)
        found.append((x, y))
        if "RECT" in statement[match.end():match.end() + 6]:
            break
    return found


def reverse(statement):
    """Reverse a two-point path with no via, or return None."""
    match = re.match(r"^(\s*(?:NEW\s+)?)(\S+)\s+(\(.*?\))\s+(\(.*?\))\s*$", statement)
    if not match or "RECT" in statement or re.search(r"\)\s+\S+\s*$", statement.split(")")[-1] + ")") is None and False:
        return None
    lead, layer, first, second = match.groups()
    (x1, y1), (x2, y2) = points(f"{first} {second}")
    return f"{lead}{layer} ( {x2} {y2} ) ( {x1} {y1} )"


def order(statements):
    items = [[statement, points(statement)] for statement in statements]
    reached = set()
    done = []
    while items:
        for index, (statement, pts) in enumerate(items):
            if pts and pts[0] in reached:
                break
        else:
            for index, (statement, pts) in enumerate(items):
                flipped = reverse(statement) if len(pts) == 2 and pts[1] in reached else None
                if flipped:
                    items[index] = [flipped, pts[::-1]]
                    break
            else:
                index = next((i for i, (s, p) in enumerate(items) if "RECT" not in s), 0)
        statement, pts = items.pop(index)
        reached.update(pts)
        done.append(statement)
    return done


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--nets", help="file of net names, one a line; the other nets are copied as they are")
    args = parser.parse_args()
    chosen = None
    if args.nets:
        with open(args.nets) as stream:
            chosen = {line.strip() for line in stream if line.strip()}
    with open(args.source) as stream:
        lines = stream.read().split("\n")
    out = []
    in_nets = False
    changed = 0
    index = 0
    net = None
    seen = set()
    while index < len(lines):
        line = lines[index]
        if line.startswith("NETS "):
            in_nets = True
        elif line.startswith("END NETS"):
            in_nets = False
        start = re.match(r"^\s+- (\S+)", line)
        if in_nets and start:
            net = start.group(1).replace("\\", "")
        if in_nets and re.match(r"^\s+\+ ROUTED ", line) and (chosen is None or net in chosen):
            seen.add(net)
            block = [line]
            while not block[-1].rstrip().endswith(";"):
                index += 1
                block.append(lines[index])
            tail = block[-1].rstrip()
            block[-1] = tail[:-1].rstrip()
            head = re.match(r"^(\s+\+ ROUTED )(.*)$", block[0])
            statements = [head.group(2)] + [re.sub(r"^\s+NEW\s+", "", entry) for entry in block[1:]]
            extra = []
            while statements and not POINT.search(statements[-1]):
                extra.insert(0, statements.pop())
            ordered = order([statement.strip() for statement in statements])
            if ordered != [statement.strip() for statement in statements]:
                changed += 1
            indent = re.match(r"^(\s*)", block[1] if len(block) > 1 else block[0]).group(1)
            rebuilt = [head.group(1) + ordered[0]] + [f"{indent}NEW {statement}" for statement in ordered[1:]]
            rebuilt[-1] = rebuilt[-1] + " ;"
            out.extend(rebuilt + extra)
        else:
            out.append(line)
        index += 1
    with open(args.target, "w") as stream:
        stream.write("\n".join(out))
    if chosen is not None:
        missing = chosen - seen
        if missing:
            print(f"FAIL: nets not routed in {args.source}: {', '.join(sorted(missing))}")
            return 1
    print(f"nets whose wiring was put in order: {changed}")


if __name__ == "__main__":
    sys.exit(main())
