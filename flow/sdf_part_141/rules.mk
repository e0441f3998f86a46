# sdf_part release 1.4.1, from the release 1.2 netlist to the routed layout and its views, in a build
# folder of its own

PART141 := $(BUILD)/sdf_part_141
PART141_FLOW := flow/sdf_part_141
PART141_WORK := $(abspath $(PART141)/flow)
PART141_RESULTS := $(PART141_WORK)/results/ihp-sg13g2/sdf_part/base
PART141_LOGS := $(PART141_WORK)/logs/ihp-sg13g2/sdf_part/base
PART141_LANDING ?= $(PART141)/landing/landing.tcl
PART141_SLOT_WIRES := $(PART141)/slot_wires.txt

# Insertion window of the clock root, in ns from release 1.2's mean core_clk arrival at the slow and
# the fast corner (Kernite-SDF partition floorplan, section Release 1.4.1)
PART141_ROOT_WINDOW ?= slow -0.053 0.037 fast -0.041 0.016

# Chain nets whose strips open over a length of wire, in um, near their receiving pin: 1.6 times the
# lengths that release 1.2's coupling of each net gives at the packed density (run record "Clock root
# and slot chains, release 1.4.1")
PART141_SLOT_OPEN ?= feedthrough_core_clk_fwd_1 118 feedthrough_core_clk_fwd_2 210 \
                     feedthrough_core_clk_slot_fwd_1__1 40 feedthrough_core_clk_slot_fwd_1__2 222

# The settings that the routing and ECO stages read, rewritten only when they change
PART141_SETTINGS := $(PART141)/settings.txt
$(PART141_SETTINGS): FORCE
	mkdir -p $(@D)
	printf 'root_window %s\nslot_open %s\n' '$(PART141_ROOT_WINDOW)' '$(PART141_SLOT_OPEN)' > $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
PART141_FLOW_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath $(PART141_FLOW)/config.mk) \
                   WORK_HOME=$(PART141_WORK) SDC_FILE=$(abspath $(PART_SDC)) NUM_CORES=$(NUM_CORES) $(FLOW_TOOL_VARS) \
                   PART_BASE_DEF=$(abspath $(PART)/final/sdf_part.def) PART_LANDING_TCL=$(abspath $(PART141_LANDING)) \
                   PART_SLOT_WIRES=$(abspath $(PART141_SLOT_WIRES)) PART_ROOT_TARGET="$$(cat $(abspath $(PART141)/root_target.txt))"
PART141_REPORT = PLATFORM_DIR=$(PLATFORM_DIR) PART_SRAM_LIB_DIR=$(abspath $(PART_LIB)) PART_SDC_FILE=$(abspath $(PART_SDC)) \
                $(FLOW_TOOL_VARS) $(PNR) $(PART_FLOW)/stage_report.tcl
PART141_HOOKS := $(addprefix $(PART141_FLOW)/,config.mk spares.tcl scan_stitch.tcl feedthroughs.tcl pre_cts.tcl post_cts.tcl \
                  spare_branch.tcl clock_root.tcl root_target.tcl place_checks.tcl pre_global_route.tcl pre_detail_route.tcl \
                  post_detail_route.tcl slot_wires.tcl base_places.tcl)

.PHONY: place-part-141 cts-part-141 grt-part-141 route-part-141 eco-part-141 final-part-141 views-part-141

# $(1) stage result in the flow, $(2) stage folder, $(3) parasitics
define save_stage_141
	STAGE_ODB=$(PART141_RESULTS)/$(1) STAGE_OUT=$(2)/sdf_part $(PNR) $(PART_FLOW)/stage_files.tcl > $(2)/stage_files.log 2>&1
	for corner in slow fast; do \
	  STAGE_ODB=$(2)/sdf_part.odb STAGE_CORNER=$$corner STAGE_PARASITICS=$(3) REPORT_OUT=$(2)/$$corner \
	    $(PART141_REPORT) > $(2)/$$corner.log 2>&1; \
	done
	paste $(2)/slow.summary $(2)/fast.summary | tee $(2)/summary.txt
endef

# Release 1.2's layouts are read, never rebuilt from here: make signoff builds them first.
PART141_BASE_FILES := $(PART)/synth/sdf_part.v $(PART)/cts/sdf_part.odb $(PART)/final/sdf_part.def $(PART)/final/sdf_part.odb
define need_release_12
	@for file in $(PART141_BASE_FILES); do test -s $$file || { echo "FAIL: release 1.2 file $$file is missing"; exit 1; }; done
