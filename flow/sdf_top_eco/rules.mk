# Release 1.3: the metal-only ECO of the release 1.2 routed top, on its spare cells

ECO_TOP := $(BUILD)/sdf_top_eco
ECO_TOP_FLOW := flow/sdf_top_eco
ECO_START ?= $(TOP)/final/sdf_top.odb
ECO_TOP_RTL := $(addprefix $(ECO_COPY)/,$(TOP_RTL))

.PHONY: synth-top-eco eco-top final-top-eco

# The patched top, synthesized by the release 1.2 script: the netlist that equivalence holds the ECO to
$(ECO_TOP)/synth/inputs.sha256: $(ECO)/design.json $(PART_VIEWS)/sdf_part.lef FORCE
	$(call write_stamp,$(ECO_TOP_RTL) $(TOP_SDC) $(TOOLS_DIR)/synth.tcl $(PART_VIEWS)/sdf_part_slow.lib,$(SYNTHESIS))

$(ECO_TOP)/synth/sdf_top.v: $(ECO_TOP)/synth/inputs.sha256
	printf '%s\n' $(abspath $(ECO_TOP_RTL)) > $(ECO_TOP)/synth/files.f
	SYNTH_MACRO_LIBS=$(abspath $(PART_VIEWS)/sdf_part_slow.lib) \
	  $(SYNTHESIS) sdf_top $(ECO_TOP)/synth $(TOP_SDC) $(ECO_TOP)/synth/files.f 2>&1 | tee $(ECO_TOP)/synth/synth.log
	cat $(ECO_TOP)/synth/counts.txt

synth-top-eco: $(ECO_TOP)/synth/sdf_top.v

# The ECO stage on the routed database. No cell is added, moved or resized, and the router's
# markers must be those of the release 1.2 route, at the partition abstracts' edges.
ECO_VARS = PLATFORM_DIR=$(PLATFORM_DIR) PART_VIEWS=$(abspath $(PART_VIEWS)) SDC_FILE=$(abspath $(TOP_SDC)) \
           LAYER_PARASITICS_FILE=$(abspath $(TOOLS_DIR)/parasitics.tcl) ECO_ROUTE_HOOK=$(ECO_ROUTE_HOOK)
ECO_BASE_DRC := $(TOP_WORK)/reports/ihp-sg13g2/sdf_top/base/5_route_drc.rpt

$(ECO_TOP)/eco/inputs.sha256: $(TOP)/final/sdf_top.gds FORCE
	$(call write_stamp,$(ECO_START) $(ECO_TOP_FLOW)/eco.tcl $(TOP_SDC) $(TOOLS_DIR)/eco_route.tcl,$(PNR))

$(ECO_TOP)/eco/sdf_top.odb: $(ECO_TOP)/eco/inputs.sha256
	rm -f $@
	ECO_START=$(abspath $(ECO_START)) ECO_OUT=$(ECO_TOP)/eco $(ECO_VARS) \
	  $(PNR) $(ECO_TOP_FLOW)/eco.tcl > $(ECO_TOP)/eco/eco.log 2>&1 || { tail -20 $(ECO_TOP)/eco/eco.log; exit 1; }
	cat $(ECO_TOP)/eco/eco_report.txt
	grep -h -A2 '^violation type' $(ECO_BASE_DRC) | sort > $(ECO_TOP)/eco/base_markers.txt
	grep -h -A2 '^violation type' $(ECO_TOP)/eco/drc.rpt | sort > $(ECO_TOP)/eco/markers.txt
	cmp $(ECO_TOP)/eco/base_markers.txt $(ECO_TOP)/eco/markers.txt \
	  || { echo "FAIL: the ECO's route leaves other markers than release 1.2's"; rm -f $@; exit 1; }

eco-top: $(ECO_TOP)/eco/sdf_top.odb

# Final views of the ECO in the stock flow's last steps, as a variant of its own: database, DEF,
# netlist, parasitics and the GDS with the partitions merged in
ECO_WORK := $(abspath $(ECO_TOP)/flow)
ECO_RESULTS := $(ECO_WORK)/results/ihp-sg13g2/sdf_top/eco
ECO_FLOW_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath $(TOP_FLOW)/config.mk) \
                WORK_HOME=$(ECO_WORK) FLOW_VARIANT=eco SDC_FILE=$(abspath $(TOP_SDC)) PART_VIEWS=$(abspath $(PART_VIEWS)) \
                NUM_CORES=$(NUM_CORES) $(FLOW_TOOL_VARS)
ECO_FINAL := $(ECO_TOP)/final

