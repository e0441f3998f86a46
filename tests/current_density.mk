# Average DC current density of the supply grid, both levels

.PHONY: current-density test-current-density current-density-case
DENSITY_PYTHON ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)
DENSITY_SCRIPT ?= scripts/current_density.py
DENSITY_OUT ?= $(BUILD)/current_density
DENSITY_TESTS ?= $(BUILD)/test_current_density
DENSITY_CASE ?= tests/cases/current_density
DENSITY_LEF_DIR ?= $(PLATFORM_DIR)/lef
DENSITY_PART_IR ?= $(BUILD)/signoff/sdf_part/ir
DENSITY_PART_DEF ?= $(BUILD)/sdf_part/final/sdf_part.def
DENSITY_TOP_IR ?= $(BUILD)/signoff/sdf_top/ir
DENSITY_TOP_DEF ?= $(BUILD)/sdf_top/final/sdf_top.def
DENSITY_PART_LEF ?= $(BUILD)/sdf_part/views/sdf_part.lef
DENSITY_RUN = $(DENSITY_PYTHON) $(DENSITY_SCRIPT) --tech-lef $(DENSITY_LEF_DIR)/sg13g2_tech.lef \
              --lef $(DENSITY_LEF_DIR)/sg13g2_stdcell.lef

# Both levels run before the verdict, so that a failing partition still shows the top.
current-density:
	mkdir -p $(DENSITY_OUT)
	status=0; \
	$(DENSITY_RUN) $(addprefix --lef ,$(wildcard $(DENSITY_LEF_DIR)/RM_IHPSG13_1P_*.lef)) --level sdf_part \
	  --ir $(DENSITY_PART_IR) --def $(DENSITY_PART_DEF) --strap-layer TopMetal1 -o $(DENSITY_OUT)/sdf_part.txt \
	  || status=1; \
	$(DENSITY_RUN) --lef $(DENSITY_PART_LEF) --level sdf_top --ir $(DENSITY_TOP_IR) --def $(DENSITY_TOP_DEF) \
	  --strap-layer TopMetal2 -o $(DENSITY_OUT)/sdf_top.txt || status=1; \
	exit $$status

# The committed case, cut again from a level's sign-off output
DENSITY_CASE_WINDOW ?= 10 8 60 42
current-density-case:
	$(DENSITY_PYTHON) $(DENSITY_CASE)/cut_case.py --ir $(DENSITY_PART_IR) --def $(DENSITY_PART_DEF) \
	  --window $(DENSITY_CASE_WINDOW) --out $(DENSITY_CASE)

DENSITY_CASE_RUN = $(DENSITY_RUN) --level case --def $(DENSITY_CASE)/case.def

# $(1) case, $(2) message the script must print, $(3) IR folder, $(4) more options
define density_fails
	@echo "case $(1)"
	@if $(DENSITY_CASE_RUN) --ir $(3) $(4) -o $(DENSITY_TESTS)/$(1).txt > $(DENSITY_TESTS)/$(1).log 2>&1; then \
	  cat $(DENSITY_TESTS)/$(1).log; echo "FAIL: case $(1) passed"; exit 1; fi
	@grep -q '$(2)' $(DENSITY_TESTS)/$(1).log || { cat $(DENSITY_TESTS)/$(1).log; \
	  echo "FAIL: case $(1) failed without '$(2)'"; exit 1; }
	@grep -m 2 '^FAIL' $(DENSITY_TESTS)/$(1).log || true
endef

# $(1) case: a copy of the clean currents to spoil
define density_copy
	mkdir -p $(DENSITY_TESTS)/$(1)
	cp $(DENSITY_CASE)/VDD.current.csv $(DENSITY_CASE)/VSS.current.csv $(DENSITY_TESTS)/$(1)/
endef

# The clean case must pass first, or the failures below prove nothing.
test-current-density:
	rm -rf $(DENSITY_TESTS)
	mkdir -p $(DENSITY_TESTS)
	$(DENSITY_CASE_RUN) --ir $(DENSITY_CASE) -o $(DENSITY_TESTS)/clean.txt > $(DENSITY_TESTS)/clean.log
	tail -1 $(DENSITY_TESTS)/clean.log

	$(call density_copy,missing_file)
	rm $(DENSITY_TESTS)/missing_file/VSS.current.csv
	$(call density_fails,missing_file,missing VSS current report,$(DENSITY_TESTS)/missing_file)

	$(call density_copy,empty_file)
	: > $(DENSITY_TESTS)/empty_file/VDD.current.csv
	$(call density_fails,empty_file,missing VDD current report (absent or empty),$(DENSITY_TESTS)/empty_file)

	$(call density_copy,unparsed_line)
	echo 'Metal1,10.5600,15.1200,Metal1,14.4000' >> $(DENSITY_TESTS)/unparsed_line/VDD.current.csv
	$(call density_fails,unparsed_line,unparsed line,$(DENSITY_TESTS)/unparsed_line)

	$(call density_copy,unknown_layer)
	sed -i '0,/^Metal1,\(.*\),Metal1,/s//Metal9,\1,Metal9,/' $(DENSITY_TESTS)/unknown_layer/VSS.current.csv
	$(call density_fails,unknown_layer,unknown layer Metal9,$(DENSITY_TESTS)/unknown_layer)

	sed '/^LAYER Metal1$$/,/^END Metal1/{/DCCURRENTDENSITY/d}' $(DENSITY_LEF_DIR)/sg13g2_tech.lef \
	  > $(DENSITY_TESTS)/no_limit.lef
	$(call density_fails,no_limit,no DCCURRENTDENSITY AVERAGE for Metal1,$(DENSITY_CASE),\
	  --tech-lef $(DENSITY_TESTS)/no_limit.lef)

	$(call density_copy,over_limit)
	awk -F, -v OFS=, '!done && $$1 == "Metal1" && $$4 == "Metal1" {done = 1; $$7 = $$7 * 1e12} 1' \
	  $(DENSITY_CASE)/VDD.current.csv > $(DENSITY_TESTS)/over_limit/VDD.current.csv
	$(call density_fails,over_limit,on VDD Metal1 over 1 mA/um,$(DENSITY_TESTS)/over_limit)

	$(call density_copy,no_wire)
	awk -F, -v OFS=, '!done && $$1 == "Metal1" && $$4 == "Metal1" {done = 1; $$3 += 300; $$6 += 300} 1' \
	  $(DENSITY_CASE)/VSS.current.csv > $(DENSITY_TESTS)/no_wire/VSS.current.csv
	$(call density_fails,no_wire,no wire under the segment,$(DENSITY_TESTS)/no_wire)

	$(call density_copy,no_via)
	awk -F, -v OFS=, '!done && $$1 == "Metal1" && $$4 == "Metal2" {done = 1; $$2 += 30; $$5 += 30} 1' \
	  $(DENSITY_CASE)/VDD.current.csv > $(DENSITY_TESTS)/no_via/VDD.current.csv
	$(call density_fails,no_via,no via of the DEF within,$(DENSITY_TESTS)/no_via)
	@echo "test-current-density: every bad input failed"
