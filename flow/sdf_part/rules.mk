# sdf_part from placement to the routed layout and the views for the top

PART_LIB := $(PART)/lib
PART_REPORT = PLATFORM_DIR=$(PLATFORM_DIR) PART_SRAM_LIB_DIR=$(abspath $(PART_LIB)) PART_SDC_FILE=$(abspath $(PART_SDC)) \
              $(FLOW_TOOL_VARS) $(PNR) $(PART_FLOW)/stage_report.tcl

# Run-time copies of the SRAM views. Their max_capacitance is written in farads (6.4e-14), in a
# library whose unit is the picofarad, so the timer would hold every read data pin to 0.064 aF.
# The copies give it as 0.064 pF, the end of the pin's own tables.
PART_SRAM_LIBS := $(addprefix $(PART_LIB)/,$(notdir $(wildcard $(PLATFORM_DIR)/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_*.lib \
                    $(PLATFORM_DIR)/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_*.lib)))

$(PART_LIB)/%.lib: $(PLATFORM_DIR)/lib/%.lib
	mkdir -p $(@D)
	sed 's/max_capacitance *: *"6.4e-14"/max_capacitance : 0.064/' $< > $@
	grep -q 'max_capacitance : 0.064' $@

$(PART)/floorplan/done: $(PART_SRAM_LIBS)

.PHONY: cts-part grt-part route-part final-part views-part signoff-part-slack

# stage database and DEF, then timing at the slow and the fast corner
# $(1) stage result in the flow, $(2) stage folder, $(3) parasitics
define save_stage
	STAGE_ODB=$(PART_RESULTS)/$(1) STAGE_OUT=$(2)/sdf_part $(PNR) $(PART_FLOW)/stage_files.tcl > $(2)/stage_files.log 2>&1
	for corner in slow fast; do \
	  STAGE_ODB=$(2)/sdf_part.odb STAGE_CORNER=$$corner STAGE_PARASITICS=$(3) REPORT_OUT=$(2)/$$corner \
	    $(PART_REPORT) > $(2)/$$corner.log 2>&1; \
	done
	paste $(2)/slow.summary $(2)/fast.summary | tee $(2)/summary.txt
endef

# Clock tree and the timing repair behind it
$(PART)/cts/inputs.sha256: $(PART)/place/sdf_part.odb FORCE
	$(call write_stamp,$(PART)/place/inputs.sha256 $(addprefix $(PART_FLOW)/,pre_cts.tcl spare_branch.tcl post_cts_spares.tcl \
	  post_cts.tcl stage_report.tcl),$(FLOW_MAKE))

$(PART)/cts/sdf_part.odb: $(PART)/cts/inputs.sha256
	$(FLOW_MAKE) do-cts
	$(call save_stage,4_cts.odb,$(PART)/cts,placement)

cts-part: $(PART)/cts/sdf_part.odb

# Global route with the input diodes, repair and antenna repair
$(PART)/grt/inputs.sha256: $(PART)/cts/sdf_part.odb FORCE
	$(call write_stamp,$(PART)/cts/inputs.sha256 $(PART_FLOW)/pre_global_route.tcl,$(FLOW_MAKE))

$(PART)/grt/sdf_part.odb: $(PART)/grt/inputs.sha256
	$(FLOW_MAKE) do-5_1_grt
	$(call save_stage,5_1_grt.odb,$(PART)/grt,global_routing)
	grep -E '^\[INFO GRT-0096\]|Total +[0-9]' $(PART_WORK)/logs/ihp-sg13g2/sdf_part/base/5_1_grt.log | tail -8 \
	  | tee $(PART)/grt/overflow.txt

grt-part: $(PART)/grt/sdf_part.odb

# Decap cells of a routed and filled stage against the record of their placement
# $(1) flow work folder, $(2) stage folder, $(3) level
define check_decap
	cp $(1)/results/ihp-sg13g2/$(3)/base/5_2_decap.txt $(2)/decap.txt
	cp $(1)/reports/ihp-sg13g2/$(3)/base/5_2_decap.rpt $(2)/decap.rpt
	STAGE_ODB=$(2)/$(3).odb DECAP_RECORD=$(2)/decap.txt DECAP_STAGE=fill \
	  $(PNR) $(PART_FLOW)/decap.tcl > $(2)/decap_check.log 2>&1 || { tail -3 $(2)/decap_check.log; exit 1; }
	cat $(2)/decap.rpt
endef

# Decap, detailed route, antenna repair and fill
$(PART)/route/inputs.sha256: $(PART)/grt/sdf_part.odb FORCE
	$(call write_stamp,$(PART)/grt/inputs.sha256 $(PART_FLOW)/decap.tcl $(PART_FLOW)/post_detail_route.tcl,$(FLOW_MAKE))

