# sdf_top targets: synthesis with the partition as a library cell, then the stock flow through placement

TOP := $(BUILD)/sdf_top
TOP_FLOW := flow/sdf_top
TOP_SDC ?= constraints/sdf_top.sdc
TOP_RTL := $(addprefix rtl/,sdf_top.v lane_buffer.v lane_merge.v coinc_feeder.v ring_master.v ring_port.v \
                             reset_sync.v sync_2ff.v clock_gate.v)
PART_VIEWS ?= $(PART)/views
TOP_PART_VIEWS := $(addprefix $(PART_VIEWS)/,sdf_part.lef sdf_part_slow.lib sdf_part_typ.lib sdf_part_fast.lib)

.PHONY: synth-top place-top early-top clean-top cts-top grt-top route-top final-top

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
                                       supply_pins.tcl port_buffers.tcl scan_stitch.tcl) $(PART_FLOW)/scan_swap.tcl $(PART_FLOW)/spares.tcl \
             $(TOOLS_DIR)/parasitics.tcl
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

# Stage database and DEF, then timing at the slow and the fast corner, and hold in mode shift
# $(1) stage result in the flow, $(2) stage folder, $(3) parasitics
TOP_REPORT = PLATFORM_DIR=$(PLATFORM_DIR) PART_VIEWS=$(abspath $(PART_VIEWS)) SDC_FILE=$(abspath $(TOP_SDC)) \
             PARTITION_CLOCK=$(abspath $(TOP)/partition_clock.txt) $(FLOW_TOOL_VARS) $(PNR) $(TOP_FLOW)/stage_report.tcl

define save_top_stage
	STAGE_ODB=$(TOP_RESULTS)/$(1) STAGE_OUT=$(2)/sdf_top $(PNR) $(PART_FLOW)/stage_files.tcl > $(2)/stage_files.log 2>&1
	for corner in slow fast; do \
	  STAGE_ODB=$(2)/sdf_top.odb STAGE_CORNER=$$corner STAGE_PARASITICS=$(3) REPORT_OUT=$(2)/$$corner \
	    $(TOP_REPORT) > $(2)/$$corner.log 2>&1; \
	done
	SIGNOFF_MODE=shift STAGE_ODB=$(2)/sdf_top.odb STAGE_CORNER=fast STAGE_PARASITICS=$(3) REPORT_OUT=$(2)/shift_fast \
	  $(TOP_REPORT) > $(2)/shift_fast.log 2>&1
	{ for corner in slow fast; do echo "$$corner corner"; cat $(2)/$$corner.summary; done; \
	  echo "fast corner, mode shift"; sed -n '/^hold/p' $(2)/shift_fast.summary; } | tee $(2)/summary.txt
endef

# Mean clock insertion of the routed partition against the slew at its clock pin
$(TOP)/partition_clock.txt: $(PART_VIEWS)/sdf_part.lef $(TOP_FLOW)/partition_clock.tcl
	mkdir -p $(@D)
	for corner in slow fast; do \
	  PLATFORM_DIR=$(PLATFORM_DIR) PART_SRAM_LIB_DIR=$(abspath $(PART)/lib) PART_SDC_FILE=$(abspath $(PART_SDC)) \
	    PART_FINAL=$(abspath $(PART)/final) STAGE_CORNER=$$corner REPORT_OUT=$(TOP)/partition_clock_$$corner.txt \
	    STAGE_SPEF=$(abspath $(PART)/rc/parasitics)/$$(test $$corner = slow && echo slow_1p08V_125C || echo fast_1p32V_m40C).spef \
	    $(PNR) $(TOP_FLOW)/partition_clock.tcl > $(TOP)/partition_clock_$$corner.log 2>&1; \
	done
	cat $(TOP)/partition_clock_slow.txt $(TOP)/partition_clock_fast.txt > $@