endef

# Release 1.2's mean register arrival after its tree, spare flops left out, with placement
# parasitics at both corners in one session, as the tree stage measures its own
$(PART141)/root_target.txt: $(PART141_FLOW)/clock_root.tcl $(PART141_FLOW)/root_target.tcl
	$(call need_release_12)
	mkdir -p $(@D)
	PLATFORM_DIR=$(PLATFORM_DIR) PART_SRAM_LIB_DIR=$(abspath $(PART_LIB)) PART_SDC_FILE=$(abspath $(PART_SDC)) \
	  STAGE_ODB=$(PART)/cts/sdf_part.odb STAGE_PARASITICS=placement TARGET_OUT=$@ PART141_FLOW_DIR=$(abspath $(PART141_FLOW)) \
	  $(FLOW_TOOL_VARS) $(PNR) $(PART141_FLOW)/root_target.tcl > $(PART141)/root_target.log 2>&1 \
	  || { tail -5 $(PART141)/root_target.log; exit 1; }
	cat $@

# Floorplan and placement from release 1.2's netlist; the floorplan hooks are release 1.2's own.
$(PART141)/place/inputs.sha256: $(PART141)/root_target.txt FORCE
	$(call need_release_12)
	$(call write_stamp,$(PART)/synth/sdf_part.v $(PART_SDC) $(FLOORPLAN_HOOKS) $(PLACE_HOOKS) $(PART141_HOOKS) \
	  $(PART)/final/sdf_part.def $(PART141)/root_target.txt,$(PART141_FLOW_MAKE))

$(PART141)/place/sdf_part.odb: $(PART141)/place/inputs.sha256 $(PART_SRAM_LIBS)
	rm -rf $(PART141_WORK)
	mkdir -p $(PART141_RESULTS) $(@D)
	cp $(PART)/synth/sdf_part.v $(PART141_RESULTS)/1_2_yosys.v
	cp $(PART_SDC) $(PART141_RESULTS)/1_2_yosys.sdc
	$(PART141_FLOW_MAKE) do-1_synth do-floorplan do-place
	PART_RESULTS=$(PART141_RESULTS) PART_OUT=$(PART141)/place SDC_FILE=$(abspath $(PART_SDC)) \
	  $(PNR) $(PART141_FLOW)/place_checks.tcl > $(PART141)/place/checks.log 2>&1 || { tail -20 $(PART141)/place/checks.log; exit 1; }
	grep -h 'FLW-09\(2[45]\|8[36]\|93\)' $(PART141_LOGS)/3_*.log | tee $(PART141)/place/stitch.txt
	QT_QPA_PLATFORM=offscreen PART_OUT=$(PART141)/place $(OPENROAD) $(PART_FLOW)/picture.tcl > $(PART141)/place/picture.log 2>&1

place-part-141: $(PART141)/place/sdf_part.odb

# Clock tree, spare branch, root delay and the repair behind them
$(PART141)/cts/sdf_part.odb: $(PART141)/place/sdf_part.odb
	mkdir -p $(@D)
	$(PART141_FLOW_MAKE) do-cts
	grep -h 'FLW-09\(9[5-9]\)\|^root ' $(PART141_LOGS)/4_1_cts.log | tee $(PART141)/cts/root.txt
	$(call save_stage_141,4_cts.odb,$(PART141)/cts,placement)

cts-part-141: $(PART141)/cts/sdf_part.odb

$(PART141)/grt/sdf_part.odb: $(PART141)/cts/sdf_part.odb
	mkdir -p $(@D)
	$(PART141_FLOW_MAKE) do-5_1_grt
	$(call save_stage_141,5_1_grt.odb,$(PART141)/grt,global_routing)
	grep -E '^\[INFO GRT-0096\]|Total +[0-9]' $(PART141_LOGS)/5_1_grt.log | tail -8 | tee $(PART141)/grt/overflow.txt

grt-part-141: $(PART141)/grt/sdf_part.odb

