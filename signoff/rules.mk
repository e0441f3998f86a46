# Checks of our own beside the sign-off command: flat timing, clock trees and partition utilization

FLAT ?= $(BUILD)/flat
FLAT_PART_DEF ?= $(BUILD)/sdf_part/final/sdf_part.def
FLAT_PART_LEF ?= $(BUILD)/sdf_part/views/sdf_part.lef
FLAT_TOP_DEF ?= $(BUILD)/sdf_top/final/sdf_top.def

# Each corner reads each level's extraction at that corner, as sign-off times it: maximum RC at the
# slow corner and minimum RC at the fast corner, from the sign-off command's extraction of the same
# layouts.
FLAT_PART_RC ?= $(BUILD)/sdf_part/rc
FLAT_TOP_RC ?= $(BUILD)/sdf_top/rc
FLAT_PART_SPEF_SLOW ?= $(FLAT_PART_RC)/parasitics/slow_1p08V_125C.spef
FLAT_PART_SPEF_FAST ?= $(FLAT_PART_RC)/parasitics/fast_1p32V_m40C.spef
FLAT_TOP_SPEF_SLOW ?= $(FLAT_TOP_RC)/parasitics/slow_1p08V_125C.spef
FLAT_TOP_SPEF_FAST ?= $(FLAT_TOP_RC)/parasitics/fast_1p32V_m40C.spef
FLAT_SPEFS = $(FLAT_PART_SPEF_SLOW) $(FLAT_PART_SPEF_FAST) $(if $(FLAT_TOP_DEF),$(FLAT_TOP_SPEF_SLOW) $(FLAT_TOP_SPEF_FAST))

# With FLAT_TOP_DEF empty, the clock checks run on the partition alone under its own constraints.
FLAT_SDC ?= $(if $(FLAT_TOP_DEF),constraints/sdf_top.sdc,constraints/sdf_part.sdc)
FLAT_NETLISTS := $(FLAT)/sdf_part.v $(if $(FLAT_TOP_DEF),$(FLAT)/sdf_top.v)
FLAT_VARS = PART_SRAM_LIB_DIR=$(abspath $(BUILD)/sdf_part/lib) FLAT_SDC=$(FLAT_SDC) \
            FLAT_PART_NETLIST=$(FLAT)/sdf_part.v FLAT_TOP_NETLIST=$(if $(FLAT_TOP_DEF),$(FLAT)/sdf_top.v)

.PHONY: flat-timing capture-timing clock-report clock-slew utilization-part

# Netlists with the antenna diodes, which the flow's final netlists leave out
$(FLAT)/sdf_part.v: $(FLAT_PART_DEF) signoff/flat_netlist.tcl
	mkdir -p $(@D)
	FLAT_DEF=$< FLAT_NETLIST=$@ $(PNR) signoff/flat_netlist.tcl > $(FLAT)/sdf_part_netlist.log 2>&1

$(FLAT)/sdf_top.v: $(FLAT_TOP_DEF) signoff/flat_netlist.tcl
	mkdir -p $(@D)
	FLAT_DEF=$< FLAT_LEFS=$(FLAT_PART_LEF) FLAT_NETLIST=$@ $(PNR) signoff/flat_netlist.tcl > $(FLAT)/sdf_top_netlist.log 2>&1