# Clock tree, the clock slot ladder and the timing repair behind them
$(TOP)/cts/inputs.sha256: $(TOP)/place/sdf_top.odb $(TOP)/partition_clock.txt FORCE
	$(call write_stamp,$(TOP)/place/inputs.sha256 $(TOP)/partition_clock.txt $(addprefix $(TOP_FLOW)/,pre_cts.tcl \
	  clock_slots.tcl clock_balance.tcl clock_trim.tcl post_cts.tcl stage_report.tcl),$(TOP_FLOW_MAKE))

$(TOP)/cts/sdf_top.odb: $(TOP)/cts/inputs.sha256 $(TOP)/partition_clock.txt
	$(TOP_FLOW_MAKE) do-cts
	$(call save_top_stage,4_cts.odb,$(TOP)/cts,placement)

cts-top: $(TOP)/cts/sdf_top.odb

# Global route with the partition diodes, repair and antenna repair
$(TOP)/grt/inputs.sha256: $(TOP)/cts/sdf_top.odb FORCE
	$(call write_stamp,$(TOP)/cts/inputs.sha256 $(addprefix $(TOP_FLOW)/,pre_global_route.tcl \
	  post_global_route.tcl),$(TOP_FLOW_MAKE))

$(TOP)/grt/sdf_top.odb: $(TOP)/grt/inputs.sha256
	$(TOP_FLOW_MAKE) do-5_1_grt
	$(call save_top_stage,5_1_grt.odb,$(TOP)/grt,global_routing)
	grep -E '^\[INFO GRT-0096\]|Total +[0-9]' $(TOP_WORK)/logs/ihp-sg13g2/sdf_top/base/5_1_grt.log | tail -10 \
	  | tee $(TOP)/grt/overflow.txt

grt-top: $(TOP)/grt/sdf_top.odb

# Decap, detailed route, antenna repair, the clock trim on the routed wires and fill
$(TOP)/route/inputs.sha256: $(TOP)/grt/sdf_top.odb FORCE
	$(call write_stamp,$(TOP)/grt/inputs.sha256 $(PART_FLOW)/decap.tcl $(addprefix $(TOP_FLOW)/,clock_balance.tcl \
	  post_detail_route.tcl),$(TOP_FLOW_MAKE))

$(TOP)/route/sdf_top.odb: $(TOP)/route/inputs.sha256
	$(TOP_FLOW_MAKE) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	$(call save_top_stage,5_route.odb,$(TOP)/route,extracted)
	$(call check_decap,$(TOP_WORK),$(TOP)/route,sdf_top)

route-top: $(TOP)/route/sdf_top.odb

# Final layout: database, DEF, netlist, parasitics, GDS with the partitions merged in, and a picture
TOP_FINAL := $(TOP)/final

$(TOP_FINAL)/sdf_top.gds: $(TOP)/route/sdf_top.odb $(PART_VIEWS)/sdf_part.lef
	mkdir -p $(TOP_FINAL)
	$(TOP_FLOW_MAKE) PART_GDS=$(abspath $(PART)/final/sdf_part.gds) do-finish do-gds
	for kind in odb def v sdc spef; do cp $(TOP_RESULTS)/6_final.$$kind $(TOP_FINAL)/sdf_top.$$kind; done
	QT_QPA_PLATFORM=offscreen PART_VIEWS=$(abspath $(PART_VIEWS)) TOP_OUT=$(TOP_FINAL) $(OPENROAD) $(TOP_FLOW)/picture.tcl \
	  > $(TOP_FINAL)/picture.log 2>&1
	cp $(TOP_RESULTS)/6_final.gds $@

final-top: $(TOP_FINAL)/sdf_top.gds

# Early sign-off of the placed top: constraints in every mode and corner
early-top: $(TOP)/place/sdf_top.def
	signoff run signoff/sdf_top.toml --early $(TOP)/place/sdf_top.def --out $(TOP)/early

clean-top:
	rm -rf $(TOP)