# Release 1.2's wires of the clock slot chains, which the router holds
$(PART141_SLOT_WIRES): $(PART141_FLOW)/slot_wires.tcl $(PART141_FLOW)/slot_wires_dump.tcl
	$(call need_release_12)
	mkdir -p $(@D)
	STAGE_ODB=$(PART)/final/sdf_part.odb WIRES_OUT=$@ $(PNR) $(PART141_FLOW)/slot_wires_dump.tcl > $(@:.txt=.log) 2>&1 \
	  || { tail -5 $(@:.txt=.log); rm -f $@; exit 1; }
	test $$(wc -l < $@) -eq 12

$(PART141)/route/sdf_part.odb: $(PART141)/grt/sdf_part.odb $(PART141_LANDING) $(PART141_SLOT_WIRES) $(PART141_SETTINGS)
	mkdir -p $(@D)
	PART_SLOT_OPEN="$(PART141_SLOT_OPEN)" $(PART141_FLOW_MAKE) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	$(call save_stage_141,5_route.odb,$(PART141)/route,extracted)
	$(call check_decap,$(PART141_WORK),$(PART141)/route,sdf_part)

route-part-141: $(PART141)/route/sdf_part.odb

# Routed layout of the stock flow, ahead of the ECO: database, DEF, netlist, GDS
PART141_ROUTED := $(PART141)/routed

$(PART141_ROUTED)/sdf_part.gds: $(PART141)/route/sdf_part.odb
	mkdir -p $(PART141_ROUTED)
	$(PART141_FLOW_MAKE) do-finish do-gds
	for kind in odb def v sdc spef gds; do cp $(PART141_RESULTS)/6_final.$$kind $(PART141_ROUTED)/sdf_part.$$kind; done

# Sign-off's extractions of the routed layout, which the ECO times. Nets that the extraction finds
# open are listed for the ECO to route again. Any other failure stops here.
$(PART141_ROUTED)/rc/report.json: $(PART141_ROUTED)/sdf_part.gds
	rm -f $@
	signoff run signoff/sdf_part_141.toml -D build=$(PART141) -D stage=routed --only parasitics --out $(PART141_ROUTED)/rc \
	  > $(PART141_ROUTED)/rc.log 2>&1 || true
	cat $(PART141_ROUTED)/rc.log
	grep -q "\"$$(sha256sum $(PART141_ROUTED)/sdf_part.def | cut -c1-64)\"" $@
	for corner in slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C; do test -s $(PART141_ROUTED)/rc/parasitics/$$corner.spef; done
	! grep '^ *fail ' $(PART141_ROUTED)/rc.log | grep -v 'loaded nets have no or partial parasitics'
	sed -n 's/^ *fail slow_1p08V_125C: .*(unrouted or open?): //p' $(PART141_ROUTED)/rc.log | tr -d ' ' | tr ',' '\n' \
	  | sed '/^$$/d' > $(PART141_ROUTED)/rc/open_nets.txt
	echo "open nets for the ECO: $$(wc -l < $(PART141_ROUTED)/rc/open_nets.txt)"

# Release 1.2's mean register arrival on its final layout and extractions, the root trim's target
$(PART141)/root_target_final.txt: $(PART141_FLOW)/clock_root.tcl $(PART141_FLOW)/root_target.tcl
	$(call need_release_12)
	mkdir -p $(@D)
	PLATFORM_DIR=$(PLATFORM_DIR) PART_SRAM_LIB_DIR=$(abspath $(PART_LIB)) PART_SDC_FILE=$(abspath $(PART_SDC)) \
	  STAGE_ODB=$(PART)/final/sdf_part.odb TARGET_OUT=$@ PART141_FLOW_DIR=$(abspath $(PART141_FLOW)) \
	  TARGET_SPEF_SLOW=$(PART)/rc/parasitics/slow_1p08V_125C.spef TARGET_SPEF_FAST=$(PART)/rc/parasitics/fast_1p32V_m40C.spef \
	  $(FLOW_TOOL_VARS) $(PNR) $(PART141_FLOW)/root_target.tcl > $(PART141)/root_target_final.log 2>&1 \
	  || { tail -5 $(PART141)/root_target_final.log; exit 1; }
	cat $@

