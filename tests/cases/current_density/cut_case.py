#!/usr/bin/env python3
# Cuts a small window out of a level's sign-off IR currents and its final DEF, for the density tests

import argparse
import os
import re
import sys

NETS = ("VDD", "VSS")


def within(x, y, box, margin=0.0):
    return box[0] - margin <= x <= box[2] + margin and box[1] - margin <= y <= box[3] + margin


def cut_def(path, box, units_guess, stamp):
    """Header, via definitions, the cells near the window and the supply wiring that reaches it."""
    lines = [stamp]
    section = None
    units = units_guess
    first = {}
    with open(path) as stream:
        for raw in stream:
            line = raw.rstrip("\n")
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] in ("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "DIEAREA"):
                lines.append(line)
            elif words[0] == "UNITS":
                units = float(words[3])
                lines.append(line)
            elif words[0] in ("VIAS", "COMPONENTS", "SPECIALNETS"):
                section = words[0]
                lines.append(line)
                start = len(lines) - 1
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                if section == "SPECIALNETS" and net in NETS:
                    lines.append("      ;")
                if section == "COMPONENTS":
                    lines[start] = f"COMPONENTS {len(lines) - start - 1} ;"
                lines.append(line)
                section = None
            elif section == "VIAS":
                lines.append(line)
            elif section == "COMPONENTS" and words[0] == "-":
                at = next((words.index(key) for key in ("PLACED", "FIXED") if key in words), None)
                x, y = (float(words[at + 2]) / units, float(words[at + 3]) / units) if at else (None, None)
                if at is not None and within(x, y, box, 12.0):
                    lines.append(line)
            elif section == "SPECIALNETS":
                if words[0] == "-":
                    if lines[-1].startswith("      NEW") or lines[-1].startswith("      + ROUTED"):
                        lines.append("      ;")
                    net = words[1]
                    if net in NETS:
                        lines.append(line.split(" + ")[0] + " + USE " + ("POWER" if net == "VDD" else "GROUND"))
                    continue
                if net not in NETS or words[0] not in ("NEW", "+"):
                    continue
                points = [(float(x) / units, float(y) / units) for x, y in re.findall(r"\( (\d+) (\d+)", line)]
                if len(points) == 2:
                    (x0, y0), (x1, y1) = points
                    keep = min(x0, x1) <= box[2] and max(x0, x1) >= box[0] and \
                        min(y0, y1) <= box[3] and max(y0, y1) >= box[1]
                else:
                    keep = bool(points) and within(*points[0], box, 5.0)
                if keep:
                    body = line.split(None, 1)[1] if words[0] == "NEW" else line.split("ROUTED", 1)[1].strip()
                    lead = "NEW" if first.get(net) else "+ ROUTED"
                    first[net] = True
                    lines.append(f"      {lead} {body.rstrip(' ;')}")
    lines.append("END DESIGN")
    return lines


def cut_currents(path, box, stamp):
    with open(path) as stream:
        header = stream.readline().rstrip("\n")
        rows = [line.rstrip("\n") for line in stream
                if within(float(line.split(",")[1]), float(line.split(",")[2]), box)
                and within(float(line.split(",")[4]), float(line.split(",")[5]), box)]
    return [stamp, header] + rows


def main():
    parser = argparse.ArgumentParser(description="Cut a density test case out of real sign-off output")
    parser.add_argument("--ir", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--window", nargs=4, type=float, required=True, metavar=("X0", "Y0", "X1", "Y1"))
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    command = " ".join(["tests/cases/current_density/cut_case.py"] + sys.argv[1:])
    box = args.window
    window = f"window x {box[0]:g} to {box[2]:g} um, y {box[1]:g} to {box[3]:g} um"
    os.makedirs(args.out, exist_ok=True)
    written = {}
    for net in NETS:
        source = os.path.join(args.ir, f"{net}.current.csv")
        written[f"{net}.current.csv"] = cut_currents(
            source, box, f"# Cut from {source}, {window}, by {command}")
    written["case.def"] = cut_def(args.def_file, box, 1000.0,
                                  f"# Cut from {args.def_file}, {window}, by {command}")
    for name, lines in written.items():
        with open(os.path.join(args.out, name), "w") as stream:
            stream.write("\n".join(lines) + "\n")
        print(f"{name}: {len(lines) - 1} lines")
    return 0


if __name__ == "__main__":
    sys.exit(main())
