# sdf_top targets: synthesis with the partition as a library cell, then the stock flow through placement

TOP := $(BUILD)/sdf_top
TOP_FLOW := flow/sdf_top
TOP_SDC ?= constraints/sdf_top.sdc
TOP_RTL := $(addprefix rtl/,sdf_top.v lane_buffer.v lane_merge.v coinc_feeder.v ring_master.v ring_port.v \
                             reset_sync.v sync_2ff.v clock_gate.v)
PART_VIEWS ?= $(PART)/views
TOP_PART_VIEWS := $(addprefix $(PART_VIEWS)/,sdf_part.lef sdf_part_slow.lib sdf_part_typ.lib sdf_part_fast.lib)

.PHONY: synth-top place-top early-top clean-top

# Synthesis
$(TOP)/synth/inputs.sha256: $(PART_VIEWS)/sdf_part.lef FORCE
	$(call write_stamp,$(TOP_RTL) $(TOP_SDC) $(TOOLS_DIR)/synth.tcl $(PART_VIEWS)/sdf_part_slow.lib,$(SYNTHESIS))

$(TOP)/synth/sdf_top.v: $(TOP)/synth/inputs.sha256
	printf '%s\n' $(abspath $(TOP_RTL)) > $(TOP)/synth/files.f
	SYNTH_MACRO_LIBS=$(abspath $(PART_VIEWS)/sdf_part_slow.lib) \
	  $(SYNTHESIS) sdf_top $(TOP)/synth $(TOP_SDC) $(TOP)/synth/files.f 2>&1 | tee $(TOP)/synth/synth.log
	cat $(TOP)/synth/counts.txt

synth-top: $(TOP)/synth/sdf_top.v

# Floorplan, power grid and placement in the stock flow with the top's own hooks
TOP_WORK := $(abspath $(TOP)/flow)
TOP_RESULTS := $(TOP_WORK)/results/ihp-sg13g2/sdf_top/base
TOP_FLOW_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath $(TOP_FLOW)/config.mk) \
                WORK_HOME=$(TOP_WORK) SDC_FILE=$(abspath $(TOP_SDC)) PART_VIEWS=$(abspath $(PART_VIEWS)) \
                NUM_CORES=$(NUM_CORES) $(FLOW_TOOL_VARS)
TOP_HOOKS := $(addprefix $(TOP_FLOW)/,config.mk outline.tcl abutment.tcl partitions.tcl pins.tcl rows.tcl pdn.tcl \
                                       supply_pins.tcl port_buffers.tcl)
TOP_CHECK_VARS = TOP_RESULTS=$(TOP_RESULTS) TOP_OUT=$(TOP)/place PART_VIEWS=$(abspath $(PART_VIEWS)) \
                 SDC_FILE=$(abspath $(TOP_SDC))

$(TOP)/place/inputs.sha256: $(TOP)/synth/sdf_top.v FORCE
	$(call write_stamp,$(TOP)/synth/sdf_top.v $(TOP_SDC) $(TOP_HOOKS) $(TOP_PART_VIEWS),$(TOP_FLOW_MAKE))

$(TOP)/place/sdf_top.odb: $(TOP)/place/inputs.sha256 $(TOP)/synth/sdf_top.v
	rm -rf $(TOP_WORK)
	mkdir -p $(TOP_RESULTS)
	cp $(TOP)/synth/sdf_top.v $(TOP_RESULTS)/1_2_yosys.v
	cp $(TOP_SDC) $(TOP_RESULTS)/1_2_yosys.sdc
	$(TOP_FLOW_MAKE) do-1_synth do-floorplan do-place
	cp $(TOP_RESULTS)/3_place.odb $@

$(TOP)/place/sdf_top.def: $(TOP)/place/sdf_top.odb
	TOP_OUT=$(TOP)/place $(PNR) $(TOP_FLOW)/write_def.tcl > $(TOP)/place/write_def.log 2>&1

# The checks fail the build on an unconstrained endpoint, a constraint that matches nothing,
# an illegal partition or cell, or a supply pin off its net, in each mode.
$(TOP)/place/checks.pass: $(TOP)/place/sdf_top.odb $(TOP_FLOW)/place_checks.tcl
	rm -f $@
	for mode in func shift; do \
	  SIGNOFF_MODE=$$mode $(TOP_CHECK_VARS) $(PNR) $(TOP_FLOW)/place_checks.tcl > $(TOP)/place/checks_$$mode.log 2>&1 \
	    || { grep -e '^FAIL' -e 'checks failed' $(TOP)/place/checks_$$mode.log; exit 1; }; \
	done
	sed -n '/^mode: func/,/^slow corner/p' $(TOP)/place/checks_func.log
	touch $@

$(TOP)/place/sdf_top.png: $(TOP)/place/sdf_top.def $(TOP_FLOW)/picture.tcl
	QT_QPA_PLATFORM=offscreen $(TOP_CHECK_VARS) $(OPENROAD) $(TOP_FLOW)/picture.tcl > $(TOP)/place/picture.log 2>&1

place-top: $(TOP)/place/sdf_top.def $(TOP)/place/sdf_top.png $(TOP)/place/checks.pass

# Early sign-off of the placed top: constraints in every mode and corner
early-top: $(TOP)/place/sdf_top.def
	signoff run signoff/sdf_top.toml --early $(TOP)/place/sdf_top.def --out $(TOP)/early

clean-top:
	rm -rf $(TOP)