# $(1) script, $(2) output folder, $(3) modes, $(4) corners. Every session runs, and a failed one is
# listed in $(2)/failed, which the target checks last.
define flat_sessions
	rm -rf $(2)
	mkdir -p $(2)
	touch $(2)/failed
	for spef in $(FLAT_SPEFS); do \
	  if ! test -s $$spef; then echo "FAIL: corner extraction $$spef is missing"; exit 1; fi; \
	done
	for entry in $(FLAT_PART_RC):$(FLAT_PART_DEF) $(if $(FLAT_TOP_DEF),$(FLAT_TOP_RC):$(FLAT_TOP_DEF)); do \
	  report=$${entry%%:*}/report.json; \
	  if ! grep -q "\"$$(sha256sum $${entry#*:} | cut -c1-64)\"" $$report; then \
	    echo "FAIL: $$report was not run on $${entry#*:}, so its extractions are of another layout"; exit 1; \
	  fi; \
	done
	for mode in $(3); do \
	  for corner in $(4); do \
	    if test $$corner = slow; then \
	      spefs="FLAT_PART_SPEF=$(FLAT_PART_SPEF_SLOW) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF_SLOW)"; \
	    else \
	      spefs="FLAT_PART_SPEF=$(FLAT_PART_SPEF_FAST) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF_FAST)"; \
	    fi; \
	    env SIGNOFF_MODE=$$mode FLAT_CORNER=$$corner FLAT_OUT=$(2)/$${mode}_$$corner $(FLAT_VARS) $$spefs \
	      $(PNR) $(1) > $(2)/$${mode}_$$corner.log 2>&1 || echo $(2)/$${mode}_$$corner.log >> $(2)/failed; \
	  done; \
	done
endef

# $(1) output folder
define flat_verdict
	@if test -s $(1)/failed; then \
	  for log in $$(cat $(1)/failed); do echo "failed: $$log"; grep -h -e '^FAIL' -e '^Error' $$log | head -5; done; \
	  exit 1; \
	fi
endef

# $(1) output folder, $(2) modes: one line of figures for each session
define flat_table
	for mode in $(2); do \
	  for corner in slow fast; do \
	    summary=$(1)/$${mode}_$$corner.summary; \
	    if test -s $$summary; then \
	      awk -v mode=$$mode -v corner=$$corner '{ value[$$1] = $$2; slack[$$1] = $$2 + 0; path[$$1] = $$3 " " $$4 } \
	        END { worst = slack["setup_boundary"] <= slack["hold_boundary"] ? "setup_boundary" : "hold_boundary"; \
	              printf "%-6s %-6s %8s %9s %8s %9s  %s %s %s\n", mode, corner, value["setup_wns_ns"], value["setup_tns_ns"], \
	                     value["hold_wns_ns"], value["hold_tns_ns"], substr(worst, 1, length(worst) - 9), value[worst], path[worst] }' \
	        $$summary; \
	    else \
	      printf '%-6s %-6s no result\n' $$mode $$corner; \
	    fi; \
	  done; \
	done | tee $(1)/table.txt
endef

# $(1) output folder, $(2) modes: the worst path of each group across the partition edges
define flat_edges
	for mode in $(2); do \
	  for corner in slow fast; do \
	    report=$(1)/$${mode}_$$corner.crossings.rpt; \
	    test -s $$report || { echo "FAIL: $$report is missing"; exit 1; }; \
	    awk -v mode=$$mode -v corner=$$corner '/^[a-z_]+$$/ { group = $$1; next } \
	      $$1 == "max" || $$1 == "min" { key = group " " $$1; if (!(key in seen)) { seen[key] = 1; \
	        printf "%-6s %-6s %-12s %-5s %8s  %s %s %s\n", mode, corner, group, $$1 == "max" ? "setup" : "hold", $$2, $$3, $$4, $$5 } }' \
	      $$report; \
	  done; \
	done | tee $(1)/crossings.txt
endef

# Setup and hold across both levels, with a table of the four sessions
flat-timing: $(FLAT_NETLISTS)
	$(call flat_sessions,signoff/flat_timing.tcl,$(FLAT)/timing,func shift,slow fast)
	$(call flat_table,$(FLAT)/timing,func shift)
	$(call flat_edges,$(FLAT)/timing,func shift)
	$(call flat_verdict,$(FLAT)/timing)

# Mode capture across both levels. The clock crossings are listed under the capture exceptions and
# again with them lifted, which is what one tester edge on both clocks would give. That list is
# information and fails nothing, but every group must hold paths.
CAPTURE_OUT ?= $(FLAT)/capture

