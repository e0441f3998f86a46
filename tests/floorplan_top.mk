# Floorplan and scan targets on the placed top

.PHONY: check-floorplan-top test-check-floorplan-top
TOP_PLACED := $(BUILD)/sdf_top/place
FLOORPLAN_TOP_LOG ?= $(TOP_PLACED)/check_floorplan_top.log
FLOORPLAN_TOP_TESTS ?= $(BUILD)/test_check_floorplan_top

check-floorplan-top: $(TOP_PLACED)/sdf_top.odb $(TOP_PLACED)/sdf_top.def
	TOP_DEF=$(TOP_PLACED)/sdf_top.def TOP_CONFIG=flow/sdf_top/config.mk TOP_FLOW_DIR=flow/sdf_top \
	  PART_LEF=$(PART_VIEWS)/sdf_part.lef $(OPENROAD) scripts/check_floorplan_top.tcl 2>&1 | tee $(FLOORPLAN_TOP_LOG)

# The spare cell faults follow the other cases, each planted in its own copy of the placed DEF.
SPARE_FAULTS_TOP := tests/cases/spare_faults_top.txt

test-check-floorplan-top: $(TOP_PLACED)/sdf_top.odb $(TOP_PLACED)/sdf_top.def $(SPARE_FAULTS_TOP)
	tests/check_floorplan_top.sh $(TOP_PLACED)/sdf_top.def flow/sdf_top/config.mk $(PART_VIEWS)/sdf_part.lef \
	  $(FLOORPLAN_TOP_TESTS)
	status=0; \
	while IFS='|' read -r name message edit; do \
	  case "$$name" in ''|'#'*) continue ;; esac; \
	  sed -e "$$edit" $(TOP_PLACED)/sdf_top.def > $(FLOORPLAN_TOP_TESTS)/$$name.def; \
	  if cmp -s $(TOP_PLACED)/sdf_top.def $(FLOORPLAN_TOP_TESTS)/$$name.def; then \
	    echo "FAIL: $$name: the edit changed nothing"; status=1; \
	  elif TOP_DEF=$(FLOORPLAN_TOP_TESTS)/$$name.def TOP_CONFIG=flow/sdf_top/config.mk TOP_FLOW_DIR=flow/sdf_top \
	       PART_LEF=$(PART_VIEWS)/sdf_part.lef $(OPENROAD) scripts/check_floorplan_top.tcl \
	       > $(FLOORPLAN_TOP_TESTS)/$$name.log 2>&1; then \
	    echo "FAIL: $$name: the check passed a broken floorplan"; status=1; \
	  elif grep -q "FAIL: .*$$message" $(FLOORPLAN_TOP_TESTS)/$$name.log; then \
	    echo "pass: $$name fails as it should"; \
	  else \
	    echo "FAIL: $$name: the check failed without naming the fault"; status=1; \
	  fi; \
	done < $(SPARE_FAULTS_TOP); \
	exit $$status

# The DEF carries no dont_touch, so the placement checks of each level hold the spare gates to it on the
# database. A copy with one spare gate released must fail them.
.PHONY: test-spare-hold
SPARE_HOLD_TESTS ?= $(BUILD)/test_spare_hold

test-spare-hold: $(PART)/place/sdf_part.odb $(TOP_PLACED)/sdf_top.odb tests/cases/spare_hold.tcl
	mkdir -p $(SPARE_HOLD_TESTS)/part $(SPARE_HOLD_TESTS)/top
	STAGE_ODB=$(PART)/place/sdf_part.odb OUT_ODB=$(SPARE_HOLD_TESTS)/part/3_place.odb \
	  $(PNR) tests/cases/spare_hold.tcl > $(SPARE_HOLD_TESTS)/part/plant.log 2>&1
	if PART_RESULTS=$(abspath $(SPARE_HOLD_TESTS)/part) PART_OUT=$(SPARE_HOLD_TESTS)/part/out SDC_FILE=$(abspath $(PART_SDC)) \
	   $(PNR) $(PART_FLOW)/place_checks.tcl > $(SPARE_HOLD_TESTS)/part/checks.log 2>&1; then \
	  echo "FAIL: the partition's placement checks passed a spare gate without dont_touch"; exit 1; \
	fi
	grep '^FAIL: spare cell spare_0_gate_0 (sg13g2_inv_1) is not dont_touch' $(SPARE_HOLD_TESTS)/part/checks.log
	STAGE_ODB=$(TOP_PLACED)/sdf_top.odb OUT_ODB=$(SPARE_HOLD_TESTS)/top/3_place.odb \
	  $(PNR) tests/cases/spare_hold.tcl > $(SPARE_HOLD_TESTS)/top/plant.log 2>&1
	if SIGNOFF_MODE=func $(TOP_CHECK_VARS) TOP_RESULTS=$(abspath $(SPARE_HOLD_TESTS)/top) TOP_OUT=$(SPARE_HOLD_TESTS)/top \
	   $(PNR) $(TOP_FLOW)/place_checks.tcl > $(SPARE_HOLD_TESTS)/top/checks.log 2>&1; then \
	  echo "FAIL: the top's placement checks passed a spare gate without dont_touch"; exit 1; \
	fi
	grep '^FAIL: spare cell spare_0_gate_0 (sg13g2_inv_1) is not dont_touch' $(SPARE_HOLD_TESTS)/top/checks.log
	@echo "pass: a spare gate without dont_touch fails the placement checks of both levels"