# ECO on the routed layout: the clock root trimmed to release 1.2's insertion, and hold repaired
# to the flow's margin on sign-off's extractions
PART141_ECO := $(PART141)/eco
PART141_ECO_VARS = PLATFORM_DIR=$(PLATFORM_DIR) PART_SRAM_LIB_DIR=$(abspath $(PART_LIB)) PART_SDC_FILE=$(abspath $(PART_SDC)) \
                  PART_BASE_FLOW=$(abspath $(PART_FLOW)) PART141_FLOW_DIR=$(abspath $(PART141_FLOW)) $(FLOW_TOOL_VARS) \
                  MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=Metal5 FASTROUTE_TCL=$(abspath $(PART_FLOW)/routing_layers.tcl) \
                  FILL_CELLS="sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1" PART_ECO_HOLD_MARGIN=0.07 PART_ECO_HOLD_CELL=sg13g2_dlygate4sd1_1 \
                  PART_ROOT_BUFFERS="sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16" \
                  PART_ROOT_DELAYS="sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1" \
                  PART_LANDING_TCL=$(abspath $(PART141_LANDING)) PART_SLOT_WIRES=$(abspath $(PART141_SLOT_WIRES)) \
                  PART_SLOT_OPEN="$(PART141_SLOT_OPEN)" PART_ROOT_WINDOW="$(PART141_ROOT_WINDOW)" \
                  PART_ROOT_REFERENCE="sg13g2_buf_1 sg13g2_dlygate4sd1_1" PART_ROOT_MAX_SLEW=0.15

$(PART141_ECO)/sdf_part.odb: $(PART141_ROUTED)/rc/report.json $(PART141)/root_target_final.txt $(PART141_FLOW)/eco.tcl \
                            $(PART141_FLOW)/clock_root.tcl $(PART141_LANDING) $(PART141_SLOT_WIRES) $(PART141_SETTINGS)
	rm -rf $(PART141_ECO)
	mkdir -p $(PART141_ECO)
	$(PART141_ECO_VARS) ECO_STEP=root ECO_START=$(PART141_ROUTED)/sdf_part.odb ECO_OUT=$(PART141_ECO) \
	  ECO_SPEF_SLOW=$(PART141_ROUTED)/rc/parasitics/slow_1p08V_125C.spef ECO_SPEF_FAST=$(PART141_ROUTED)/rc/parasitics/fast_1p32V_m40C.spef \
	  ECO_SPEF_TYP=$(PART141_ROUTED)/rc/parasitics/typ_1p20V_25C.spef \
	  PART_ROOT_TARGET="$$(cat $(PART141)/root_target_final.txt)" \
	  $(PNR) $(PART141_FLOW)/eco.tcl > $(PART141_ECO)/eco_root.log 2>&1 || { tail -20 $(PART141_ECO)/eco_root.log; exit 1; }
	cat $(PART141_ECO)/eco_root.txt
	$(PART141_ECO_VARS) ECO_STEP=hold ECO_START=$(PART141_ECO)/sdf_part_root.odb ECO_OUT=$(PART141_ECO) \
	  ECO_OPEN_NETS=$(PART141_ROUTED)/rc/open_nets.txt ECO_SPEF_FAST=$(PART141_ROUTED)/rc/parasitics/fast_1p32V_m40C.spef \
	  $(PNR) $(PART141_FLOW)/eco.tcl > $(PART141_ECO)/eco_hold.log 2>&1 || { tail -20 $(PART141_ECO)/eco_hold.log; rm -f $@; exit 1; }
	cat $(PART141_ECO)/eco_hold.txt
	test -s $@

eco-part-141: $(PART141_ECO)/sdf_part.odb

# Final views of the ECO in the stock flow's last steps, as a variant of its own
PART141_FINAL := $(PART141)/final
PART141_ECO_RESULTS := $(PART141_WORK)/results/ihp-sg13g2/sdf_part/eco

$(PART141_FINAL)/sdf_part.gds: $(PART141_ECO)/sdf_part.odb
	rm -rf $(PART141_ECO_RESULTS) $(PART141_FINAL)
	mkdir -p $(PART141_ECO_RESULTS) $(PART141_FINAL)
	cp $(PART141_ECO)/sdf_part.odb $(PART141_ECO_RESULTS)/6_1_fill.odb
	cp $(PART141_ROUTED)/sdf_part.sdc $(PART141_ECO_RESULTS)/6_1_fill.sdc
	cp $(PART141_ROUTED)/sdf_part.sdc $(PART141_ECO_RESULTS)/6_final.sdc
	$(PART141_FLOW_MAKE) FLOW_VARIANT=eco do-6_report do-gds
	for kind in odb v sdc spef; do cp $(PART141_ECO_RESULTS)/6_final.$$kind $(PART141_FINAL)/sdf_part.$$kind; done
	python3 scripts/def_wire_order.py $(PART141_ECO_RESULTS)/6_final.def $(PART141_FINAL)/sdf_part.def \
	  --nets $(PART141_ECO)/def_order_nets.txt
	QT_QPA_PLATFORM=offscreen PART_OUT=$(PART141_FINAL) $(OPENROAD) $(PART_FLOW)/picture.tcl > $(PART141_FINAL)/picture.log 2>&1
	QT_QPA_PLATFORM=offscreen PART_OUT=$(PART141_FINAL) $(OPENROAD) $(PART141_FLOW)/picture.tcl \
	  > $(PART141_FINAL)/picture_141.log 2>&1
	cp $(PART141_ECO_RESULTS)/6_final.gds $@

