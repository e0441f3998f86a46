# Kernite-SDF build

NUM_CORES ?= 4
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
export NUM_CORES PLATFORM_DIR

TOOLS_DIR := tools
include $(TOOLS_DIR)/tools.mk

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DELETE_ON_ERROR:

BUILD := build
PART := $(BUILD)/sdf_part
PART_FLOW := flow/sdf_part
PART_RTL := $(sort $(wildcard rtl/*.v))
PART_SDC ?= constraints/sdf_part.sdc
OPENROAD := openroad -exit -no_init -threads $(NUM_CORES)

.PHONY: all synth-part floorplan-part place-part equivalence-part check-floorplan test-check-floorplan \
        synth-depths ci-flow clean-part FORCE
all: place-part

# A stamp holds the hashes of a stage's inputs and its settings. It is rewritten only when they
# change, so a stage reruns on a change of content and never on a bare change of date.
define write_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs changed: $@"; fi
endef

# Synthesis
$(PART)/synth/inputs.sha256: FORCE
	$(call write_stamp,$(PART_RTL) $(PART_SDC) $(TOOLS_DIR)/synth.tcl,$(SYNTHESIS))

$(PART)/synth/sdf_part.v: $(PART)/synth/inputs.sha256
	printf '%s\n' $(abspath $(PART_RTL)) > $(PART)/synth/files.f
	$(SYNTHESIS) sdf_part $(PART)/synth $(PART_SDC) $(PART)/synth/files.f \
	  2>&1 | tee $(PART)/synth/synth.log
	cat $(PART)/synth/counts.txt

synth-part: $(PART)/synth/sdf_part.v

# Cell counts at other FIFO depths, in scratch runs that leave the design's netlist alone
synth-depths: $(PART)/synth/inputs.sha256
	for depth in 2 4 8; do \
	  mkdir -p $(PART)/depth_$$depth; \
	  printf '%s\n' $(abspath $(PART_RTL)) > $(PART)/depth_$$depth/files.f; \
	  $(SYNTHESIS) sdf_part $(PART)/depth_$$depth $(PART_SDC) $(PART)/depth_$$depth/files.f FIFO_DEPTH=$$depth \
	    > $(PART)/depth_$$depth/synth.log 2>&1; \
	  echo "FIFO_DEPTH $$depth: $$(tr '\n' ' ' < $(PART)/depth_$$depth/counts.txt)"; \
	done | tee $(PART)/depths.txt

# Layout through placement, in the stock flow with the partition's own hooks
PART_WORK := $(abspath $(PART)/flow)
PART_RESULTS := $(PART_WORK)/results/ihp-sg13g2/sdf_part/base
FLOW_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath $(PART_FLOW)/config.mk) \
            WORK_HOME=$(PART_WORK) SDC_FILE=$(abspath $(PART_SDC)) NUM_CORES=$(NUM_CORES) $(FLOW_TOOL_VARS)
FLOORPLAN_HOOKS := $(addprefix $(PART_FLOW)/,config.mk bands.tcl tracks.tcl pins.tcl macros.tcl rows.tcl scan_swap.tcl pdn.tcl \
                     routing_layers.tcl stage_files.tcl) $(TOOLS_DIR)/parasitics.tcl
PLACE_HOOKS := $(addprefix $(PART_FLOW)/,scan_stitch.tcl spares.tcl feedthroughs.tcl tie_groups.tcl place_checks.tcl picture.tcl)

$(PART)/floorplan/inputs.sha256: $(PART)/synth/sdf_part.v FORCE
	$(call write_stamp,$(PART)/synth/sdf_part.v $(PART_SDC) $(FLOORPLAN_HOOKS),$(FLOW_MAKE))

$(PART)/floorplan/done: $(PART)/floorplan/inputs.sha256 $(PART)/synth/sdf_part.v
	rm -rf $(PART_WORK)
	mkdir -p $(PART_RESULTS)
	cp $(PART)/synth/sdf_part.v $(PART_RESULTS)/1_2_yosys.v
	cp $(PART_SDC) $(PART_RESULTS)/1_2_yosys.sdc
	$(FLOW_MAKE) do-1_synth do-floorplan
	STAGE_ODB=$(PART_RESULTS)/2_floorplan.odb STAGE_OUT=$(PART)/floorplan/sdf_part \
	  $(PNR) $(PART_FLOW)/stage_files.tcl > $(PART)/floorplan/stage_files.log 2>&1
	touch $@

floorplan-part: $(PART)/floorplan/done

$(PART)/place/inputs.sha256: $(PART)/floorplan/done FORCE
	$(call write_stamp,$(PART)/floorplan/inputs.sha256 $(PLACE_HOOKS),$(FLOW_MAKE))

$(PART)/place/sdf_part.odb: $(PART)/place/inputs.sha256 $(PART)/floorplan/done
	$(FLOW_MAKE) do-place
	PART_RESULTS=$(PART_RESULTS) PART_OUT=$(PART)/place SDC_FILE=$(abspath $(PART_SDC)) \
	  $(PNR) $(PART_FLOW)/place_checks.tcl 2>&1 | tee $(PART)/place/checks.log
	QT_QPA_PLATFORM=offscreen PART_OUT=$(PART)/place $(OPENROAD) $(PART_FLOW)/picture.tcl > $(PART)/place/picture.log 2>&1

place-part: $(PART)/place/sdf_part.odb

# Equivalence of the placed netlist, scan held off, with the RTL
$(PART)/equivalence/inputs.sha256: $(PART)/place/sdf_part.odb FORCE
	$(call write_stamp,$(PART)/synth/sdf_part.v $(PART)/place/sdf_part_noscan.v $(TOOLS_DIR)/equivalence.sh \
	  $(TOOLS_DIR)/jobs/sdf_part.yaml,$(EQUIVALENCE))

$(PART)/equivalence/report.json: $(PART)/equivalence/inputs.sha256
	rm -f $@
	$(EQUIVALENCE) $(PART)/equivalence $(PART)/synth/files.f $(PART)/place/sdf_part_noscan.v $(PART)/synth/stages \
	  2>&1 | tee $(PART)/equivalence/run.log
	test -s $@

equivalence-part: $(PART)/equivalence/report.json

# Floorplan and scan targets on the placed partition
check-floorplan: $(PART)/place/sdf_part.odb
	PART_DEF=$(PART)/place/sdf_part.def PART_CONFIG=$(PART_FLOW)/config.mk \
	  $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(PART)/place/check_floorplan.log

test-check-floorplan: $(PART)/place/sdf_part.odb
	tests/check_floorplan.sh $(PART)/place/sdf_part.def $(PART_FLOW)/config.mk $(BUILD)/test_check_floorplan

ci-flow: synth-part place-part check-floorplan equivalence-part

clean-part:
	rm -rf $(PART)

FORCE:

-include eco/rules.mk
-include $(wildcard flow/*/rules.mk)
-include tests/rules.mk
-include tests/floorplan_top.mk
-include tests/class_table.mk
-include tests/power_corners.mk
-include tests/reset_flight.mk
-include tests/ack_reset.mk
-include tests/rtl_repairs.mk
-include tests/abstract.mk
-include tests/current_density.mk
-include tests/decap.mk
-include tests/top_gating.mk
-include tests/eco.mk
-include tests/changed_masks.mk
-include tests/epoch_rebase.mk
-include signoff/rules.mk
-include tests/release141_edge.mk
-include tests/clock_insertion.mk
-include tests/release141.mk
-include tests/floorplan_141.mk
-include tests/landing_markers.mk

# Landing checks, as CI runs them
.PHONY: ci
ci:
	scripts/ci.sh

# Hand-off views of both levels: GDS, LEF, Liberty per corner, netlist, SPEF and the SDC of each level
TOP_VIEWS := $(BUILD)/sdf_top/views
HANDOFF := $(BUILD)/handoff

$(BUILD)/sdf_top/rc/report.json: $(BUILD)/sdf_top/final/sdf_top.gds
	rm -f $@
	signoff run signoff/sdf_top.toml --only parasitics --out $(BUILD)/sdf_top/rc
	grep -q "\"$$(sha256sum $(BUILD)/sdf_top/final/sdf_top.def | cut -c1-64)\"" $@

$(TOP_VIEWS)/sdf_top.lef: $(BUILD)/sdf_top/rc/report.json flow/sdf_top/views.tcl constraints/sdf_top.sdc
	mkdir -p $(TOP_VIEWS)
	for entry in $(RC_CORNERS); do \
	  corner=$${entry%%:*}; \
	  PLATFORM_DIR=$(PLATFORM_DIR) PART_SRAM_LIB_DIR=$(abspath $(PART)/lib) PART_VIEWS=$(abspath $(PART)/views) \
	    TOP_SDC_FILE=$(abspath constraints/sdf_top.sdc) STAGE_ODB=$(BUILD)/sdf_top/final/sdf_top.odb \
	    STAGE_SPEF=$(BUILD)/sdf_top/rc/parasitics/$${entry#*:}.spef VIEW_CORNER=$$corner VIEW_OUT=$(TOP_VIEWS) \
	    $(PNR) flow/sdf_top/views.tcl > $(TOP_VIEWS)/$$corner.log 2>&1; \
	done
	test -s $(TOP_VIEWS)/sdf_top_slow.lib -a -s $(TOP_VIEWS)/sdf_top_typ.lib -a -s $(TOP_VIEWS)/sdf_top_fast.lib
	test -s $@

.PHONY: views views-top views-top-eco
views-top: $(TOP_VIEWS)/sdf_top.lef

views: views-part views-top

# Release 1.3 top views from the ECO's layout and the extraction of its own sign-off run. The ECO
# keeps every cell, pin and the outline, and its abstract must equal release 1.2's.
ECO_SIGNOFF ?= $(BUILD)/signoff/sdf_top_eco
ECO_VIEWS ?= $(ECO_TOP)/views
same_abstract = cmp $(1) $(2) || { echo "FAIL: $(2) differs from $(1)"; exit 1; }

$(ECO_SIGNOFF)/report.json:
	@echo "FAIL: $@ is missing: the ECO's views need the extraction of its sign-off run"; exit 1

$(ECO_VIEWS)/sdf_top.lef: $(ECO_SIGNOFF)/report.json $(ECO_FINAL)/sdf_top.gds $(TOP_VIEWS)/sdf_top.lef \
                          flow/sdf_top/views.tcl constraints/sdf_top.sdc
	grep -q "\"$$(sha256sum $(ECO_FINAL)/sdf_top.def | cut -c1-64)\"" $(ECO_SIGNOFF)/report.json \
	  || { echo "FAIL: $(ECO_SIGNOFF)/report.json was not run on $(ECO_FINAL)/sdf_top.def"; exit 1; }
	mkdir -p $(ECO_VIEWS)
	for entry in $(RC_CORNERS); do \
	  corner=$${entry%%:*}; \
	  PLATFORM_DIR=$(PLATFORM_DIR) PART_SRAM_LIB_DIR=$(abspath $(PART)/lib) PART_VIEWS=$(abspath $(PART)/views) \
	    TOP_SDC_FILE=$(abspath constraints/sdf_top.sdc) STAGE_ODB=$(ECO_FINAL)/sdf_top.odb \
	    STAGE_SPEF=$(ECO_SIGNOFF)/parasitics/$${entry#*:}.spef VIEW_CORNER=$$corner VIEW_OUT=$(ECO_VIEWS) \
	    $(PNR) flow/sdf_top/views.tcl > $(ECO_VIEWS)/$$corner.log 2>&1; \
	done
	test -s $(ECO_VIEWS)/sdf_top_slow.lib -a -s $(ECO_VIEWS)/sdf_top_typ.lib -a -s $(ECO_VIEWS)/sdf_top_fast.lib
	$(call same_abstract,$(TOP_VIEWS)/sdf_top.lef,$@)

views-top-eco: $(ECO_VIEWS)/sdf_top.lef

# The hand-off set of both levels from the final layouts: GDS, LEF, Liberty at each corner, the
# netlist, SPEF at each RC corner and the constraints of each mode written out flat. The release 1.3
# top goes beside them as sdf_top_eco, with the one abstract that both releases share.
HANDOFF_RC := slow_1p08V_125C:maxrc typ_1p20V_25C:nomrc fast_1p32V_m40C:minrc

.PHONY: handoff handoff-13 handoff-141
handoff: handoff-141

handoff-13: views views-top-eco
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)
	for level in sdf_part sdf_top; do \
	  cp $(BUILD)/$$level/final/$$level.gds $(BUILD)/$$level/final/$$level.v $(HANDOFF)/; \
	  cp $(BUILD)/$$level/views/$$level.lef $(BUILD)/$$level/views/$${level}_*.lib $(HANDOFF)/; \
	  for entry in $(HANDOFF_RC); do \
	    cp $(BUILD)/$$level/rc/parasitics/$${entry%%:*}.spef $(HANDOFF)/$${level}_$${entry#*:}.spef; \
	  done; \
	  for mode in func shift capture; do \
	    env SIGNOFF_MODE=$$mode PLATFORM_DIR=$(PLATFORM_DIR) PART_SRAM_LIB_DIR=$(abspath $(PART)/lib) \
	      $$(test $$level = sdf_top && echo PART_VIEWS=$(abspath $(PART)/views)) \
	      STAGE_ODB=$(BUILD)/$$level/final/$$level.odb STAGE_SPEF=$(HANDOFF)/$${level}_maxrc.spef \
	      MODE_SDC_FILE=$(abspath constraints/$$level.sdc) MODE_SDC_OUT=$(HANDOFF)/$${level}_$$mode.sdc \
	      $(PNR) flow/mode_sdc.tcl > $(HANDOFF)/$${level}_$$mode.sdc.log 2>&1; \
	    test -s $(HANDOFF)/$${level}_$$mode.sdc; \
	  done; \
	done

	cp $(ECO_FINAL)/sdf_top.gds $(HANDOFF)/sdf_top_eco.gds
	cp $(ECO_FINAL)/sdf_top.v $(HANDOFF)/sdf_top_eco.v
	for corner in slow typ fast; do cp $(ECO_VIEWS)/sdf_top_$$corner.lib $(HANDOFF)/sdf_top_eco_$$corner.lib; done
	for entry in $(HANDOFF_RC); do \
	  cp $(ECO_SIGNOFF)/parasitics/$${entry%%:*}.spef $(HANDOFF)/sdf_top_eco_$${entry#*:}.spef; \
	done
	for mode in func shift capture; do \
	  SIGNOFF_MODE=$$mode PLATFORM_DIR=$(PLATFORM_DIR) PART_SRAM_LIB_DIR=$(abspath $(PART)/lib) \
	    PART_VIEWS=$(abspath $(PART)/views) STAGE_ODB=$(ECO_FINAL)/sdf_top.odb STAGE_SPEF=$(HANDOFF)/sdf_top_eco_maxrc.spef \
	    MODE_SDC_FILE=$(abspath constraints/sdf_top.sdc) MODE_SDC_OUT=$(HANDOFF)/sdf_top_eco_$$mode.sdc \
	    $(PNR) flow/mode_sdc.tcl > $(HANDOFF)/sdf_top_eco_$$mode.sdc.log 2>&1; \
	  test -s $(HANDOFF)/sdf_top_eco_$$mode.sdc; \
	done
	rm $(HANDOFF)/*.sdc.log

# Release 1.4.1: the partition's views and the top's views with it inside, beside the earlier ones. The
# top's layout and abstract are release 1.3's, and its Liberty views come from the sign-off run of
# sdf_top_141, whose extraction of the top is that of the same DEF.
R141_TOP_SIGNOFF ?= $(BUILD)/signoff/sdf_top_141
R141_TOP_VIEWS ?= $(BUILD)/sdf_top_141/views

$(R141_TOP_VIEWS)/sdf_top.lef: $(ECO_VIEWS)/sdf_top.lef flow/sdf_top/views.tcl constraints/sdf_top.sdc
	test -s $(R141_TOP_SIGNOFF)/report.json || { echo "FAIL: no sign-off run of sdf_top_141 in $(R141_TOP_SIGNOFF)"; exit 1; }
	grep -q "\"$$(sha256sum $(PART141)/views/sdf_part_slow.lib | cut -c1-64)\"" $(R141_TOP_SIGNOFF)/report.json \
	  || { echo "FAIL: $(R141_TOP_SIGNOFF)/report.json was not run with the release 1.4.1 partition"; exit 1; }
	mkdir -p $(R141_TOP_VIEWS)
	for entry in $(RC_CORNERS); do \
	  corner=$${entry%%:*}; \
	  PLATFORM_DIR=$(PLATFORM_DIR) PART_SRAM_LIB_DIR=$(abspath $(PART)/lib) PART_VIEWS=$(abspath $(PART141)/views) \
	    TOP_SDC_FILE=$(abspath constraints/sdf_top.sdc) STAGE_ODB=$(ECO_FINAL)/sdf_top.odb \
	    STAGE_SPEF=$(R141_TOP_SIGNOFF)/parasitics/$${entry#*:}.spef VIEW_CORNER=$$corner VIEW_OUT=$(R141_TOP_VIEWS) \
	    $(PNR) flow/sdf_top/views.tcl > $(R141_TOP_VIEWS)/$$corner.log 2>&1; \
	done
	test -s $(R141_TOP_VIEWS)/sdf_top_slow.lib -a -s $(R141_TOP_VIEWS)/sdf_top_typ.lib -a -s $(R141_TOP_VIEWS)/sdf_top_fast.lib
	$(call same_abstract,$(ECO_VIEWS)/sdf_top.lef,$@)

handoff-141: handoff-13 $(R141_TOP_VIEWS)/sdf_top.lef
	test -s $(PART141)/views/sdf_part.lef -a -s $(PART141)/final/sdf_part.gds -a -s $(BUILD)/sdf_top_141/final/sdf_top.gds
	cp $(PART141)/final/sdf_part.gds $(HANDOFF)/sdf_part_141.gds
	cp $(PART141)/final/sdf_part.v $(HANDOFF)/sdf_part_141.v
	cp $(PART141)/views/sdf_part.lef $(HANDOFF)/sdf_part_141.lef
	for corner in slow typ fast; do cp $(PART141)/views/sdf_part_$$corner.lib $(HANDOFF)/sdf_part_141_$$corner.lib; done
	for entry in $(HANDOFF_RC); do cp $(PART141)/rc/parasitics/$${entry%%:*}.spef $(HANDOFF)/sdf_part_141_$${entry#*:}.spef; done
	cp $(BUILD)/sdf_top_141/final/sdf_top.gds $(HANDOFF)/sdf_top_141.gds
	for corner in slow typ fast; do cp $(R141_TOP_VIEWS)/sdf_top_$$corner.lib $(HANDOFF)/sdf_top_141_$$corner.lib; done
	for entry in $(HANDOFF_RC); do cp $(R141_TOP_SIGNOFF)/parasitics/$${entry%%:*}.spef $(HANDOFF)/sdf_top_141_$${entry#*:}.spef; done
	(cd $(HANDOFF) && sha256sum * > SHA256SUMS)
	ls -l $(HANDOFF)

# Every level from the committed files to GDS, the sign-off command at each level and the project's
# own checks. It takes about an hour and runs outside CI.
.PHONY: signoff
signoff:
	scripts/signoff.sh
