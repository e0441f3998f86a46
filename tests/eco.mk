# Release 1.3: our checks on the ECO's top layout and netlist, with the release 1.2 partition

.PHONY: eco-flat-timing eco-capture-timing eco-clock-report eco-clock-slew eco-scan-shift-top eco-reset-x-top \
        eco-lane-latency-netlist eco-current-density eco-power-window eco-class-table eco-test-checks
ECO_CHECKS ?= $(BUILD)/eco_checks
ECO_TESTS ?= $(BUILD)/eco_test_checks
ECO_TOP_DEF ?= $(ECO_FINAL)/sdf_top.def
ECO_TOP_NETLIST ?= $(ECO_FINAL)/sdf_top.v
ECO_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

# $(1) sign-off out folder, $(2) DEF that it must have judged
define eco_judged
	@test -s $(1)/report.json || { echo "FAIL: no sign-off report in $(1)"; exit 1; }
	@grep -q "\"$$(sha256sum $(2) | cut -c1-64)\"" $(1)/report.json \
	  || { echo "FAIL: $(1)/report.json was not run on $(2)"; exit 1; }
endef

# Flat timing and clock trees
ECO_FLAT_VARS = FLAT=$(ECO_CHECKS)/flat FLAT_TOP_DEF=$(ECO_TOP_DEF) FLAT_TOP_RC=$(ECO_SIGNOFF)

eco-flat-timing:
	$(ECO_MAKE) flat-timing $(ECO_FLAT_VARS)

eco-capture-timing:
	$(ECO_MAKE) capture-timing $(ECO_FLAT_VARS) CAPTURE_OUT=$(ECO_CHECKS)/flat/capture

eco-clock-report:
	$(ECO_MAKE) clock-report $(ECO_FLAT_VARS)

eco-clock-slew:
	$(ECO_MAKE) clock-slew $(ECO_FLAT_VARS)

# Simulations on the ECO's top netlist. The ECO leaves the scan chains as they are, so the top's
# chain lengths still come from the release 1.2 stitch report.
ECO_SIM_VARS = SIMS=$(ECO_CHECKS)/sims TOP_NETLIST=$(ECO_TOP_NETLIST)

eco-scan-shift-top:
	$(ECO_MAKE) scan-shift-top $(ECO_SIM_VARS)

eco-reset-x-top:
	$(ECO_MAKE) reset-x-top $(ECO_SIM_VARS)

eco-lane-latency-netlist:
	$(ECO_MAKE) lane-latency-netlist $(ECO_SIM_VARS)

# Current density from the ECO's own IR report
eco-current-density:
	$(call eco_judged,$(ECO_SIGNOFF),$(ECO_TOP_DEF))
	$(ECO_MAKE) current-density DENSITY_OUT=$(ECO_CHECKS)/current_density \
	  DENSITY_TOP_IR=$(ECO_SIGNOFF)/ir DENSITY_TOP_DEF=$(ECO_TOP_DEF)

# The ECO only wires up spare cells, and the top's own power at the window (typical corner) must
# stay within 0.05 mW of release 1.2's 5.726 mW. The class table's own targets still apply.
ECO_TOP_BASE_MW ?= 5.726
ECO_TOP_TOLERANCE_MW ?= 0.05

ECO_WINDOW_TABLE ?= $(ECO_CHECKS)/class_table/sdf_top.rst

eco-power-window:
	@test -s $(ECO_WINDOW_TABLE) || { echo "FAIL: no class table at $(ECO_WINDOW_TABLE)"; exit 1; }
	@awk -v base=$(ECO_TOP_BASE_MW) -v tolerance=$(ECO_TOP_TOLERANCE_MW) \
	  '$$1 == "total" && !seen { seen = 1; power = $$4 } \
	  END { if (!seen || power !~ /^[0-9]+\.[0-9]+$$/) { print "FAIL: no total power in $(ECO_WINDOW_TABLE)"; exit 1 } \
	        delta = power - base; met = delta <= tolerance + 1e-9 && -delta <= tolerance + 1e-9; \
	        printf "sdf_top power at the window %.3f mW, release 1.2 %.3f mW, tolerance %.3f mW: %s\n", \
	          power, base, tolerance, met ? "met" : "missed"; \
	        if (!met) { print "FAIL: sdf_top power moved by " delta " mW from release 1.2"; exit 1 } }' \
	  $(ECO_WINDOW_TABLE)

