# Checks of our own beside the sign-off command: flat timing, clock trees and partition utilization

FLAT ?= $(BUILD)/flat
FLAT_PART_DEF ?= $(BUILD)/sdf_part/final/sdf_part.def
FLAT_PART_LEF ?= $(BUILD)/sdf_part/views/sdf_part.lef
FLAT_TOP_DEF ?= $(BUILD)/sdf_top/final/sdf_top.def

# One extraction serves both corners unless a corner is given its own, such as the minimum and
# maximum RC extractions of a sign-off run.
FLAT_PART_SPEF ?= $(BUILD)/sdf_part/final/sdf_part.spef
FLAT_TOP_SPEF ?= $(BUILD)/sdf_top/final/sdf_top.spef
FLAT_PART_SPEF_SLOW ?= $(FLAT_PART_SPEF)
FLAT_PART_SPEF_FAST ?= $(FLAT_PART_SPEF)
FLAT_TOP_SPEF_SLOW ?= $(FLAT_TOP_SPEF)
FLAT_TOP_SPEF_FAST ?= $(FLAT_TOP_SPEF)

# With FLAT_TOP_DEF empty, the clock checks run on the partition alone under its own constraints.
FLAT_SDC ?= $(if $(FLAT_TOP_DEF),constraints/sdf_top.sdc,constraints/sdf_part.sdc)
FLAT_NETLISTS := $(FLAT)/sdf_part.v $(if $(FLAT_TOP_DEF),$(FLAT)/sdf_top.v)
FLAT_VARS = PART_SRAM_LIB_DIR=$(abspath $(BUILD)/sdf_part/lib) FLAT_SDC=$(FLAT_SDC) \
            FLAT_PART_NETLIST=$(FLAT)/sdf_part.v FLAT_TOP_NETLIST=$(if $(FLAT_TOP_DEF),$(FLAT)/sdf_top.v)

.PHONY: flat-timing clock-report clock-slew utilization-part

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

# Setup and hold across both levels, with a table of the four sessions
flat-timing: $(FLAT_NETLISTS)
	$(call flat_sessions,signoff/flat_timing.tcl,$(FLAT)/timing,func shift,slow fast)
	for mode in func shift; do \
	  for corner in slow fast; do \
	    summary=$(FLAT)/timing/$${mode}_$$corner.summary; \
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
	done | tee $(FLAT)/timing/table.txt
	$(call flat_verdict,$(FLAT)/timing)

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
