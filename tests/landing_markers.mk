# Release 1.4.1: router markers at the landing shapes, each with a pin and a landing piece of its own net,
# and those elsewhere on a strip of their own clock slot chain net

.PHONY: landing-markers-141 test-landing-markers-141

PART141 ?= $(BUILD)/sdf_part_141
EDGE141 ?= $(BUILD)/r141_edge
LANDING_MARKERS_DRC ?= $(PART141)/eco/drc.rpt
LANDING_MARKERS_TOP_DEF ?= $(BUILD)/sdf_top_eco/final/sdf_top.def
LANDING_MARKERS_LEF ?= $(PART)/views/sdf_part.lef
LANDING_MARKERS_PART_DEF ?= $(PART141)/final/sdf_part.def
LANDING_MARKERS_TCL ?= $(PART141)/landing/landing.tcl
LANDING_MARKERS_STRIPS ?= $(PART141)/eco/slot_strips.txt
LANDING_MARKERS_WIRES ?= $(PART141)/slot_wires.txt
LANDING_MARKERS_OUT ?= $(EDGE141)/landing_markers
LANDING_MARKERS_PYTHON ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)

# The landing boxes are made again from the top DEF and must equal those that the router was given.
# $(1) DRC report, $(2) top DEF, $(3) partition DEF, $(4) output path without its suffix, $(5) strips file
LANDING_MARKERS_RUN = $(LANDING_MARKERS_PYTHON) scripts/landing_markers.py --drc $(1) --top-def $(2) \
  --tech-lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef --part-lef $(LANDING_MARKERS_LEF) --part-def $(3) \
  --landing-tcl $(LANDING_MARKERS_TCL) --strips $(5) --slot-wires $(LANDING_MARKERS_WIRES) --table $(4).tsv --report $(4).txt

LANDING_MARKERS_CLEAN = $(LANDING_MARKERS_OUT)/landing_markers

landing-markers-141:
	mkdir -p $(LANDING_MARKERS_OUT)
	$(call LANDING_MARKERS_RUN,$(LANDING_MARKERS_DRC),$(LANDING_MARKERS_TOP_DEF),$(LANDING_MARKERS_PART_DEF),$(LANDING_MARKERS_CLEAN),$(LANDING_MARKERS_STRIPS))

# Planted inputs from the clean run's table. The marker taken is the first paired one with a paired
# marker of another top net on its layer. Its net is renamed to that of the nearest marker on the
# layer, and its top connections are swapped with those of the nearest one of another top net,
# because the turnaround wires of u_part0 join two of its pins on one top net.
# The markers away from the landing shapes are taken from the first one on a strip of its own chain
# net. The crowded case widens the paired marker nearest to a pin of another net over that pin.
define LANDING_MARKERS_PLANT
import csv
import re
import sys

sys.path.insert(0, "scripts")
import landing_markers as markers
import landing_shapes as landing

case, table, report, tcl, lef, top_def, out, strips_path, part_def = sys.argv[1:10]
with open(table) as handle:
    every = list(csv.DictReader(handle, delimiter="\t"))
rows = [row for row in every if row["verdict"] == "paired"]
on_strip = [row for row in every if row["verdict"] == "own strip"]
units = int(re.search(r"variable units (\d+)", open(tcl).read()).group(1))


def box_of(row):
    return tuple(int(round(float(value) * units)) for value in row["box_um"].split())


def gap(a, b):
    return max(0, a[0] - b[2], b[0] - a[2]) + max(0, a[1] - b[3], b[1] - a[3])


def rename(lines, row, name):
    at = int(row["line"])
    if not lines[at].endswith(" net:" + row["nets"] + " obstruction:"):
        sys.exit(f"line {at + 1} of {report} is not the srcs line of net {row['nets']}")
    lines[at] = lines[at].replace(" net:" + row["nets"] + " ", " net:" + name + " ")


def centre(row):
    x1, y1, x2, y2 = (float(value) for value in row["box_um"].split())
    return (x1 + x2) / 2, (y1 + y2) / 2


def tops(row):
    return {pair.split(":")[1] for pair in row["pairs"].split()}


def distance(row, other):
    (x, y), (other_x, other_y) = centre(row), centre(other)
    return abs(x - other_x) + abs(y - other_y)


marker = nearest = neighbour = None
for row in rows:
    others = [other for other in rows if other["layer"] == row["layer"] and other["nets"] != row["nets"]]
    apart = [other for other in others if not tops(other) & tops(row)]
    if apart:
        marker = row
        nearest = min(others, key=lambda other: distance(row, other))
        neighbour = min(apart, key=lambda other: distance(row, other))
        break
if marker is None:
    sys.exit("no paired marker with a neighbour of another top net in " + table)
with open(report) as handle:
    lines = handle.read().split("\n")
at = int(marker["line"])
net = marker["nets"]

if case == "renamed_net":
    if not lines[at].endswith(" net:" + net + " obstruction:"):
        sys.exit(f"line {at + 1} of {report} is not the srcs line of net {net}")
    lines[at] = lines[at].replace(" net:" + net + " ", " net:" + nearest["nets"] + " ")
    print(f"renamed_net: net {net} on line {at + 1} renamed to {nearest['nets']}")
