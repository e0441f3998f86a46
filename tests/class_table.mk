# Power, placed cells and area by class, both levels

.PHONY: class-table test-class-table gate-activity
CLASS_TABLE_PYTHON ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)
CLASS_TABLE_SCRIPT ?= scripts/class_table.py
CLASS_TABLE_ROOT ?= $(BUILD)
CLASS_TABLE_OUT ?= $(BUILD)/class_table
CLASS_TABLE_TESTS ?= $(BUILD)/test_class_table
CLASS_PART_DEF ?= $(BUILD)/sdf_part/final/sdf_part.def
CLASS_PART_POWER ?= $(BUILD)/signoff/sdf_part/power/instances.tsv
CLASS_TOP_DEF ?= $(BUILD)/sdf_top/final/sdf_top.def
CLASS_TOP_POWER ?= $(BUILD)/signoff/sdf_top/power/instances.tsv
CLASS_PART_LEF ?= $(BUILD)/sdf_part/views/sdf_part.lef
# Power and cell targets at the typical corner over the workload's steady window. Each level and the
# design may exceed the release 1.1 layouts' power at the same window (run record "Release 1.1 at the
# steady window") only by the own power of their spare and decap cells.
# The top's second figure is what its new gates are expected to leave: 1.4 to 1.7 mW less at the
# window (run record "Clock gating of the top's slow registers, release 1.2"), so 6.5 mW with its own spare and decap cells.
CLASS_TARGETS ?= --baseline-mw sdf_part 11.6579 --baseline-mw sdf_top 7.7832 --baseline-mw sdf_top 6.5 \
                 --design-baseline-mw 54.4147 --max-design-cells 95000
CLASS_TABLE_RUN = $(CLASS_TABLE_PYTHON) $(CLASS_TABLE_SCRIPT) --lef-dir $(PLATFORM_DIR)/lef --root $(CLASS_TABLE_ROOT)

# Share of core clock edges that pass each clock gate at the workload
CLASS_PART_ACTIVITY ?= $(BUILD)/signoff/sdf_part/activity/activity.tcl
CLASS_TOP_ACTIVITY ?= $(BUILD)/signoff/sdf_top/activity/activity.tcl

gate-activity:
	mkdir -p $(CLASS_TABLE_OUT)
	$(CLASS_TABLE_PYTHON) scripts/gate_activity.py --root $(CLASS_TABLE_ROOT) --level sdf_part $(CLASS_PART_ACTIVITY) \
	  --level sdf_top $(CLASS_TOP_ACTIVITY) -o $(CLASS_TABLE_OUT)/gate_activity.rst
	cat $(CLASS_TABLE_OUT)/gate_activity.rst

# The cases name their inputs from /, so that inputs from another build folder are still read.
CLASS_TABLE_CASE = $(CLASS_TABLE_PYTHON) $(CLASS_TABLE_SCRIPT) --lef-dir $(PLATFORM_DIR)/lef --root /

class-table:
	mkdir -p $(CLASS_TABLE_OUT)
	$(CLASS_TABLE_RUN) --level sdf_part $(CLASS_PART_DEF) $(CLASS_PART_POWER) -o $(CLASS_TABLE_OUT)/sdf_part.rst
	$(CLASS_TABLE_RUN) --partition-lef $(CLASS_PART_LEF) --level sdf_top $(CLASS_TOP_DEF) $(CLASS_TOP_POWER) \
	  -o $(CLASS_TABLE_OUT)/sdf_top.rst
	cat $(CLASS_TABLE_OUT)/sdf_part.rst $(CLASS_TABLE_OUT)/sdf_top.rst
	$(CLASS_TABLE_RUN) --partition-lef $(CLASS_PART_LEF) --level sdf_part $(CLASS_PART_DEF) $(CLASS_PART_POWER) \
	  --level sdf_top $(CLASS_TOP_DEF) $(CLASS_TOP_POWER) $(CLASS_TARGETS) -o $(CLASS_TABLE_OUT)/design.rst \
	  || { cat $(CLASS_TABLE_OUT)/design.rst; exit 1; }
	sed -n '/^Targets/,$$p' $(CLASS_TABLE_OUT)/design.rst

comma := ,