capture-timing: $(FLAT_NETLISTS)
	$(call flat_sessions,signoff/flat_timing.tcl,$(CAPTURE_OUT),capture,slow fast)
	$(call flat_table,$(CAPTURE_OUT),capture)
	$(call flat_edges,$(CAPTURE_OUT),capture)
	for corner in slow fast; do \
	  report=$(CAPTURE_OUT)/capture_$$corner.cdc.rpt; \
	  test -s $$report || { echo "FAIL: $$report is missing"; exit 1; }; \
	  awk -v corner=$$corner '{ key = $$1 " " $$2 " " $$3 " " $$4; if (!(key in seen)) { seen[key] = 1; \
	    printf "%-6s %-11s %-8s -> %-8s %-5s %8s  %s %s %s\n", corner, $$1, $$2, $$3, $$4, $$5, $$6, $$7, $$8 } }' \
	    $$report; \
	done | tee $(CAPTURE_OUT)/clock_crossings.txt
	$(call flat_verdict,$(CAPTURE_OUT))

# Insertion delay of every register clock pin by level, and the SRAM clocks
clock-report: $(FLAT_NETLISTS)
	$(call flat_sessions,signoff/clock_tree.tcl,$(FLAT)/clocks,func,slow fast)
	cat $(FLAT)/clocks/*.summary 2>/dev/null || true
	$(call flat_verdict,$(FLAT)/clocks)

# Slew at every clock tree pin, in each mode at each corner
clock-slew: $(FLAT_NETLISTS)
	$(call flat_sessions,signoff/clock_slew.tcl,$(FLAT)/slew,func shift,slow fast)
	cat $(FLAT)/slew/*.summary 2>/dev/null || true
	$(call flat_verdict,$(FLAT)/slew)

utilization-part:
	mkdir -p $(FLAT)
	UTILIZATION_DEF=$(FLAT_PART_DEF) UTILIZATION_OUT=$(FLAT)/utilization_part.txt \
	  $(PNR) signoff/utilization.tcl 2>&1 | tee $(FLAT)/utilization_part.log

# Supply feed points of the partition's IR drop, from the top's straps. The committed file must
# equal a fresh copy, so a change of the top's straps or the partition's pins shows here.
FEED_POINTS ?= signoff/sdf_part.feed.toml
.PHONY: feed-points feed-points-update test-feed-points

$(FLAT)/sdf_part.feed.toml: $(FLAT_PART_LEF) flow/sdf_top/config.mk flow/sdf_top/outline.tcl scripts/feed_points.tcl FORCE
	mkdir -p $(@D)
	tclsh scripts/feed_points.tcl $(FLAT_PART_LEF) flow/sdf_top/config.mk $@

feed-points: $(FLAT)/sdf_part.feed.toml
	@if cmp -s $< $(FEED_POINTS); then \
	  echo "feed points: $(FEED_POINTS) matches the top's straps"; \
	else \
	  diff $< $(FEED_POINTS) | head -10 || true; \
	  echo "FAIL: $(FEED_POINTS) differs from the feed points of the top's straps"; \
	  exit 1; \
	fi

feed-points-update: $(FLAT)/sdf_part.feed.toml
	cp $< signoff/sdf_part.feed.toml

# The comparison must fail on a file with one point moved.
test-feed-points: $(FLAT)/sdf_part.feed.toml
	mkdir -p $(FLAT)/test_feed
	sed '0,/"TopMetal1", [0-9.]*, [0-9.]*\]/s/\("TopMetal1", [0-9.]*, \)[0-9.]*\]/\1999.99]/' signoff/sdf_part.feed.toml \
	  > $(FLAT)/test_feed/moved.toml
	! cmp -s signoff/sdf_part.feed.toml $(FLAT)/test_feed/moved.toml
	if $(MAKE) --no-print-directory feed-points FEED_POINTS=$(FLAT)/test_feed/moved.toml > $(FLAT)/test_feed/moved.log 2>&1; then \
	  echo "FAIL: the feed point check passed a moved point"; exit 1; \
	fi
	grep -q '^FAIL: .* differs from the feed points' $(FLAT)/test_feed/moved.log
	echo "pass: a moved feed point fails the check"
	$(MAKE) --no-print-directory feed-points

-include tests/capture_timing.mk
