#!/usr/bin/env python3
# Simulation copy of a design whose named register bits take their asynchronous reset ahead of the rest

import argparse
import json
import os
import re
import subprocess
import sys

SKEW_PORT = "skew_early_n"
PLAIN_REGISTERS = {"$dff", "$dffe", "$sdff", "$sdffe", "$sdffce"}
RESET_PORTS = {"$adff": "ARST", "$adffe": "ARST", "$aldff": "ALOAD", "$aldffe": "ALOAD"}
PER_BIT_PORTS = {"D", "Q", "AD"}
PER_BIT_PARAMETERS = ("ARST_VALUE", "SRST_VALUE")

# cells that end a combinational cone, besides every cell that is not a Yosys primitive
STATEFUL_CELLS = {"$dff", "$dffe", "$adff", "$adffe", "$aldff", "$aldffe", "$sdff", "$sdffe", "$sdffce", "$dffsr",
                  "$dffsre", "$sr", "$ff", "$dlatch", "$adlatch", "$dlatchsr", "$mem", "$mem_v2", "$memrd",
                  "$memrd_v2", "$memwr", "$memwr_v2", "$meminit", "$meminit_v2", "$print", "$check", "$assert",
                  "$assume", "$cover", "$live", "$fair", "$anyconst", "$anyseq", "$allconst", "$allseq",
                  "$anyinit", "$initstate", "$scopeinfo"}


class SkewError(Exception):
    pass


def binary(value, width=32):
    return format(value, f"0{width}b")


def black_box_stub(sources, name):
    """Module header and port declarations of a kit model, with its body left out."""
    for path in sources:
        with open(path) as handle:
            text = handle.read()
        found = re.search(rf"\bmodule\s+{name}\b(.*?)\bendmodule\b", text, re.S)
        if not found:
            continue
        body = re.sub(r"//[^\n]*|/\*.*?\*/", "", found.group(1), flags=re.S)
        body = re.sub(r"^\s*`.*$", "", body, flags=re.M)
        statements = [" ".join(part.split()) for part in body.split(";")]
        header = statements[0]
        ports = re.findall(r"\w+", header)
        declarations = []
        declared = set()
        for statement in statements[1:]:
            if re.match(r"(input|output|inout)\b", statement) and statement not in declarations:
                declarations.append(statement)
                declared.update(re.sub(r"\[[^]]*\]", "", statement).replace(",", " ").split()[1:])
        missing = [port for port in ports if port not in declared]
        if missing:
            raise SkewError(f"{name} in {path}: no declaration for ports {' '.join(missing)}")
        lines = [f"(* blackbox *)\nmodule {name} {header};"] + [f"  {line};" for line in declarations]
        return "\n".join(lines + ["endmodule\n"])
    raise SkewError(f"black box {name} is in none of {' '.join(sources)}")


def run_yosys(work, name, commands):
    script = os.path.join(work, f"{name}.ys")
    with open(script, "w") as handle:
        handle.write("\n".join(commands) + "\n")
    log = os.path.join(work, f"{name}.log")
    result = subprocess.run(["yosys", "-q", "-l", log, "-s", script], stdout=subprocess.DEVNULL,
                            stderr=subprocess.STDOUT)
    if result.returncode != 0:
        raise SkewError(f"yosys failed on {script}, see {log}")


def parse_name(name):
    found = re.fullmatch(r"([\w.$]+)(?:\[(\d+)(?::(\d+))?\])?", name)
    if not found:
        raise SkewError(f"cannot read the register name {name}")
    base, high, low = found.groups()
    if high is None:
        return base, None
    high = int(high)
    low = high if low is None else int(low)
    return base, range(min(high, low), max(high, low) + 1)


