# Release 1.4.1: the partition's edge, its abstract and the top's GDS with it

.PHONY: landing-shapes-141 test-landing-shapes-141 lef-compare-141 test-lef-compare-141 gds-top-141 test-gds-top-141 \
        gds-compare-141 test-gds-compare-141 test-edge-141

PART141 ?= $(BUILD)/sdf_part_141
TOP141 ?= $(BUILD)/sdf_top_141
R13_TOP_DEF ?= $(BUILD)/sdf_top_eco/final/sdf_top.def
R13_TOP_ODB ?= $(BUILD)/sdf_top_eco/final/sdf_top.odb
R13_TOP_SDC ?= $(R13_TOP_ODB:.odb=.sdc)
R13_TOP_GDS ?= $(BUILD)/sdf_top_eco/final/sdf_top.gds
R12_PART_LEF ?= $(BUILD)/sdf_part/views/sdf_part.lef
R12_PART_ODB ?= $(BUILD)/sdf_part/final/sdf_part.odb
EDGE141 ?= $(BUILD)/r141_edge
EDGE141_PYTHON ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)

# $(1) case, $(2) message, $(3) command that must fail with it, $(4) folder of the case logs
define edge141_fails
	@echo "case $(1)"
	@if ( $(3) ) > $(4)/$(1).log 2>&1; then echo "FAIL: case $(1) passed"; exit 1; fi
	@grep -q -- '$(2)' $(4)/$(1).log || { cat $(4)/$(1).log; echo "FAIL: case $(1) failed without '$(2)'"; exit 1; }
	@grep -h -m 1 '^FAIL' $(4)/$(1).log || grep -h -m 1 -- '$(2)' $(4)/$(1).log
endef

# Landing shapes: the top's wires and vias inside the partition outlines on Metal2 to Metal5, as
# obstructions for the partition's router, with the pin shapes cut out of them
LANDING_TCL ?= $(PART141)/landing/landing.tcl
LANDING_INPUTS = $(R13_TOP_DEF) $(R12_PART_LEF) $(PLATFORM_DIR)/lef/sg13g2_tech.lef
LANDING_RUN = $(EDGE141_PYTHON) scripts/landing_shapes.py --tech-lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef

# The trial loads the release 1.2 partition, creates the obstructions, checks their count and
# removes them again. LANDING_DROP takes one away between the two, which the removal must refuse.
define LANDING_TRIAL
read_db $$::env(LANDING_ODB)
set block [ord::get_db_block]
set before [llength [$$block getObstructions]]
source $$::env(LANDING_TCL)
set boxes [expr {[llength $$landing::boxes] / 5}]
set created [landing::block]
set after [llength [$$block getObstructions]]
if {$$created != $$boxes || $$after != $$before + $$boxes} {
  error "FAIL: $$boxes landing boxes, $$created created, [expr {$$after - $$before}] more obstructions"
}
if {$$::env(LANDING_DROP)} {
  odb::dbObstruction_destroy [lindex [$$block getObstructions] end]
}
landing::unblock
set left [llength [$$block getObstructions]]
if {$$left != $$before} {
  error "FAIL: $$left obstructions after the removal, $$before before the landing boxes"
}
puts "PASS: $$boxes landing obstructions created and removed on [file tail $$::env(LANDING_ODB)]"
endef

export LANDING_TRIAL

# $(1) landing Tcl file, $(2) 1 to drop one obstruction ahead of the removal, $(3) log
landing_trial = printf '%s\n' "$$LANDING_TRIAL" > $(EDGE141)/landing_trial.tcl && \
  LANDING_ODB=$(R12_PART_ODB) LANDING_TCL=$(abspath $(1)) LANDING_DROP=$(2) $(PNR) $(EDGE141)/landing_trial.tcl 2>&1 | tee $(3)

$(LANDING_TCL:.tcl=.sha256): FORCE
	@for file in $(LANDING_INPUTS); do test -s $$file || { echo "FAIL: $$file is missing"; exit 1; }; done
	$(call write_stamp,$(LANDING_INPUTS) scripts/landing_shapes.py,$(LANDING_RUN))

$(LANDING_TCL): $(LANDING_TCL:.tcl=.sha256)
	mkdir -p $(EDGE141)
	$(LANDING_RUN) --top-def $(R13_TOP_DEF) --part-lef $(R12_PART_LEF) --tcl $@ --report $(@:.tcl=.txt)
	$(call landing_trial,$@,0,$(@:.tcl=_trial.log))

landing-shapes-141: $(LANDING_TCL)

