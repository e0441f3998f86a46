# Floorplan and scan targets on the placed top

.PHONY: check-floorplan-top test-check-floorplan-top
TOP_PLACED := $(BUILD)/sdf_top/place
FLOORPLAN_TOP_LOG ?= $(TOP_PLACED)/check_floorplan_top.log
FLOORPLAN_TOP_TESTS ?= $(BUILD)/test_check_floorplan_top

check-floorplan-top: $(TOP_PLACED)/sdf_top.odb $(TOP_PLACED)/sdf_top.def
	TOP_DEF=$(TOP_PLACED)/sdf_top.def TOP_CONFIG=flow/sdf_top/config.mk TOP_FLOW_DIR=flow/sdf_top \
	  PART_LEF=$(PART_VIEWS)/sdf_part.lef $(OPENROAD) scripts/check_floorplan_top.tcl 2>&1 | tee $(FLOORPLAN_TOP_LOG)

test-check-floorplan-top: $(TOP_PLACED)/sdf_top.odb $(TOP_PLACED)/sdf_top.def
	tests/check_floorplan_top.sh $(TOP_PLACED)/sdf_top.def flow/sdf_top/config.mk $(PART_VIEWS)/sdf_part.lef \
	  $(FLOORPLAN_TOP_TESTS)
