# Obstructions of the hand-off abstracts: the top blocks its whole outline, the partition keeps
# TopMetal1 open for the top's own wires

.PHONY: abstract-obstructions test-abstract-obstructions
ABSTRACT_CHECK ?= python3 scripts/abstract_obstructions.py
ABSTRACT_TOP_LEF ?= $(BUILD)/sdf_top/views/sdf_top.lef
ABSTRACT_PART_LEF ?= $(BUILD)/sdf_part/views/sdf_part.lef
ABSTRACT_TOP_LAYERS := Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2
ABSTRACT_TESTS ?= $(BUILD)/test_abstract

abstract-obstructions:
	$(ABSTRACT_CHECK) $(ABSTRACT_TOP_LEF) sdf_top --full $(ABSTRACT_TOP_LAYERS)
	$(ABSTRACT_CHECK) $(ABSTRACT_PART_LEF) sdf_part --open TopMetal1

# Each case must fail with its message: the detailed partition abstract held to the top's rule, the
# top's abstract held to the partition's, one layer's outline rectangle cut short, and a line that
# the check does not know.
define abstract_fails
	@echo "case $(1)"
	@if $(ABSTRACT_CHECK) $(2) > $(ABSTRACT_TESTS)/$(1).log 2>&1; then echo "FAIL: case $(1) passed"; exit 1; fi
	@grep -q '$(3)' $(ABSTRACT_TESTS)/$(1).log || { echo "FAIL: case $(1) failed without '$(3)'"; exit 1; }
	@grep -h '^FAIL' $(ABSTRACT_TESTS)/$(1).log | head -2
endef

test-abstract-obstructions: abstract-obstructions
	rm -rf $(ABSTRACT_TESTS)
	mkdir -p $(ABSTRACT_TESTS)
	$(call abstract_fails,part_as_top,$(ABSTRACT_PART_LEF) sdf_part --full TopMetal1,not blocked over the whole outline)
	$(call abstract_fails,top_as_part,$(ABSTRACT_TOP_LEF) sdf_top --open TopMetal1,is blocked over the whole outline)
	awk '/^    LAYER Metal3 ;/ { cut = 1 } cut && /RECT/ { sub(/RECT  0 0/, "RECT  0 1"); cut = 0 } 1' \
	  $(ABSTRACT_TOP_LEF) > $(ABSTRACT_TESTS)/metal3_short.lef
	$(call abstract_fails,metal3_short,$(ABSTRACT_TESTS)/metal3_short.lef sdf_top --full $(ABSTRACT_TOP_LAYERS),Metal3 of sdf_top is not blocked)
	sed '0,/^  OBS/s//  OBS\n    SPACING 0.2 ;/' $(ABSTRACT_TOP_LEF) > $(ABSTRACT_TESTS)/unknown_line.lef
	$(call abstract_fails,unknown_line,$(ABSTRACT_TESTS)/unknown_line.lef sdf_top --full $(ABSTRACT_TOP_LAYERS),unparsed OBS line)
	@echo "abstract obstruction checks fail on all four bad inputs"
