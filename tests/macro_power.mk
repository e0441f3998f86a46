# Partition power that the top's IR check loads, against the partition's sign-off

.PHONY: macro-power test-macro-power
MACRO_POWER_CHECK ?= python3 scripts/macro_power.py
MACRO_POWER_CONFIG ?= signoff/sdf_top.toml
MACRO_POWER_REPORT ?= $(BUILD)/signoff/sdf_part/report.json
MACRO_POWER_TESTS ?= $(BUILD)/test_macro_power

macro-power:
	$(MACRO_POWER_CHECK) $(MACRO_POWER_CONFIG) $(MACRO_POWER_REPORT)

# $(1) case, $(2) message, $(3) arguments
define macro_power_fails
	@echo "case $(1)"
	@if $(MACRO_POWER_CHECK) $(3) > $(MACRO_POWER_TESTS)/$(1).log 2>&1; then echo "FAIL: case $(1) passed"; exit 1; fi
	@grep -q '$(2)' $(MACRO_POWER_TESTS)/$(1).log || { cat $(MACRO_POWER_TESTS)/$(1).log; echo "FAIL: case $(1) failed without '$(2)'"; exit 1; }
	@grep -h '^FAIL' $(MACRO_POWER_TESTS)/$(1).log
endef

test-macro-power:
	rm -rf $(MACRO_POWER_TESTS)
	mkdir -p $(MACRO_POWER_TESTS)
	echo '{"figures": {"power_mw": 11.0}}' > $(MACRO_POWER_TESTS)/low.json
	echo '{"figures": {"power_mw": 13.0}}' > $(MACRO_POWER_TESTS)/high.json
	echo '{"figures": {}}' > $(MACRO_POWER_TESTS)/none.json
	grep -v 'macro_mw' $(MACRO_POWER_CONFIG) > $(MACRO_POWER_TESTS)/unstated.toml
	$(call macro_power_fails,partition_higher,under its sign-off power,$(MACRO_POWER_CONFIG) $(MACRO_POWER_TESTS)/high.json)
	$(call macro_power_fails,partition_lower,more than 2 % over,$(MACRO_POWER_CONFIG) $(MACRO_POWER_TESTS)/low.json)
	$(call macro_power_fails,no_figure,no power_mw figure,$(MACRO_POWER_CONFIG) $(MACRO_POWER_TESTS)/none.json)
	$(call macro_power_fails,unstated,states no power.macro_mw,$(MACRO_POWER_TESTS)/unstated.toml $(MACRO_POWER_TESTS)/high.json)
	@echo "the macro power check fails on all four bad inputs"