elif case == "no_pin":
    text = open(tcl).read()
    pins = landing.read_abstract(lef, "sdf_part", units)[2].get(marker["layer"], [])
    boxes = [tuple(int(value) for value in found) for found in
             re.findall(r"^    " + marker["layer"] + r" (\d+) (\d+) (\d+) (\d+)$$", text, re.M)]
    free = [box for box in boxes if not any(box[0] <= pin[2] and pin[0] <= box[2] and box[1] <= pin[3] and pin[1] <= box[3]
                                            for _, pin in pins)]
    x1, y1, x2, y2 = free[0]
    x, y = (x1 + x2) // 2, (y1 + y2) // 2
    while lines and not lines[-1]:
        lines.pop()
    lines += ["violation type: Short", f"\tsrcs: net:{net} obstruction:",
              f"\tbbox = ({(x - 1) / units:.4f}, {(y - 1) / units:.4f}) - ({(x + 1) / units:.4f}, "
              f"{(y + 1) / units:.4f}) on Layer {marker['layer']}", ""]
    print(f"no_pin: net {net} at the centre of the landing box {free[0]} on {marker['layer']}")
elif case == "swapped_top_pins":
    pin, other_pin = (row["pairs"].split()[0].split(":")[0].split("/")[1] for row in (marker, neighbour))
    text = open(top_def).read()
    for instance in sorted({pair.split("/")[0] for pair in marker["pairs"].split()}):
        first, second = f"( {instance} {pin} )", f"( {instance} {other_pin} )"
        if text.count(first) != 1:
            sys.exit(f"{first} is not in {top_def} exactly once")
        text = text.replace(first, "( swap )").replace(second, first).replace("( swap )", second)
        print(f"swapped_top_pins: {first} and {second} swapped")
    with open(out + ".def", "w") as handle:
        handle.write(text)
elif case in ("other_chain_net", "non_chain_net", "crowded"):
    pins = landing.read_abstract(lef, "sdf_part", units)[2]
    pin_nets, chain_nets = markers.read_part_def(part_def, pins)
    if case != "crowded" and not on_strip:
        sys.exit("no marker on a strip of its own chain net in " + table)
    if case == "other_chain_net":
        strips = [markers.tcl_words(line) for line in open(strips_path) if line.strip()]
        for row in on_strip:
            box = box_of(row)
            layer = [(strip[0], tuple(int(value) for value in strip[2:])) for strip in strips if strip[1] == row["layer"]]
            touched = {name for name, strip in layer if markers.touches(strip, box)}
            free = sorted({name for name, _ in layer} - touched - {row["nets"]})
            if free:
                break
        else:
            sys.exit("no away marker clear of the strips of another chain net on its layer")
        rename(lines, row, free[0])
        print(f"other_chain_net: net {row['nets']} on line {int(row['line']) + 1} renamed to {free[0]}, "
              f"whose strips on {row['layer']} it does not touch")
    elif case == "non_chain_net":
        row = on_strip[0]
        name = next((other["nets"] for other in rows if other["nets"] not in chain_nets), None)
        if name is None:
            sys.exit("no paired marker of a net outside the chains in " + table)
        rename(lines, row, name)
        print(f"non_chain_net: net {row['nets']} on line {int(row['line']) + 1} renamed to {name}")
    else:
        choices = []
        for row in rows:
            box = box_of(row)
            for pin, shape in pins.get(row["layer"], []):
                if pin_nets.get(pin) != row["nets"]:
                    choices.append((gap(box, shape), int(row["line"]), pin, shape, row))
        if not choices:
            sys.exit("no pin of another net on the layer of a paired marker")
        _, _, pin, shape, row = min(choices, key=lambda choice: choice[:2])
        box = box_of(row)
        wide = (min(box[0], shape[0]), min(box[1], shape[1]), max(box[2], shape[2]), max(box[3], shape[3]))
        at = int(row["line"]) + 1
        if not lines[at].startswith("\tbbox = "):
            sys.exit(f"line {at + 1} of {report} is not a bbox line")
        lines[at] = (f"\tbbox = ({wide[0] / units:.4f}, {wide[1] / units:.4f}) - ({wide[2] / units:.4f}, "
                     f"{wide[3] / units:.4f}) on Layer {row['layer']}")
        print(f"crowded: marker of line {row['line']}, net {row['nets']}, widened from {box} to {wide} over pin "
              f"{pin} of net {pin_nets.get(pin)}")
else:
    sys.exit("unknown case " + case)
with open(out + ".rpt", "w") as handle:
    handle.write("\n".join(lines))
endef
export LANDING_MARKERS_PLANT

LANDING_MARKERS_TESTS ?= $(LANDING_MARKERS_OUT)/tests
# $(1) case, $(2) top DEF, $(3) partition DEF, $(4) strips file
LANDING_MARKERS_CASE = $(call LANDING_MARKERS_RUN,$(LANDING_MARKERS_TESTS)/$(1).rpt,$(2),$(3),$(LANDING_MARKERS_TESTS)/$(1),$(4))
LANDING_MARKERS_ASIS = $(call LANDING_MARKERS_CASE,$(1),$(LANDING_MARKERS_TOP_DEF),$(LANDING_MARKERS_PART_DEF),$(LANDING_MARKERS_STRIPS))