LANDING_TESTS ?= $(EDGE141)/landing_tests
LANDING_CASE = $(LANDING_RUN) --part-lef $(R12_PART_LEF) --tcl $(LANDING_TESTS)/$(1).tcl --top-def $(LANDING_TESTS)/$(1).def

test-landing-shapes-141: $(LANDING_TCL)
	rm -rf $(LANDING_TESTS)
	mkdir -p $(LANDING_TESTS)
	$(call edge141_fails,missing_def,FAIL: top DEF .* is missing,$(call LANDING_CASE,missing_def),$(LANDING_TESTS))
	sed 's/^\(    - u_part[0-9]\) sdf_part + /\1 sdf_part_spare + /' $(R13_TOP_DEF) > $(LANDING_TESTS)/no_instance.def
	$(call edge141_fails,no_instance,FAIL: .* has no instance of sdf_part,$(call LANDING_CASE,no_instance),$(LANDING_TESTS))
	sed '0,/^\(    - u_part1 sdf_part + FIXED ( [0-9]* [0-9]* )\) N ;/s//\1 FS ;/' $(R13_TOP_DEF) > $(LANDING_TESTS)/flipped.def
	$(call edge141_fails,flipped,FAIL: instance u_part1 is placed FS,$(call LANDING_CASE,flipped),$(LANDING_TESTS))
	sed '0,/^      NEW Metal2 (/s//      NEW Metal9 (/' $(R13_TOP_DEF) > $(LANDING_TESTS)/unknown_layer.def
	$(call edge141_fails,unknown_layer,FAIL: net .*: wire on .Metal9.,$(call LANDING_CASE,unknown_layer),$(LANDING_TESTS))
	$(call edge141_fails,dropped,landing obstructions: 1 of [0-9]* were not found,$(call landing_trial,$(LANDING_TCL),1,$(LANDING_TESTS)/dropped_trial.log),$(LANDING_TESTS))
	@echo "test-landing-shapes-141: every bad input failed"

# Abstract of the release 1.4.1 partition against release 1.2's. Antenna figures and the obstructions
# below TopMetal1 may differ.
LEF14 ?= $(PART141)/views/sdf_part.lef
LEF_COMPARE = $(EDGE141_PYTHON) scripts/lef_compare.py $(1) $(2) --macro sdf_part --obs-layers TopMetal1 TopMetal2

lef-compare-141:
	$(call LEF_COMPARE,$(R12_PART_LEF),$(LEF14))

LEF_TESTS ?= $(EDGE141)/lef_tests
LEF_CASE = $(call LEF_COMPARE,$(R12_PART_LEF),$(LEF_TESTS)/$(1).lef)

# The clean compare must pass first, or the failures below prove nothing.
test-lef-compare-141: lef-compare-141
	rm -rf $(LEF_TESTS)
	mkdir -p $(LEF_TESTS)
	awk '/^  PIN /{ pin = 1 } pin && !done && $$1 == "RECT" { $$2 += 0.48; $$4 += 0.48; done = 1 } 1' \
	  $(LEF14) > $(LEF_TESTS)/moved_rect.lef
	$(call edge141_fails,moved_rect,port shapes differ,$(call LEF_CASE,moved_rect),$(LEF_TESTS))
	awk '/^  PIN / && !name { name = $$2 } $$0 == "  PIN " name || $$0 == "  END " name { $$2 = $$2 "_renamed" } 1' \
	  $(LEF14) > $(LEF_TESTS)/renamed_pin.lef
	$(call edge141_fails,renamed_pin,is only in the first abstract,$(call LEF_CASE,renamed_pin),$(LEF_TESTS))
	awk '/^  PIN / { pins++ } pins == 1 { first = first $$0 ORS; next } \
	  pins == 2 && !swapped { second = second $$0 ORS; if ($$0 ~ /^  END /) { printf "%s%s", second, first; swapped = 1 }; next } 1' \
	  $(LEF14) > $(LEF_TESTS)/swapped_pins.lef
	$(call edge141_fails,swapped_pins,pin order differs,$(call LEF_CASE,swapped_pins),$(LEF_TESTS))
	awk '$$1 == "SIZE" && !done { sub(/SIZE [0-9.]+/, "SIZE " $$2 + 0.48); done = 1 } 1' $(LEF14) > $(LEF_TESTS)/size.lef
	$(call edge141_fails,size,SIZE differs,$(call LEF_CASE,size),$(LEF_TESTS))
	awk '/^  OBS/ { obs = 1 } obs && $$2 == "TopMetal1" { layer = 1 } layer && $$1 == "RECT" && !done { $$3 -= 0.41; done = 1 } 1' \
	  $(LEF14) > $(LEF_TESTS)/obs_topmetal1.lef
	$(call edge141_fails,obs_topmetal1,OBS on TopMetal1 differs,$(call LEF_CASE,obs_topmetal1),$(LEF_TESTS))
	$(call edge141_fails,missing,cannot read,$(call LEF_CASE,missing),$(LEF_TESTS))
	@echo "test-lef-compare-141: every bad input failed"

