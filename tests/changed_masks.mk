# Changed masks of the metal-only ECO against the release 1.2 top

.PHONY: changed-masks test-changed-masks
MASKS_PYTHON ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)
MASKS_SCRIPT ?= scripts/changed_masks.py
MASKS_BASE ?= $(BUILD)/sdf_top/final/sdf_top.gds
MASKS_ECO ?= $(BUILD)/sdf_top_eco/final/sdf_top.gds
MASKS_OUT ?= $(BUILD)/sdf_top_eco/masks
MASKS_TIMEOUT ?= 1200
MASKS_RUN = timeout $(MASKS_TIMEOUT) $(MASKS_PYTHON) $(MASKS_SCRIPT) --top sdf_top --threads 4

# The ECO may change the drawn wires and vias of Metal1 to Metal4, and no pin or label.
MASKS_ALLOWED ?= Metal1.drawing Via1.drawing Metal2.drawing Via2.drawing Metal3.drawing Via3.drawing Metal4.drawing

changed-masks:
	mkdir -p $(MASKS_OUT)
	$(MASKS_RUN) $(MASKS_BASE) $(MASKS_ECO) --report $(MASKS_OUT)/changed_masks.txt --allow $(MASKS_ALLOWED)

MASKS_TESTS ?= $(BUILD)/test_changed_masks

# The cases are planted in a window of the release top, cut at run time, since no layout is committed.
MASKS_WINDOW ?= $(MASKS_TESTS)/sdf_top_window.gds
MASKS_WINDOW_BOX ?= 0 0 120 60
MASKS_CASE_TIMEOUT ?= 120

# $(1) case, $(2) exit status, $(3) line the report must hold, $(4) more options, $(5) input if not $(1).gds
define masks_case
	@status=0; timeout $(MASKS_CASE_TIMEOUT) $(MASKS_PYTHON) $(MASKS_SCRIPT) $(MASKS_WINDOW) \
	  $(MASKS_TESTS)/$(or $(5),$(1)).gds --top sdf_top --report $(MASKS_TESTS)/$(1).txt $(4) \
	  > $(MASKS_TESTS)/$(1).log 2>&1 || status=$$?; \
	if [ $$status -eq $(2) ] && grep -q '$(3)' $(MASKS_TESTS)/$(1).txt; then \
	  echo "case $(1): exit $$status, $$(grep -m 1 -E '^(PASS|FAIL)' $(MASKS_TESTS)/$(1).txt)"; \
	else \
	  cat $(MASKS_TESTS)/$(1).log; echo "MISS: case $(1) exited $$status, expected $(2) and '$(3)'"; \
	  echo $(1) >> $(MASKS_TESTS)/misses; \
	fi
endef

# Every case runs before the verdict, so that one miss does not hide the others.
test-changed-masks:
	rm -rf $(MASKS_TESTS)
	mkdir -p $(MASKS_TESTS)
	$(MASKS_PYTHON) tests/changed_masks_window.py --gds $(MASKS_BASE) --window $(MASKS_WINDOW_BOX) --out $(MASKS_WINDOW)
	$(MASKS_PYTHON) tests/changed_masks_plant.py --window $(MASKS_WINDOW) --out $(MASKS_TESTS)
	$(call masks_case,clean,0,^PASS: no layer changed$$)
	$(call masks_case,duplicate,0,^PASS: no layer changed$$)
	$(call masks_case,metal3,0,^PASS: changed layers Metal3.drawing$$)
	$(call masks_case,metal5,1,^FAIL: Metal5.drawing (67/0) differs)
	$(call masks_case,topmetal2,1,^FAIL: TopMetal2.drawing (134/0) differs)
	$(call masks_case,activ,1,^FAIL: Activ.drawing (1/0) differs)
	$(call masks_case,moved_cell,1,^FAIL: Activ.drawing (1/0) differs)
	$(call masks_case,label,1,^FAIL: TopMetal2.text (134/25) differs)
	$(call masks_case,unnamed,1,^FAIL: layer 255/0 has no name)
	$(call masks_case,renamed_top,1,^FAIL: .*renamed_top.gds has no cell sdf_top)
	$(call masks_case,truncated,1,^FAIL: RuntimeError: Unexpected end-of-file)
	$(call masks_case,absent,1,^FAIL: .*absent.gds is missing)
	$(call masks_case,metal5_allowed,0,^PASS: changed layers Metal5.drawing$$,--allow Metal5,metal5)
	@if [ -s $(MASKS_TESTS)/misses ]; then echo "FAIL: changed-masks cases missed: $$(tr '\n' ' ' < $(MASKS_TESTS)/misses)"; \
	  exit 1; fi
	@echo "PASS: every changed-masks case as expected"