$(PART)/route/sdf_part.odb: $(PART)/route/inputs.sha256
	$(FLOW_MAKE) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	$(call save_stage,5_route.odb,$(PART)/route,extracted)
	$(call check_decap,$(PART_WORK),$(PART)/route,sdf_part)

route-part: $(PART)/route/sdf_part.odb

# Final layout: database, DEF, netlist, GDS and a picture
PART_FINAL := $(PART)/final

$(PART_FINAL)/sdf_part.gds: $(PART)/route/sdf_part.odb
	mkdir -p $(PART_FINAL)
	$(FLOW_MAKE) do-finish do-gds
	cp $(PART_RESULTS)/6_final.odb $(PART_FINAL)/sdf_part.odb
	cp $(PART_RESULTS)/6_final.def $(PART_FINAL)/sdf_part.def
	cp $(PART_RESULTS)/6_final.v $(PART_FINAL)/sdf_part.v
	cp $(PART_RESULTS)/6_final.sdc $(PART_FINAL)/sdf_part.sdc
	cp $(PART_RESULTS)/6_final.spef $(PART_FINAL)/sdf_part.spef
	QT_QPA_PLATFORM=offscreen PART_OUT=$(PART_FINAL) $(OPENROAD) $(PART_FLOW)/picture.tcl > $(PART_FINAL)/picture.log 2>&1
	cp $(PART_RESULTS)/6_final.gds $@

final-part: $(PART_FINAL)/sdf_part.gds

# Extractions of the final layout at each RC corner, by the sign-off command, so that the views and
# flat timing read the parasitics that sign-off times: maximum RC at the slow corner, nominal at the
# typical and minimum RC at the fast corner
RC_CORNERS := slow:slow_1p08V_125C typ:typ_1p20V_25C fast:fast_1p32V_m40C

$(PART)/rc/report.json: $(PART_FINAL)/sdf_part.gds $(ECO)/sdf_part.json
	rm -f $@
	signoff run signoff/sdf_part.toml -D build=$(PART) --only parasitics --out $(PART)/rc
	grep -q "\"$$(sha256sum $(PART_FINAL)/sdf_part.def | cut -c1-64)\"" $@

# Views for the top: the abstract, and one Liberty file for each corner, each written in a session
# with only its own corner and its own extraction loaded
PART_VIEWS := $(PART)/views

$(PART_VIEWS)/sdf_part.lef: $(PART)/rc/report.json $(PART_FLOW)/views.tcl
	mkdir -p $(PART_VIEWS)
	for entry in $(RC_CORNERS); do \
	  corner=$${entry%%:*}; \
	  PLATFORM_DIR=$(PLATFORM_DIR) PART_SRAM_LIB_DIR=$(abspath $(PART_LIB)) PART_SDC_FILE=$(abspath $(PART_SDC)) \
	    STAGE_ODB=$(PART_FINAL)/sdf_part.odb STAGE_SPEF=$(PART)/rc/parasitics/$${entry#*:}.spef \
	    VIEW_CORNER=$$corner VIEW_OUT=$(PART_VIEWS) $(PNR) $(PART_FLOW)/views.tcl > $(PART_VIEWS)/$$corner.log 2>&1; \
	done
	test -s $(PART_VIEWS)/sdf_part_slow.lib -a -s $(PART_VIEWS)/sdf_part_typ.lib -a -s $(PART_VIEWS)/sdf_part_fast.lib
	test -s $@

views-part: $(PART_VIEWS)/sdf_part.lef

# Timing, limits and routing of the final layout at sign-off
signoff-part-slack: $(PART_VIEWS)/sdf_part.lef
	signoff run signoff/sdf_part.toml --only slack,electrical,routing --out $(PART)/signoff_slack

# Equivalence of the routed netlist, scan held off, with the RTL
.PHONY: equivalence-part-final
$(PART)/equivalence_final/report.json: $(PART_FINAL)/sdf_part.gds $(PART_FLOW)/noscan_netlist.tcl
	mkdir -p $(@D)
	STAGE_ODB=$(PART_FINAL)/sdf_part.odb NETLIST_OUT=$(PART_FINAL)/sdf_part_noscan.v \
	  $(PNR) $(PART_FLOW)/noscan_netlist.tcl > $(@D)/netlist.log 2>&1
	rm -f $@
	$(EQUIVALENCE) $(@D) $(PART)/synth/files.f $(PART_FINAL)/sdf_part_noscan.v $(PART)/synth/stages \
	  2>&1 | tee $(@D)/run.log
	test -s $@

equivalence-part-final: $(PART)/equivalence_final/report.json