$(ECO_FINAL)/sdf_top.gds: $(ECO_TOP)/eco/sdf_top.odb $(PART)/final/sdf_part.gds
	rm -rf $(ECO_WORK) $(ECO_FINAL)
	mkdir -p $(ECO_RESULTS) $(ECO_FINAL)
	cp $(ECO_TOP)/eco/sdf_top.odb $(ECO_RESULTS)/6_1_fill.odb
	cp $(TOP)/final/sdf_top.sdc $(ECO_RESULTS)/6_1_fill.sdc
	cp $(TOP)/final/sdf_top.sdc $(ECO_RESULTS)/6_final.sdc
	$(ECO_FLOW_MAKE) PART_GDS=$(abspath $(PART)/final/sdf_part.gds) do-6_report do-gds
	for kind in odb def v sdc spef; do cp $(ECO_RESULTS)/6_final.$$kind $(ECO_FINAL)/sdf_top.$$kind; done
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) PART_VIEWS=$(abspath $(PART_VIEWS)) ECO_FINAL=$(ECO_FINAL) \
	  ECO_REPORT=$(ECO_TOP)/eco/eco_report.txt $(OPENROAD) $(ECO_TOP_FLOW)/picture.tcl > $(ECO_FINAL)/picture.log 2>&1
	cp $(ECO_RESULTS)/6_final.gds $@

final-top-eco: $(ECO_FINAL)/sdf_top.gds

# Setup and hold of the paths through the spare cells taken, with sign-off's extraction of the ECO.
# New paths keep the flow's hold margin of 0.1 ns at the fast corner.
ECO_SIGNOFF ?= $(BUILD)/signoff/sdf_top_eco
ECO_HOLD_MARGIN := 0.1

.PHONY: eco-paths
eco-paths:
	mkdir -p $(ECO_TOP)/paths
	for entry in slow:slow_1p08V_125C fast:fast_1p32V_m40C; do \
	  corner=$${entry%%:*}; \
	  test -s $(ECO_SIGNOFF)/parasitics/$${entry#*:}.spef || { echo "FAIL: no extraction in $(ECO_SIGNOFF)"; exit 1; }; \
	  PLATFORM_DIR=$(PLATFORM_DIR) PART_VIEWS=$(abspath $(PART_VIEWS)) STAGE_CORNER=$$corner STAGE_MODE=func \
	    STAGE_ODB=$(ECO_FINAL)/sdf_top.odb STAGE_SPEF=$(ECO_SIGNOFF)/parasitics/$${entry#*:}.spef \
	    SDC_FILE=$(abspath $(TOP_SDC)) REPORT_OUT=$(ECO_TOP)/paths/$$corner.txt \
	    $(PNR) $(ECO_TOP_FLOW)/new_paths.tcl > $(ECO_TOP)/paths/$$corner.log 2>&1 \
	    || { tail -5 $(ECO_TOP)/paths/$$corner.log; exit 1; }; \
	done
	cat $(ECO_TOP)/paths/slow.txt $(ECO_TOP)/paths/fast.txt
	awk '/^setup worst/ { if ($$3 < 0) bad = 1 } END { exit bad }' $(ECO_TOP)/paths/slow.txt \
	  || { echo "FAIL: a new path misses setup"; exit 1; }
	awk -v margin=$(ECO_HOLD_MARGIN) '/^hold worst/ { if ($$3 < margin) bad = 1 } END { exit bad }' $(ECO_TOP)/paths/fast.txt \
	  || { echo "FAIL: a new path has less than $(ECO_HOLD_MARGIN) ns of hold"; exit 1; }

# Spare cells taken by type, the sets left whole and their coverage, for release 1.2 and the ECO
.PHONY: eco-spares
eco-spares: $(ECO_FINAL)/sdf_top.gds
	for entry in release_1.2:$(TOP)/final eco:$(ECO_FINAL); do \
	  PLATFORM_DIR=$(PLATFORM_DIR) PART_LEF=$(PART_VIEWS)/sdf_part.lef SPARE_DEF=$${entry#*:}/sdf_top.def \
	    REPORT_OUT=$(ECO_TOP)/spares_$${entry%%:*}.txt $(OPENROAD) $(ECO_TOP_FLOW)/spare_report.tcl \
	    > $(ECO_TOP)/spares_$${entry%%:*}.log 2>&1 || { tail -5 $(ECO_TOP)/spares_$${entry%%:*}.log; exit 1; }; \
	  echo "$${entry%%:*}:"; cat $(ECO_TOP)/spares_$${entry%%:*}.txt; \
	done