final-part-141: $(PART141_FINAL)/sdf_part.gds

# Sign-off's extractions of the final layout, and the views from them, one corner a session
$(PART141)/rc/report.json: $(PART141_FINAL)/sdf_part.gds
	rm -f $@
	signoff run signoff/sdf_part_141.toml -D build=$(PART141) --only parasitics --out $(PART141)/rc
	grep -q "\"$$(sha256sum $(PART141_FINAL)/sdf_part.def | cut -c1-64)\"" $@

$(PART141)/views/sdf_part.lef: $(PART141)/rc/report.json $(PART141_FLOW)/views.tcl
	mkdir -p $(@D)
	for entry in $(RC_CORNERS); do \
	  corner=$${entry%%:*}; \
	  PLATFORM_DIR=$(PLATFORM_DIR) PART_SRAM_LIB_DIR=$(abspath $(PART_LIB)) PART_SDC_FILE=$(abspath $(PART_SDC)) \
	    STAGE_ODB=$(PART141_FINAL)/sdf_part.odb STAGE_SPEF=$(PART141)/rc/parasitics/$${entry#*:}.spef \
	    VIEW_CORNER=$$corner VIEW_OUT=$(PART141)/views $(PNR) $(PART141_FLOW)/views.tcl > $(PART141)/views/$$corner.log 2>&1; \
	done
	test -s $(PART141)/views/sdf_part_slow.lib -a -s $(PART141)/views/sdf_part_typ.lib -a -s $(PART141)/views/sdf_part_fast.lib
	test -s $@

views-part-141: $(PART141)/views/sdf_part.lef

# The slot chains' wires of the final layout against release 1.2's: pins, wire encoding and shapes
.PHONY: slot-wires-141 test-slot-wires-141
$(PART141)/slot_wires_final.txt: $(PART141_FINAL)/sdf_part.gds
	STAGE_ODB=$(PART141_FINAL)/sdf_part.odb WIRES_OUT=$@ $(PNR) $(PART141_FLOW)/slot_wires_dump.tcl > $(@:.txt=.log) 2>&1 \
	  || { tail -5 $(@:.txt=.log); rm -f $@; exit 1; }

# $(1) release 1.2's dump, $(2) the dump to judge
same_slot_wires = test -s $(1) -a -s $(2) || { echo "FAIL: $(1) or $(2) is missing"; exit 1; }; \
  if cmp -s $(1) $(2); then echo "PASS: $$(wc -l < $(2)) slot chain nets keep release 1.2's pins and wires"; \
  else echo "FAIL: slot chain wires differ from release 1.2's on $$(diff $(1) $(2) | grep -c '^>') nets"; exit 1; fi

slot-wires-141: $(PART141)/slot_wires_final.txt
	$(call same_slot_wires,$(PART141_SLOT_WIRES),$<)

test-slot-wires-141: slot-wires-141
	mkdir -p $(PART141)/slot_wires_tests
	sed '1s/point \([0-9]*\) /point 1\1 /' $(PART141)/slot_wires_final.txt > $(PART141)/slot_wires_tests/moved.txt
	! cmp -s $(PART141)/slot_wires_final.txt $(PART141)/slot_wires_tests/moved.txt
	if ( $(call same_slot_wires,$(PART141_SLOT_WIRES),$(PART141)/slot_wires_tests/moved.txt) ) \
	  > $(PART141)/slot_wires_tests/moved.log 2>&1; then echo "FAIL: a moved wire point passed"; exit 1; fi
	grep -h '^FAIL: slot chain wires differ' $(PART141)/slot_wires_tests/moved.log
	echo "test-slot-wires-141: a moved wire point fails"