class Design:
    def __init__(self, module):
        self.module = module
        self.next_bit = 1 + max(bit for net in module["netnames"].values() for bit in net["bits"]
                                if isinstance(bit, int))
        self.gated = {}
        self.added = 0

    def new_net(self, name):
        bit = self.next_bit
        self.next_bit += 1
        self.module["netnames"][name] = {"hide_name": 0, "bits": [bit], "attributes": {}}
        return bit

    def register_bits(self, name):
        """(index, bit) pairs of a named register, checked to exist."""
        base, indexes = parse_name(name)
        net = self.module["netnames"].get(base)
        if net is None:
            raise SkewError(f"{name}: no such signal in the design")
        offset = net.get("offset", 0)
        count = len(net["bits"])
        if indexes is None:
            indexes = range(offset, offset + count)
        pairs = []
        for index in indexes:
            position = index - offset
            if net.get("upto"):
                position = count - 1 - position
            if not 0 <= position < count:
                raise SkewError(f"{name}: bit {index} is outside {base}")
            pairs.append((index, net["bits"][position]))
        return base, pairs

    def register_cell(self, bit):
        for cell_name, cell in self.module["cells"].items():
            if bit in cell["connections"].get("Q", []) and cell["type"].startswith("$"):
                return cell_name, cell
        return None, None

    def gated_reset(self, reset_bit, polarity):
        """Reset net that also asserts while skew_early_n is low."""
        key = (reset_bit, polarity)
        if key in self.gated:
            return self.gated[key]
        skew = self.module["ports"][SKEW_PORT]["bits"][0]
        gated = self.new_net(f"skew_reset_{len(self.gated)}")
        one_bit = {"A_SIGNED": binary(0), "A_WIDTH": binary(1), "B_SIGNED": binary(0), "B_WIDTH": binary(1),
                   "Y_WIDTH": binary(1)}
        directions = {"A": "input", "B": "input", "Y": "output"}
        if polarity == 0:
            self.add_cell("$and", one_bit, directions, {"A": [reset_bit], "B": [skew], "Y": [gated]})
        else:
            skew_high = self.new_net(f"skew_early_{len(self.gated)}")
            self.add_cell("$not", {"A_SIGNED": binary(0), "A_WIDTH": binary(1), "Y_WIDTH": binary(1)},
                          {"A": "input", "Y": "output"}, {"A": [skew], "Y": [skew_high]})
            self.add_cell("$or", one_bit, directions, {"A": [reset_bit], "B": [skew_high], "Y": [gated]})
        self.gated[key] = gated
        return gated

    def add_cell(self, kind, parameters, directions, connections, name=None):
        self.added += 1
        name = name or f"$skew${self.added}"
        self.module["cells"][name] = {"hide_name": 1, "type": kind, "parameters": parameters, "attributes": {},
                                      "port_directions": directions, "connections": connections}
        return name

    def split_bits(self, cell_name, cell, bits):
        """Moves the given Q bits of a register cell into a cell of their own."""
        q = cell["connections"]["Q"]
        if sorted(bits) == sorted(q):
            return cell_name, cell
        positions = [q.index(bit) for bit in bits]
        kept = [position for position in range(len(q)) if position not in positions]
        parameters = dict(cell["parameters"])
        moved_parameters = dict(cell["parameters"])
        for key in PER_BIT_PARAMETERS:
            if key in parameters:
                value = parameters[key][::-1]
                parameters[key] = "".join(value[position] for position in kept)[::-1]
                moved_parameters[key] = "".join(value[position] for position in positions)[::-1]
        parameters["WIDTH"] = binary(len(kept))
        moved_parameters["WIDTH"] = binary(len(positions))
        moved = {}
        for port, connection in cell["connections"].items():
            if port in PER_BIT_PORTS:
                moved[port] = [connection[position] for position in positions]
                cell["connections"][port] = [connection[position] for position in kept]
            else:
                moved[port] = list(connection)
        cell["parameters"] = parameters
        name = self.add_cell(cell["type"], moved_parameters, dict(cell["port_directions"]), moved,
                             name=f"{cell_name}$skew{len(self.module['cells'])}")
        return name, self.module["cells"][name]


def describe(base, indexes):
    indexes = sorted(indexes)
    if len(indexes) == 1:
        return f"{base}[{indexes[0]}]"
    return f"{base}[{indexes[-1]}:{indexes[0]}]"


