# Capture timing on bad inputs

.PHONY: test-capture-timing
CAPTURE_TESTS ?= $(BUILD)/test_capture_timing

# $(1) case, $(2) file that must hold $(3), $(4) make variables of the case
define capture_fails
	@echo "case $(1)"
	@if $(MAKE) --no-print-directory capture-timing CAPTURE_OUT=$(CAPTURE_TESTS)/$(1) $(4) \
	    > $(CAPTURE_TESTS)/$(1).log 2>&1; then \
	  echo "FAIL: case $(1) passed"; exit 1; fi
	@grep -q '$(3)' $(2) || { echo "FAIL: case $(1) failed without '$(3)' in $(2)"; exit 1; }
	@grep -h -m 2 '$(3)' $(2)
endef

# The clean run must pass first, or the failures below prove nothing.
test-capture-timing: $(FLAT_NETLISTS)
	rm -rf $(CAPTURE_TESTS)
	mkdir -p $(CAPTURE_TESTS)
	$(MAKE) --no-print-directory capture-timing CAPTURE_OUT=$(CAPTURE_TESTS)/clean > $(CAPTURE_TESTS)/clean.log 2>&1

	sed '/^set core_period/s/8\.51/2.0/' constraints/sdf_top.sdc > $(CAPTURE_TESTS)/short_period.sdc
	! cmp -s constraints/sdf_top.sdc $(CAPTURE_TESTS)/short_period.sdc
	$(call capture_fails,short_period,$(CAPTURE_TESTS)/short_period.log,^FAIL: negative slack in mode capture,FLAT_SDC=$(CAPTURE_TESTS)/short_period.sdc)
	$(call capture_fails,missing_spef,$(CAPTURE_TESTS)/missing_spef.log,^FAIL: corner extraction .* is missing,FLAT_TOP_SPEF_FAST=$(CAPTURE_TESTS)/none.spef)
	{ cat constraints/sdf_top.sdc; echo 'set_case_analysis 0 [get_ports ring_clk]'; } > $(CAPTURE_TESTS)/stuck_ring_clk.sdc
	$(call capture_fails,stuck_ring_clk,$(CAPTURE_TESTS)/stuck_ring_clk.log,^FAIL: no crossing path in capture,FLAT_SDC=$(CAPTURE_TESTS)/stuck_ring_clk.sdc)
	$(call capture_fails,no_session,$(CAPTURE_TESTS)/no_session/capture_slow.log,missing input FLAT_SDC,FLAT_SDC=$(CAPTURE_TESTS)/none.sdc)
	@echo "test-capture-timing: every bad input failed"