# $(1) case, $(2) message the script must print, $(3) DEF, $(4) power report
define class_table_fails
	@echo "case $(1)"
	@if $(CLASS_TABLE_CASE) --level sdf_part $(3) $(4) -o $(CLASS_TABLE_TESTS)/$(1).rst 2>&1 \
	    | tee $(CLASS_TABLE_TESTS)/$(1).log; then \
	  echo "FAIL: case $(1) passed"; exit 1; fi
	@grep -q '$(2)' $(CLASS_TABLE_TESTS)/$(1).log || { echo "FAIL: case $(1) failed without '$(2)'"; exit 1; }
endef

# The clean partition must pass first, or the failures below prove nothing.
test-class-table:
	rm -rf $(CLASS_TABLE_TESTS)
	mkdir -p $(CLASS_TABLE_TESTS)
	$(CLASS_TABLE_CASE) --level sdf_part $(CLASS_PART_DEF) $(CLASS_PART_POWER) -o $(CLASS_TABLE_TESTS)/clean.rst

	$(call class_table_fails,missing_report,missing power report,$(CLASS_PART_DEF),$(CLASS_TABLE_TESTS)/none.tsv)

	awk -F'\t' 'NR > 1 && !done && $$2 !~ /fill/ {done = 1; print "dropped: " $$1 > "/dev/stderr"; next} 1' \
	  $(CLASS_PART_POWER) > $(CLASS_TABLE_TESTS)/dropped_row.tsv
	$(call class_table_fails,dropped_row,has no row in the power report,$(CLASS_PART_DEF),$(CLASS_TABLE_TESTS)/dropped_row.tsv)

	awk '/^COMPONENTS/ {inside = 1} inside && !done && $$1 == "-" && $$2 ~ /^_[0-9]+_$$/ \
	  {done = 1; print "recast: " $$2 " " $$3 > "/dev/stderr"; $$3 = "sg13g2_unknown_1"} 1' \
	  $(CLASS_PART_DEF) > $(CLASS_TABLE_TESTS)/unknown_cell.def
	$(call class_table_fails,unknown_cell,is in no LEF,$(CLASS_TABLE_TESTS)/unknown_cell.def,$(CLASS_PART_POWER))

	name=$$(awk -F'\t' '$$1 ~ /^rebuffer[0-9]+$$/ {print $$1; exit}' $(CLASS_PART_POWER)); \
	  test -n "$$name" || { echo "no repair buffer in $(CLASS_PART_POWER)"; exit 1; }; \
	  echo "renamed: $$name" >&2; \
	  sed -E "s/(^|[ (])$$name /\1stray_$$name /g" $(CLASS_PART_DEF) > $(CLASS_TABLE_TESTS)/unknown_name.def; \
	  sed -E "s/^$$name\t/stray_$$name\t/" $(CLASS_PART_POWER) > $(CLASS_TABLE_TESTS)/unknown_name.tsv
	$(call class_table_fails,unknown_name,no class for stray_,$(CLASS_TABLE_TESTS)/unknown_name.def,$(CLASS_TABLE_TESTS)/unknown_name.tsv)

	{ cat $(CLASS_PART_POWER); printf 'stray\tsg13g2_buf_1\t1.0e-6\n'; } > $(CLASS_TABLE_TESTS)/short_line.tsv
	$(call class_table_fails,short_line,unparsed line,$(CLASS_PART_DEF),$(CLASS_TABLE_TESTS)/short_line.tsv)
	$(call class_table_fails,target_missed,target missed: sdf_part power,$(CLASS_PART_DEF),$(CLASS_PART_POWER) \
	  --max-power-mw sdf_part 0.001)
	$(call class_table_fails,baseline_missed,target missed: sdf_part power (mW)$(comma) baseline,$(CLASS_PART_DEF),$(CLASS_PART_POWER) \
	  --baseline-mw sdf_part 0.001)
	sed '5s/.*/garbage line/' $(CLASS_PART_ACTIVITY) > $(CLASS_TABLE_TESTS)/bad_activity.tcl
	@if $(CLASS_TABLE_PYTHON) scripts/gate_activity.py --root / --level sdf_part $(CLASS_TABLE_TESTS)/bad_activity.tcl \
	    -o $(CLASS_TABLE_TESTS)/bad_activity.rst 2>&1 | tee $(CLASS_TABLE_TESTS)/bad_activity.log; then \
	  echo "FAIL: case bad_activity passed"; exit 1; fi
	@grep -q 'unparsed line 5' $(CLASS_TABLE_TESTS)/bad_activity.log
	@echo "test-class-table: every bad input failed"