def skew_copy(design, early, late, log):
    module = design.module
    module["ports"][SKEW_PORT] = {"direction": "input", "bits": [design.new_net(SKEW_PORT)]}

    gated_count = 0
    for group, names in (("early", early), ("late", late)):
        for name in names:
            base, pairs = design.register_bits(name)
            by_cell = {}
            for index, bit in pairs:
                cell_name, cell = design.register_cell(bit)
                if cell is None:
                    raise SkewError(f"{name}: bit {index} is not driven by a register")
                by_cell.setdefault(cell_name, []).append((index, bit))
            for cell_name, members in by_cell.items():
                cell = module["cells"][cell_name]
                kind = cell["type"]
                label = describe(base, [index for index, _ in members])
                if kind in PLAIN_REGISTERS:
                    log.append(f"{group} {label}: no asynchronous reset ({kind}), left as it is")
                    continue
                if kind not in RESET_PORTS:
                    raise SkewError(f"{label}: register type {kind} is not handled")
                port = RESET_PORTS[kind]
                polarity = int(cell["parameters"][f"{port}_POLARITY"], 2)
                reset_bit = cell["connections"][port][0]
                reset_names = sorted(net_name for net_name, net in module["netnames"].items()
                                     if reset_bit in net["bits"] and not net_name.startswith("$"))
                reset_label = reset_names[0] if reset_names else str(reset_bit)
                level = "high" if polarity else "low"
                if group == "late":
                    log.append(f"{group} {label}: asynchronous reset {reset_label} ({level}), takes the pin's fall")
                    continue
                moved_name, moved = design.split_bits(cell_name, cell, [bit for _, bit in members])
                moved["connections"][port] = [design.gated_reset(reset_bit, polarity)]
                gated_count += len(members)
                log.append(f"{group} {label}: asynchronous reset {reset_label} ({level}), "
                           f"now also asserted by {SKEW_PORT} ({moved_name})")
    return gated_count


class EarlyCone:
    """Copies of the combinational logic between a net and the early registers, with the net gated by the skew
    port in the copies only."""

    def __init__(self, design, net_name):
        self.design = design
        module = design.module
        _, pairs = design.register_bits(net_name)
        if len(pairs) != 1:
            raise SkewError(f"{net_name} is {len(pairs)} bits wide, not one")
        self.drivers = {}
        buffers = []
        for cell_name, cell in module["cells"].items():
            for port, bits in cell["connections"].items():
                if cell["port_directions"].get(port) == "output":
                    for position, bit in enumerate(bits):
                        self.drivers[bit] = (cell_name, port, position)
            if cell["type"] == "$buf":
                buffers.append(cell["connections"])

        # The flattened design joins hierarchy levels with buffers, so every bit on such a chain is the same net.
        self.aliases = {pairs[0][1]}
        grown = True
        while grown:
            grown = False
            for connections in buffers:
                for a, y in zip(connections["A"], connections["Y"]):
                    if (a in self.aliases) != (y in self.aliases):
                        self.aliases.update((a, y))
                        grown = True
        self.early_net = design.gated_reset(pairs[0][1], 0)
        self.reading = {}
        self.copies = {}

    def combinational(self, cell):
        return cell["type"].startswith("$") and cell["type"] not in STATEFUL_CELLS

    def reads(self, bit):
        """Whether the bit depends on the net through combinational cells alone."""
        if bit in self.aliases:
            return True
        if not isinstance(bit, int) or bit not in self.drivers:
            return False
        if bit in self.reading:
            return self.reading[bit]
        self.reading[bit] = False
        cell_name, _, _ = self.drivers[bit]
        cell = self.design.module["cells"][cell_name]
        result = self.combinational(cell) and any(
            self.reads(input_bit) for port, bits in cell["connections"].items()
            if cell["port_directions"][port] == "input" for input_bit in bits)
        self.reading[bit] = result
        return result

    def early_bit(self, bit):
        if bit in self.aliases:
            return self.early_net
        if not self.reads(bit):
            return bit
        cell_name, port, position = self.drivers[bit]
        return self.copy(cell_name)["connections"][port][position]

    def copy(self, cell_name):
        """Copy of a cell whose inputs take the early versions of their nets. Each cell is copied once, so
        every early register shares one copy of the logic."""
        if cell_name in self.copies:
            return self.copies[cell_name]
        module = self.design.module
        cell = module["cells"][cell_name]
        connections = {}
        for port, bits in cell["connections"].items():
            if cell["port_directions"][port] == "output":
                connections[port] = [self.design.new_net(f"{cell_name}$early${port}[{position}]")
                                     for position in range(len(bits))]
        name = self.design.add_cell(cell["type"], dict(cell["parameters"]), dict(cell["port_directions"]),
                                    connections, name=f"{cell_name}$early")
        copied = module["cells"][name]
        self.copies[cell_name] = copied
        for port, bits in cell["connections"].items():
            if cell["port_directions"][port] == "input":
                connections[port] = [self.early_bit(bit) for bit in bits]
        return copied


