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

.PHONY: all synth-part floorplan-part place-part equivalence-part synth-depths ci-flow clean-part FORCE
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
PLACE_HOOKS := $(addprefix $(PART_FLOW)/,gap_keepout.tcl scan_stitch.tcl spare_sets.tcl feedthroughs.tcl tie_groups.tcl place_checks.tcl picture.tcl)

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

ci-flow: synth-part place-part equivalence-part

clean-part:
	rm -rf $(PART)

FORCE:

-include eco/rules.mk
-include flow/sdf_part/rules.mk
-include flow/sdf_top/rules.mk
-include tests/rules.mk
-include tests/floorplan_top.mk
-include tests/spare_sets.mk
-include tests/floorplan_part.mk
-include tests/class_table.mk
-include tests/power_corners.mk
-include tests/reset_flight.mk
-include tests/ack_reset.mk
-include tests/rtl_repairs.mk
-include tests/reset_skew.mk
-include tests/ring_reset_frame.mk
-include tests/abstract.mk
-include tests/current_density.mk
-include tests/decap.mk
-include tests/top_gating.mk
-include tests/epoch_rebase.mk
-include signoff/rules.mk

# Landing checks, as CI runs them
.PHONY: ci
ci:
	scripts/ci.sh

# Hand-off views of both levels: GDS, LEF, Liberty per corner, netlist, SPEF and the SDC of each level
TOP_VIEWS := $(BUILD)/sdf_top/views
HANDOFF := $(BUILD)/handoff

$(BUILD)/sdf_top/rc/report.json: $(BUILD)/sdf_top/final/sdf_top.gds $(ECO)/design.json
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

.PHONY: views views-top handoff
views-top: $(TOP_VIEWS)/sdf_top.lef

views: views-part views-top

# The hand-off set of both levels from the final layouts: GDS, LEF, Liberty at each corner, the
# netlist, SPEF at each RC corner and the constraints of each mode written out flat
HANDOFF_RC := slow_1p08V_125C:maxrc typ_1p20V_25C:nomrc fast_1p32V_m40C:minrc

handoff: views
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
	rm $(HANDOFF)/*.sdc.log
	(cd $(HANDOFF) && sha256sum * > SHA256SUMS)
	ls -l $(HANDOFF)

# Every level from the committed files to GDS, the sign-off command at each level and the project's
# own checks. It runs outside CI.
.PHONY: signoff
signoff:
	scripts/signoff.sh