# The window is judged even where the class table misses a target of its own, such as the
# partition's, so that both verdicts show.
eco-class-table:
	$(call eco_judged,$(ECO_SIGNOFF),$(ECO_TOP_DEF))
	rm -rf $(ECO_CHECKS)/class_table
	status=0; \
	$(ECO_MAKE) class-table CLASS_TABLE_OUT=$(ECO_CHECKS)/class_table CLASS_TOP_DEF=$(ECO_TOP_DEF) \
	  CLASS_TOP_POWER=$(ECO_SIGNOFF)/power/instances.tsv || status=1; \
	$(ECO_MAKE) eco-power-window ECO_WINDOW_TABLE=$(ECO_CHECKS)/class_table/sdf_top.rst || status=1; \
	exit $$status

# Bad inputs of the checks above and of the hand-off's abstract compare
# $(1) case, $(2) message, $(3) command that must fail with it
define eco_fails
	@echo "case $(1)"
	@if ( $(3) ) > $(ECO_TESTS)/$(1).log 2>&1; then echo "FAIL: case $(1) passed"; exit 1; fi
	@grep -q '$(2)' $(ECO_TESTS)/$(1).log || { cat $(ECO_TESTS)/$(1).log; echo "FAIL: case $(1) failed without '$(2)'"; exit 1; }
	@grep -h -m 1 '^FAIL' $(ECO_TESTS)/$(1).log
endef

ECO_WINDOW_CASE = $(ECO_MAKE) eco-power-window ECO_WINDOW_TABLE=$(ECO_TESTS)/$(1).rst

# The clean window must pass first, or the failures below prove nothing.
eco-test-checks:
	$(ECO_MAKE) eco-power-window
	rm -rf $(ECO_TESTS)
	mkdir -p $(ECO_TESTS)
	$(call eco_fails,other_layout,was not run on,$(ECO_MAKE) eco-class-table ECO_SIGNOFF=$(BUILD)/signoff/sdf_top)
	$(call eco_fails,no_signoff,no sign-off report in,$(ECO_MAKE) eco-current-density ECO_SIGNOFF=$(ECO_TESTS)/none)

	awk -v power=$$(awk 'BEGIN { printf "%.3f", $(ECO_TOP_BASE_MW) + $(ECO_TOP_TOLERANCE_MW) + 0.002 }') \
	  '$$1 == "total" && !done { done = 1; $$4 = power } 1' $(ECO_CHECKS)/class_table/sdf_top.rst > $(ECO_TESTS)/over.rst
	$(call eco_fails,over,moved by,$(call ECO_WINDOW_CASE,over))
	awk -v power=$$(awk 'BEGIN { printf "%.3f", $(ECO_TOP_BASE_MW) - $(ECO_TOP_TOLERANCE_MW) - 0.002 }') \
	  '$$1 == "total" && !done { done = 1; $$4 = power } 1' $(ECO_CHECKS)/class_table/sdf_top.rst > $(ECO_TESTS)/under.rst
	$(call eco_fails,under,moved by,$(call ECO_WINDOW_CASE,under))
	grep -v '^total ' $(ECO_CHECKS)/class_table/sdf_top.rst > $(ECO_TESTS)/no_total.rst
	$(call eco_fails,no_total,no total power in,$(call ECO_WINDOW_CASE,no_total))

	awk '!done && $$1 == "RECT" { done = 1; $$2 += 10; $$4 += 10 } 1' $(TOP_VIEWS)/sdf_top.lef > $(ECO_TESTS)/moved_pin.lef
	! cmp -s $(TOP_VIEWS)/sdf_top.lef $(ECO_TESTS)/moved_pin.lef
	$(call eco_fails,moved_pin,differs from,$(call same_abstract,$(TOP_VIEWS)/sdf_top.lef,$(ECO_TESTS)/moved_pin.lef))
	@echo "eco-test-checks: every bad input failed"