# The clean run must pass first, or the failures below prove nothing. An undefined helper would
# expand to nothing and pass every case, so its absence stops the run.
test-landing-markers-141: landing-markers-141
	$(if $(value edge141_fails),,$(error edge141_fails of tests/release141_edge.mk is not defined))
	rm -rf $(LANDING_MARKERS_TESTS)
	mkdir -p $(LANDING_MARKERS_TESTS)
	for case in renamed_net no_pin swapped_top_pins other_chain_net non_chain_net crowded; do \
	  $(LANDING_MARKERS_PYTHON) -c "$$LANDING_MARKERS_PLANT" $$case $(LANDING_MARKERS_CLEAN).tsv $(LANDING_MARKERS_DRC) \
	    $(LANDING_MARKERS_TCL) $(LANDING_MARKERS_LEF) $(LANDING_MARKERS_TOP_DEF) $(LANDING_MARKERS_TESTS)/$$case \
	    $(LANDING_MARKERS_STRIPS) $(LANDING_MARKERS_PART_DEF) || exit 1; \
	done
	$(call edge141_fails,renamed_net,no pin of net .* touches it. only,$(call LANDING_MARKERS_ASIS,renamed_net),$(LANDING_MARKERS_TESTS))
	$(call edge141_fails,no_pin,it touches no pin at all,$(call LANDING_MARKERS_ASIS,no_pin),$(LANDING_MARKERS_TESTS))
	$(call edge141_fails,swapped_top_pins,but no landing piece of the top net at that pin does,$(call LANDING_MARKERS_CASE,swapped_top_pins,$(LANDING_MARKERS_TESTS)/swapped_top_pins.def,$(LANDING_MARKERS_PART_DEF),$(LANDING_MARKERS_STRIPS)),$(LANDING_MARKERS_TESTS))
	$(call edge141_fails,other_chain_net,no strip of chain net .* on Metal. touches it,$(call LANDING_MARKERS_ASIS,other_chain_net),$(LANDING_MARKERS_TESTS))
	$(call edge141_fails,non_chain_net,touches no landing box. and net .* is no clock slot chain net,$(call LANDING_MARKERS_ASIS,non_chain_net),$(LANDING_MARKERS_TESTS))
	$(call edge141_fails,crowded,paired. but it also touches pin .* of net,$(call LANDING_MARKERS_ASIS,crowded),$(LANDING_MARKERS_TESTS))
	cp $(LANDING_MARKERS_DRC) $(LANDING_MARKERS_TESTS)/missing_strips.rpt
	$(call edge141_fails,missing_strips,FAIL: strips file .* is missing,$(call LANDING_MARKERS_CASE,missing_strips,$(LANDING_MARKERS_TOP_DEF),$(LANDING_MARKERS_PART_DEF),$(LANDING_MARKERS_TESTS)/missing.strips),$(LANDING_MARKERS_TESTS))
	cp $(LANDING_MARKERS_DRC) $(LANDING_MARKERS_TESTS)/empty_strips.rpt
	: > $(LANDING_MARKERS_TESTS)/empty.strips
	$(call edge141_fails,empty_strips,FAIL: strips file .* has no strip,$(call LANDING_MARKERS_CASE,empty_strips,$(LANDING_MARKERS_TOP_DEF),$(LANDING_MARKERS_PART_DEF),$(LANDING_MARKERS_TESTS)/empty.strips),$(LANDING_MARKERS_TESTS))
	sed '3s/bbox = /bbox: /' $(LANDING_MARKERS_DRC) > $(LANDING_MARKERS_TESTS)/unparsed.rpt
	$(call edge141_fails,unparsed,FAIL: line 3 of .* is not parsed,$(call LANDING_MARKERS_ASIS,unparsed),$(LANDING_MARKERS_TESTS))
	$(call edge141_fails,missing_report,FAIL: DRC report .* is missing,$(call LANDING_MARKERS_ASIS,missing_report),$(LANDING_MARKERS_TESTS))
	: > $(LANDING_MARKERS_TESTS)/empty_report.rpt
	$(call edge141_fails,empty_report,FAIL: DRC report .* has no marker,$(call LANDING_MARKERS_ASIS,empty_report),$(LANDING_MARKERS_TESTS))
	cp $(LANDING_MARKERS_DRC) $(LANDING_MARKERS_TESTS)/missing_part_def.rpt
	$(call edge141_fails,missing_part_def,FAIL: partition DEF .* is missing,$(call LANDING_MARKERS_CASE,missing_part_def,$(LANDING_MARKERS_TOP_DEF),$(LANDING_MARKERS_TESTS)/missing.def,$(LANDING_MARKERS_STRIPS)),$(LANDING_MARKERS_TESTS))
	@echo "test-landing-markers-141: every bad input failed"