# The release 1.3 top streamed again with the release 1.4.1 partition merged in, in the stock flow's
# last steps as the ECO's final views were. The database, DEF, netlist and parasitics pass through,
# so the DEF must come out as release 1.3's.
TOP141_WORK := $(abspath $(TOP141)/flow)
TOP141_RESULTS := $(TOP141_WORK)/results/ihp-sg13g2/sdf_top/r141
TOP141_FINAL := $(TOP141)/final
TOP141_FLOW_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath $(TOP_FLOW)/config.mk) \
                  WORK_HOME=$(TOP141_WORK) FLOW_VARIANT=r141 SDC_FILE=$(abspath $(TOP_SDC)) \
                  PART_VIEWS=$(abspath $(PART141)/views) NUM_CORES=$(NUM_CORES) $(FLOW_TOOL_VARS)

# $(1) reference DEF, $(2) DEF that must equal it. Comment lines name the writer and may change.
same_def = test -s $(1) -a -s $(2) || { echo "FAIL: $(1) or $(2) is missing"; exit 1; }; \
  if cmp -s $(1) $(2); then echo "PASS: $(2) is byte for byte $(1)"; \
  elif cmp -s <(grep -v '^\#' $(1)) <(grep -v '^\#' $(2)); then echo "PASS: $(2) equals $(1) but for comment lines"; \
  else echo "FAIL: $(2) differs from $(1)"; { diff <(grep -v '^\#' $(1)) <(grep -v '^\#' $(2)) || true; } | head -6; exit 1; fi

# The partition's files are hashed, not made prerequisites, so that this rule never starts the
# partition's own build.
TOP141_INPUTS = $(R13_TOP_ODB) $(R13_TOP_SDC) $(R13_TOP_DEF) $(PART141)/final/sdf_part.gds $(PART141)/views/sdf_part.lef

$(TOP141)/inputs.sha256: FORCE
	@for file in $(TOP141_INPUTS); do test -s $$file || { echo "FAIL: $$file is missing"; exit 1; }; done
	$(call write_stamp,$(TOP141_INPUTS) $(TOP_FLOW)/config.mk,$(TOP141_FLOW_MAKE))

$(TOP141_FINAL)/sdf_top.gds: $(TOP141)/inputs.sha256
	rm -rf $(TOP141_WORK) $(TOP141_FINAL)
	mkdir -p $(TOP141_RESULTS) $(TOP141_FINAL)
	cp $(R13_TOP_ODB) $(TOP141_RESULTS)/6_1_fill.odb
	cp $(R13_TOP_SDC) $(TOP141_RESULTS)/6_1_fill.sdc
	cp $(R13_TOP_SDC) $(TOP141_RESULTS)/6_final.sdc
	$(TOP141_FLOW_MAKE) PART_GDS=$(abspath $(PART141)/final/sdf_part.gds) do-6_report do-gds
	for kind in odb def v sdc spef; do cp $(TOP141_RESULTS)/6_final.$$kind $(TOP141_FINAL)/sdf_top.$$kind; done
	$(call same_def,$(R13_TOP_DEF),$(TOP141_FINAL)/sdf_top.def)
	cp $(TOP141_RESULTS)/6_final.gds $@

gds-top-141: $(TOP141_FINAL)/sdf_top.gds

DEF_TESTS ?= $(EDGE141)/def_tests