def skew_net(design, net_name, early, late, log):
    """Early registers read net_name AND skew_early_n wherever their inputs depend on net_name. Their clock is
    left alone."""
    module = design.module
    module["ports"][SKEW_PORT] = {"direction": "input", "bits": [design.new_net(SKEW_PORT)]}
    cone = EarlyCone(design, net_name)
    log.append(f"{net_name}: {len(cone.aliases)} bits on its buffer chain")

    moved_count = 0
    for group, names in (("early", early), ("late", late)):
        for name in names:
            base, pairs = design.register_bits(name)
            by_cell = {}
            for index, bit in pairs:
                cell_name, cell = design.register_cell(bit)
                if cell is None:
                    raise SkewError(f"{name}: bit {index} is not driven by a register")
                by_cell.setdefault(cell_name, []).append((index, bit))
            for cell_name, members in by_cell.items():
                cell = module["cells"][cell_name]
                label = describe(base, [index for index, _ in members])
                if cell["type"] not in PLAIN_REGISTERS and cell["type"] not in RESET_PORTS:
                    raise SkewError(f"{label}: register type {cell['type']} is not handled")
                ports = sorted(port for port, direction in cell["port_directions"].items()
                               if direction == "input" and port != "CLK"
                               and any(cone.reads(bit) for bit in cell["connections"][port]))
                if not ports:
                    log.append(f"{group} {label}: {net_name} not read, left as it is")
                    continue
                if group == "late":
                    log.append(f"{group} {label}: reads {net_name} at {' '.join(ports)}, takes the pin's fall")
                    continue
                before = len(cone.copies)
                moved_name, moved = design.split_bits(cell_name, cell, [bit for _, bit in members])
                for port in ports:
                    moved["connections"][port] = [cone.early_bit(bit) for bit in moved["connections"][port]]
                moved_count += len(members)
                log.append(f"{group} {label}: reads {net_name} at {' '.join(ports)}, now through "
                           f"{SKEW_PORT} ({moved_name}, {len(cone.copies) - before} more cells copied)")
    return moved_count


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--work", required=True, help="folder for the intermediate files and the log")
    parser.add_argument("--out", required=True, help="Verilog of the copy")
    parser.add_argument("--early", default="", help="registers whose reset skew_early_n asserts as well")
    parser.add_argument("--late", default="", help="registers that keep the pin's reset, checked and logged")
    parser.add_argument("--early-net", default="",
                        help="active-low net that reaches the early registers' inputs early, in place of their "
                             "asynchronous reset")
    parser.add_argument("--black-boxes", default="", help="modules kept as instances")
    parser.add_argument("--models", default="", help="kit models that declare the black boxes")
    parser.add_argument("sources", nargs="+")
    args = parser.parse_args()
    sys.setrecursionlimit(20000)

    os.makedirs(args.work, exist_ok=True)
    log = []
    try:
        stubs = os.path.join(args.work, "black_boxes.v")
        with open(stubs, "w") as handle:
            for name in args.black_boxes.split():
                handle.write(black_box_stub(args.models.split(), name))
        for source in args.sources:
            if not os.path.isfile(source):
                raise SkewError(f"missing source {source}")

        plain = os.path.join(args.work, "plain.json")
        run_yosys(args.work, "read", [
            f"read_verilog -lib {stubs}",
            f"read_slang --threads 2 --ignore-assertions --top {args.top} " + " ".join(args.sources),
            f"hierarchy -top {args.top}",
            "proc",
            "flatten",
            f"write_json {plain}",
        ])

        with open(plain) as handle:
            netlist = json.load(handle)
        design = Design(netlist["modules"][args.top])
        if args.early_net:
            moved = skew_net(design, args.early_net, args.early.split(), args.late.split(), log)
            log.append(f"{moved} register bits see {args.early_net} and {SKEW_PORT} together")
        else:
            gated = skew_copy(design, args.early.split(), args.late.split(), log)
            log.append(f"{gated} register bits take {SKEW_PORT} as well as their own reset")

        skewed = os.path.join(args.work, "skewed.json")
        with open(skewed, "w") as handle:
            json.dump(netlist, handle)
        run_yosys(args.work, "write", [
            f"read_json {skewed}",
            f"hierarchy -top {args.top}",
            "check -assert",
            f"write_verilog -noattr {args.out}",
        ])
    except SkewError as error:
        log.append(f"ERROR: {error}")
        status = 1
    else:
        status = 0

    print("\n".join(log))
    with open(os.path.join(args.work, "skew.log"), "w") as handle:
        handle.write("\n".join(log) + "\n")
    return status


if __name__ == "__main__":
    sys.exit(main())