test-gds-top-141:
	rm -rf $(DEF_TESTS)
	mkdir -p $(DEF_TESTS)
	sed '1s/^#.*/# written again/' $(R13_TOP_DEF) > $(DEF_TESTS)/comment.def
	( $(call same_def,$(R13_TOP_DEF),$(DEF_TESTS)/comment.def) ) | tee $(DEF_TESTS)/comment.log
	grep -q 'but for comment lines' $(DEF_TESTS)/comment.log
	sed '0,/^    - u_part1 sdf_part + FIXED ( 1738800 /s//    - u_part1 sdf_part + FIXED ( 1739280 /' $(R13_TOP_DEF) \
	  > $(DEF_TESTS)/moved_part.def
	$(call edge141_fails,moved_part,differs from,$(call same_def,$(R13_TOP_DEF),$(DEF_TESTS)/moved_part.def),$(DEF_TESTS))
	awk '!done && match($$0, /NEW Metal3 \( [0-9]+ /) { x = substr($$0, RSTART + 13, RLENGTH - 14) + 480; \
	  $$0 = substr($$0, 1, RSTART + 12) x substr($$0, RSTART + RLENGTH - 1); done = 1 } 1; END { exit !done }' \
	  $(R13_TOP_DEF) > $(DEF_TESTS)/moved_wire.def
	$(call edge141_fails,moved_wire,differs from,$(call same_def,$(R13_TOP_DEF),$(DEF_TESTS)/moved_wire.def),$(DEF_TESTS))
	$(call edge141_fails,missing,is missing,$(call same_def,$(R13_TOP_DEF),$(DEF_TESTS)/missing.def),$(DEF_TESTS))
	@echo "test-gds-top-141: the comment line passed and every bad input failed"

# GDS compare: the top's own shapes against release 1.3's, the partition cell against the release
# 1.4.1 partition's own GDS, and the four placements. The whole compare takes a little over two minutes.
GDS14_TIMEOUT ?= 1800
GDS_COMPARE = timeout $(GDS14_TIMEOUT) $(EDGE141_PYTHON) scripts/gds_compare.py --top sdf_top --part-name sdf_part --threads 4

gds-compare-141: $(TOP141_FINAL)/sdf_top.gds
	$(GDS_COMPARE) $(TOP141_FINAL)/sdf_top.gds $(R13_TOP_GDS) $(PART141)/final/sdf_part.gds --report $(TOP141)/gds_compare.txt

# Each case changes one thing in a copy of the new top and is compared on that layer alone, which
# takes seconds where the whole compare takes minutes.
define GDS_PLANT
import sys
import klayout.db as db

source, case, out = sys.argv[1:4]
layout = db.Layout()
layout.read(source)
top, part = layout.cell("sdf_top"), layout.cell("sdf_part")
metal3 = layout.layer(30, 0)
if case == "top_shape":
    top.shapes(metal3).insert(db.DBox(7000.0, 400.0, 7001.0, 400.2))
elif case == "part_shape":
    part.shapes(metal3).insert(db.DBox(800.0, 400.0, 801.0, 400.2))
elif case == "moved_part":
    inst = sorted((i for i in top.each_inst() if i.cell_index == part.cell_index()), key=lambda i: i.trans.disp.x)[1]
    inst.transform(db.Trans(480, 0))
elif case == "part_label":
    shape = next(part.shapes(layout.layer(10, 25)).each(db.Shapes.STexts))
    shape.text_string = shape.text_string + "_renamed"
layout.write(out)
endef
export GDS_PLANT

GDS_TESTS ?= $(EDGE141)/gds_tests
GDS_CASE = $(GDS_COMPARE) $(GDS_TESTS)/$(1).gds $(R13_TOP_GDS) $(PART141)/final/sdf_part.gds --only-layers $(2) \
           --report $(GDS_TESTS)/$(1).txt

test-gds-compare-141: gds-compare-141
	rm -rf $(GDS_TESTS)
	mkdir -p $(GDS_TESTS)
	for case in top_shape part_shape moved_part part_label; do \
	  $(EDGE141_PYTHON) -c "$$GDS_PLANT" $(TOP141_FINAL)/sdf_top.gds $$case $(GDS_TESTS)/$$case.gds; \
	done
	$(call edge141_fails,top_shape,FAIL: top.s own shapes differ on Metal3.drawing (30/0),$(call GDS_CASE,top_shape,Metal3.drawing),$(GDS_TESTS))
	$(call edge141_fails,part_shape,FAIL: sdf_part shapes differ on Metal3.drawing (30/0),$(call GDS_CASE,part_shape,Metal3.drawing),$(GDS_TESTS))
	$(call edge141_fails,moved_part,FAIL: sdf_part placements differ,$(call GDS_CASE,moved_part,Metal3.drawing),$(GDS_TESTS))
	$(call edge141_fails,part_label,FAIL: sdf_part labels differ on Metal2.text (10/25),$(call GDS_CASE,part_label,Metal2.text),$(GDS_TESTS))
	$(call edge141_fails,missing,FAIL: .*missing.gds is missing,$(call GDS_CASE,missing,Metal3.drawing),$(GDS_TESTS))
	@echo "test-gds-compare-141: every bad input failed"

test-edge-141: test-landing-shapes-141 test-lef-compare-141 test-gds-top-141 test-gds-compare-141
