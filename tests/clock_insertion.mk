# Clock insertion and slot chain delays of the release 1.4.1 partition against release 1.2

.PHONY: clock-insertion-141 clock-insertion-compare test-clock-insertion-141
PART141 ?= $(BUILD)/sdf_part_141
R12_PART ?= $(BUILD)/sdf_part
CLOCK_BOUND_NS ?= 0.014
CLOCK_OUT ?= $(BUILD)/r141_clock
CLOCK_SRAM_LIB_DIR ?= $(R12_PART)/lib
CLOCK_TIMEOUT ?= 300
CLOCK_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))
CLOCK_SPEF_slow := slow_1p08V_125C
CLOCK_SPEF_fast := fast_1p32V_m40C

# Slews at the partition pins in the release 1.3 top, from its flat clock slew report (mode func,
# sign-off extraction), read at the first cell on each pin's net. u_part3 takes core_clk and the
# three slots from the top's ladder. Each partition further west takes them from the chains of its
# east neighbour, one slot fewer each time.
CLOCK_SLEWS_slow := u_part3 {core_clk 0.093 core_clk_slot[2] 0.063 core_clk_slot[1] 0.157 core_clk_slot[0] 0.147} \
                    u_part2 {core_clk 0.043 core_clk_slot[1] 0.043 core_clk_slot[0] 0.042} \
                    u_part1 {core_clk 0.043 core_clk_slot[0] 0.042} \
                    u_part0 {core_clk 0.043}
CLOCK_SLEWS_fast := u_part3 {core_clk 0.039 core_clk_slot[2] 0.028 core_clk_slot[1] 0.063 core_clk_slot[0] 0.060} \
                    u_part2 {core_clk 0.020 core_clk_slot[1] 0.020 core_clk_slot[0] 0.019} \
                    u_part1 {core_clk 0.020 core_clk_slot[0] 0.019} \
                    u_part0 {core_clk 0.020}

# The chain delays are bounded by CLOCK_BOUND_NS and the mean insertion by the root's window at each
# corner (Kernite-SDF partition floorplan, section Release 1.4.1).
CLOCK_WINDOW ?= $(PART141_ROOT_WINDOW)

# The mean insertion and the chain delays are bounded. The spread, the SRAM clocks and the spare
# flip-flops are shown beside them, since release 1.4.1 takes the spares out of the balance.
CLOCK_BOUNDED := $(addsuffix .insertion,u_part3 u_part2 u_part1 u_part0) \
                 $(foreach edge,rise fall,u_part3.chain_slot2_$(edge) u_part3.chain_slot1_$(edge) \
                   u_part3.chain_slot0_$(edge) u_part2.chain_slot1_$(edge) u_part2.chain_slot0_$(edge) \
                   u_part1.chain_slot0_$(edge))

# $(1) partition build folder, $(2) report folder, $(3) corner
define clock_run
	@mkdir -p $(2)
	@for file in $(1)/final/sdf_part.odb $(1)/rc/parasitics/$(CLOCK_SPEF_$(3)).spef; do \
	  test -s $$file || { echo "FAIL: $$file is missing"; exit 1; }; \
	done
	@echo "clock insertion of $(1) at the $(3) corner"
	@timeout $(CLOCK_TIMEOUT) env PLATFORM_DIR=$(PLATFORM_DIR) PART_SRAM_LIB_DIR=$(abspath $(CLOCK_SRAM_LIB_DIR)) \
	  PART_SDC_FILE=$(abspath $(PART_SDC)) PART_ODB=$(1)/final/sdf_part.odb \
	  PART_SPEF=$(1)/rc/parasitics/$(CLOCK_SPEF_$(3)).spef CLOCK_CORNER=$(3) CLOCK_SLEWS='$(CLOCK_SLEWS_$(3))' \
	  REPORT_OUT=$(2)/$(3).txt $(PNR) scripts/clock_insertion.tcl > $(2)/$(3).log 2>&1 \
	  || { grep -m 3 -e '^Error' -e '^\[ERROR' $(2)/$(3).log; \
	       echo "FAIL: the clock insertion run of $(1) at the $(3) corner stopped, see $(2)/$(3).log"; exit 1; }
endef

# One session for each partition and corner
clock-insertion-141:
	rm -rf $(CLOCK_OUT)/release_1.2 $(CLOCK_OUT)/release_1.4.1
	$(call clock_run,$(R12_PART),$(CLOCK_OUT)/release_1.2,slow)
	$(call clock_run,$(R12_PART),$(CLOCK_OUT)/release_1.2,fast)
	$(call clock_run,$(PART141),$(CLOCK_OUT)/release_1.4.1,slow)
	$(call clock_run,$(PART141),$(CLOCK_OUT)/release_1.4.1,fast)
	@$(CLOCK_MAKE) clock-insertion-compare CLOCK_OUT=$(CLOCK_OUT)

CLOCK_REPORTS_12 = $(CLOCK_OUT)/release_1.2/slow.txt $(CLOCK_OUT)/release_1.2/fast.txt
CLOCK_REPORTS_141 = $(CLOCK_OUT)/release_1.4.1/slow.txt $(CLOCK_OUT)/release_1.4.1/fast.txt

# Every figure of either release and every bounded one must be in both.
clock-insertion-compare:
	@for file in $(CLOCK_REPORTS_12) $(CLOCK_REPORTS_141); do test -s $$file || { echo "FAIL: no clock report at $$file"; exit 1; }; done
	@awk -v bound=$(CLOCK_BOUND_NS) -v bounded='$(CLOCK_BOUNDED)' -v window='$(CLOCK_WINDOW)' ' \
	  BEGIN { if (split(window, limits, " ") != 6 || limits[1] != "slow" || limits[4] != "fast") { \
	            print "FAIL: the insertion window \"" window "\" is not slow LOW HIGH fast LOW HIGH"; bad = 1; exit 1 } \
	          low["slow"] = limits[2]; high["slow"] = limits[3]; low["fast"] = limits[5]; high["fast"] = limits[6] } \
	  NF != 3 || $$3 !~ /^-?[0-9]+\.[0-9]+$$/ { print "FAIL: unparsed line " FNR " of " FILENAME ": " $$0; bad = 1; next } \
	  { key = $$1 " " $$2 } \
	  (key, release) in value { print "FAIL: " $$1 " at the " $$2 " corner is given twice in " FILENAME; bad = 1; next } \
	  { value[key, release] = $$3; if (!(key in seen)) { seen[key]; order[++count] = key } } \
	  END { \
	    total = split(bounded, names, " "); \
	    for (i = 1; i <= total; i++) for (corner = 1; corner <= 2; corner++) { \
	      key = names[i] " " (corner == 1 ? "slow" : "fast"); judged[key]; \
	      if (!(key in seen)) { seen[key]; order[++count] = key } \
	    } \
	    printf "%-32s %-6s %11s %11s %10s  %s\n", "figure (ns)", "corner", "release 1.2", "release 1.4.1", "difference", "verdict"; \
	    for (i = 1; i <= count; i++) { \
	      key = order[i]; split(key, field, " "); \
	      absent = ""; \
	      if (!((key, "1.2") in value)) absent = "1.2"; \
	      if (!((key, "1.4.1") in value)) absent = absent (absent == "" ? "" : " and ") "1.4.1"; \
	      if (absent != "") { \
	        printf "%-32s %-6s %11s\n", field[1], field[2], "missing"; \
	        failures[++failed] = field[1] " at the " field[2] " corner is missing from release " absent; \
	        continue \
	      } \
	      difference = value[key, "1.4.1"] - value[key, "1.2"]; \
	      verdict = "info"; \
	      if (key in judged && field[1] ~ /[.]insertion$$/) { \
	        verdict = (difference >= low[field[2]] - 1e-9 && difference <= high[field[2]] + 1e-9) ? "met" : "missed"; \
	        if (verdict == "missed") \
	          failures[++failed] = sprintf("%s at the %s corner moved by %+.4f ns from release 1.2, outside its window %+.3f to %+.3f ns", \
	                                       field[1], field[2], difference, low[field[2]], high[field[2]]); \
	        else within++; \
	      } else if (key in judged) { \
	        verdict = (difference <= bound + 1e-9 && -difference <= bound + 1e-9) ? "met" : "missed"; \
	        if (verdict == "missed") \
	          failures[++failed] = sprintf("%s at the %s corner moved by %+.4f ns from release 1.2, beyond %.3f ns", \
	                                       field[1], field[2], difference, bound); \
	        else within++; \
	      } \
	      printf "%-32s %-6s %11.4f %11.4f %+10.4f  %s\n", field[1], field[2], value[key, "1.2"], value[key, "1.4.1"], \
	        difference, verdict; \
	    } \
	    for (i = 1; i <= failed; i++) print "FAIL: " failures[i]; \
	    if (bad || failed) exit 1; \
	    printf "PASS: %d bounded figures within %.3f ns of release 1.2 or the insertion window\n", within, bound \
	  }' release=1.2 $(CLOCK_REPORTS_12) release=1.4.1 $(CLOCK_REPORTS_141) \
	  | tee $(CLOCK_OUT)/compare.txt

# Bad inputs of the compare, on edited reports and on planted copies of the release 1.2 partition
CLOCK_TESTS ?= $(BUILD)/r141_clock/tests
CLOCK_CLEAN := $(CLOCK_TESTS)/clean

# $(1) case, $(2) line that its output must hold, $(3) command, $(4) fail or pass
define clock_case
	@status=0; ( $(3) ) > $(CLOCK_TESTS)/$(1).log 2>&1 || status=$$?; \
	if [ $$status -ne 0 ] && [ $(4) = pass ]; then \
	  tail -5 $(CLOCK_TESTS)/$(1).log; echo "MISS: case $(1) failed"; echo $(1) >> $(CLOCK_TESTS)/misses; \
	elif [ $$status -eq 0 ] && [ $(4) = fail ]; then \
	  echo "MISS: case $(1) passed"; echo $(1) >> $(CLOCK_TESTS)/misses; \
	elif ! grep -q '$(2)' $(CLOCK_TESTS)/$(1).log; then \
	  tail -5 $(CLOCK_TESTS)/$(1).log; echo "MISS: case $(1) gave no '$(2)'"; echo $(1) >> $(CLOCK_TESTS)/misses; \
	else \
	  echo "case $(1): exit $$status, $$(grep -m 1 '$(2)' $(CLOCK_TESTS)/$(1).log)"; \
	fi
endef

# $(1) case, $(2) awk program that edits the release 1.4.1 reports of the clean run
define clock_edit
	@mkdir -p $(CLOCK_TESTS)/$(1)
	@cp -r $(CLOCK_CLEAN)/release_1.2 $(CLOCK_CLEAN)/release_1.4.1 $(CLOCK_TESTS)/$(1)/
	@for corner in slow fast; do \
	  awk '$(2)' $(CLOCK_CLEAN)/release_1.4.1/$$corner.txt > $(CLOCK_TESTS)/$(1)/release_1.4.1/$$corner.txt; \
	done
endef

# $(1) case, $(2) Tcl line that changes the database as $$block (no commas). The copy keeps
# release 1.2's extraction.
define clock_plant
	@mkdir -p $(CLOCK_TESTS)/$(1)/part/final $(CLOCK_TESTS)/$(1)/part/rc/parasitics
	@ln -sf $(abspath $(R12_PART))/rc/parasitics/*.spef $(CLOCK_TESTS)/$(1)/part/rc/parasitics/
	@printf '%s\n' 'read_db $$::env(PLANT_FROM)' 'set block [ord::get_db_block]' '$(2)' 'write_db $$::env(PLANT_TO)' \
	  > $(CLOCK_TESTS)/$(1)/plant.tcl
	@PLANT_FROM=$(R12_PART)/final/sdf_part.odb PLANT_TO=$(CLOCK_TESTS)/$(1)/part/final/sdf_part.odb \
	  $(PNR) $(CLOCK_TESTS)/$(1)/plant.tcl > $(CLOCK_TESTS)/$(1)/plant.log 2>&1 \
	  || { tail -3 $(CLOCK_TESTS)/$(1)/plant.log; echo "MISS: case $(1) could not be planted"; echo $(1) >> $(CLOCK_TESTS)/misses; }
endef

# $(1) case, $(2) filter command that edits release 1.2's extraction of each corner
# The link is removed first, so that the filter never writes through it into release 1.2.
define clock_spef
	@mkdir -p $(CLOCK_TESTS)/$(1)/part/rc/parasitics
	@for corner in $(CLOCK_SPEF_slow) $(CLOCK_SPEF_fast); do \
	  rm -f $(CLOCK_TESTS)/$(1)/part/rc/parasitics/$$corner.spef; \
	  $(2) $(R12_PART)/rc/parasitics/$$corner.spef > $(CLOCK_TESTS)/$(1)/part/rc/parasitics/$$corner.spef; \
	done
endef

CLOCK_CASE_RUN = $(CLOCK_MAKE) clock-insertion-141 PART141=$(CLOCK_TESTS)/$(1)/part CLOCK_OUT=$(CLOCK_TESTS)/$(1)
CLOCK_CASE_COMPARE = $(CLOCK_MAKE) clock-insertion-compare CLOCK_OUT=$(CLOCK_TESTS)/$(1)

# The clean compare, release 1.2 on both sides, must pass with every difference 0 before the cases
# below prove anything. Every case runs before the verdict, so that one miss does not hide the others.
test-clock-insertion-141:
	rm -rf $(CLOCK_TESTS)
	mkdir -p $(CLOCK_TESTS)
	$(CLOCK_MAKE) clock-insertion-141 PART141=$(R12_PART) CLOCK_OUT=$(CLOCK_CLEAN)
	@awk 'NR > 1 && $$5 ~ /^[-+][0-9.]+$$/ && $$5 + 0 != 0 { print "FAIL: " $$1 " " $$2 " differs on the same partition"; bad = 1 } \
	  END { exit bad }' $(CLOCK_CLEAN)/compare.txt

	$(call clock_edit,moved_insertion,$$1 == "u_part3.insertion" && $$2 == "slow" { $$3 += 0.040 } 1)
	$(call clock_case,moved_insertion,^FAIL: u_part3.insertion at the slow corner moved by +0.0400 ns from release 1.2$(comma) outside,$(call CLOCK_CASE_COMPARE,moved_insertion),fail)
	$(call clock_edit,early_insertion,$$1 == "u_part0.insertion" && $$2 == "fast" { $$3 -= 0.045 } 1)
	$(call clock_case,early_insertion,^FAIL: u_part0.insertion at the fast corner moved by -0.0450,$(call CLOCK_CASE_COMPARE,early_insertion),fail)
	$(call clock_edit,window_edge,$$1 ~ /[.]insertion$$/ && $$2 == "fast" { $$3 += 0.016 } 1)
	$(call clock_case,window_edge,^PASS: 32 bounded figures,$(call CLOCK_CASE_COMPARE,window_edge),pass)
	$(call clock_case,bad_window,^FAIL: the insertion window,$(call CLOCK_CASE_COMPARE,window_edge) CLOCK_WINDOW="slow -0.05 0.04",fail)
	$(call clock_edit,moved_chain,$$1 == "u_part1.chain_slot0_fall" && $$2 == "fast" { $$3 -= 0.015 } 1)
	$(call clock_case,moved_chain,^FAIL: u_part1.chain_slot0_fall at the fast corner moved by -0.0150,$(call CLOCK_CASE_COMPARE,moved_chain),fail)
	$(call clock_edit,at_bound,$$1 == "u_part2.chain_slot1_rise" && $$2 == "slow" { $$3 += 0.014 } 1)
	$(call clock_case,at_bound,^PASS: 32 bounded figures,$(call CLOCK_CASE_COMPARE,at_bound),pass)
	$(call clock_edit,moved_spare,$$1 == "u_part3.spare" && $$2 == "slow" { $$3 += 0.050 } 1)
	$(call clock_case,moved_spare,^PASS: 32 bounded figures,$(call CLOCK_CASE_COMPARE,moved_spare),pass)
	$(call clock_edit,missing_figure,!($$1 == "u_part2.chain_slot0_rise" && $$2 == "fast"))
	$(call clock_case,missing_figure,^FAIL: u_part2.chain_slot0_rise at the fast corner is missing from release 1.4.1,$(call CLOCK_CASE_COMPARE,missing_figure),fail)
	$(call clock_edit,missing_sram,$$1 !~ /^u_part0.sram_u_blk1.u_lookup$$/)
	$(call clock_case,missing_sram,^FAIL: u_part0.sram_u_blk1.u_lookup at the slow corner is missing from release 1.4.1,$(call CLOCK_CASE_COMPARE,missing_sram),fail)
	$(call clock_edit,missing_both,$$1 != "u_part3.chain_slot2_fall")
	@for corner in slow fast; do grep -v '^u_part3.chain_slot2_fall ' $(CLOCK_CLEAN)/release_1.2/$$corner.txt \
	  > $(CLOCK_TESTS)/missing_both/release_1.2/$$corner.txt; done
	$(call clock_case,missing_both,^FAIL: u_part3.chain_slot2_fall at the slow corner is missing from release 1.2,$(call CLOCK_CASE_COMPARE,missing_both),fail)
	$(call clock_edit,unparsed,$$1 == "u_part3.insertion_max" { $$3 = "-INF" } 1)
	$(call clock_case,unparsed,^FAIL: unparsed line,$(call CLOCK_CASE_COMPARE,unparsed),fail)
	$(call clock_edit,twice,1; $$1 == "u_part1.insertion" { print })
	$(call clock_case,twice,^FAIL: u_part1.insertion at the slow corner is given twice,$(call CLOCK_CASE_COMPARE,twice),fail)
	$(call clock_edit,no_report,1)
	@rm $(CLOCK_TESTS)/no_report/release_1.4.1/fast.txt
	$(call clock_case,no_report,^FAIL: no clock report at,$(call CLOCK_CASE_COMPARE,no_report),fail)

	$(call clock_plant,swapped_chain,set inst [$$block findInst feedthrough_buffer_core_clk_slot_fwd_0__2]; \
	  $$inst setDoNotTouch 0; $$inst swapMaster [[ord::get_db] findMaster sg13g2_buf_2])
	$(call clock_case,swapped_chain,^FAIL: u_part3.chain_slot1_rise at the slow corner moved by,$(call CLOCK_CASE_RUN,swapped_chain),fail)
	$(call clock_plant,swapped_root,set inst [$$block findInst clkbuf_0_core_clk]; \
	  $$inst setDoNotTouch 0; $$inst swapMaster [[ord::get_db] findMaster sg13g2_inv_2])
	$(call clock_case,swapped_root,^FAIL: u_part3.insertion at the slow corner moved by,$(call CLOCK_CASE_RUN,swapped_root),fail)
	$(call clock_plant,broken_chain,set inst [$$block findInst feedthrough_buffer_core_clk_fwd_3]; \
	  $$inst setDoNotTouch 0; [$$block findNet core_clk_fwd] setDoNotTouch 0; [$$inst findITerm X] disconnect)
	$(call clock_case,broken_chain,core_clk_slot\[0\] starts no feedthrough chain,$(call CLOCK_CASE_RUN,broken_chain),fail)
	$(call clock_plant,missing_slot,[$$block findBTerm {core_clk_slot[2]}] rename spare_input)
	$(call clock_case,missing_slot,2 clock slot chains found,$(call CLOCK_CASE_RUN,missing_slot),fail)

	$(call clock_plant,lost_clock,[$$block findInst spare_0_flop_0] rename unbalanced_flop)
	$(call clock_spef,lost_clock,sed 's/ spare_0_flop_0$$/ unbalanced_flop/')
	$(call clock_case,lost_clock,registers and SRAM clock pins have no core_clk arrival,$(call CLOCK_CASE_RUN,lost_clock),fail)
	$(call clock_plant,no_spares,foreach inst [$$block getInsts] { \
	  if {[string match spare_*_flop_* [$$inst getName]]} { $$inst rename kept_[$$inst getName] } })
	$(call clock_spef,no_spares,sed 's/ \(spare_[0-9]*_flop_[0-9]*\)$$/ kept_\1/')
	$(call clock_case,no_spares,core_clk lacks registers. SRAM clock pins or spare flip-flops,$(call CLOCK_CASE_RUN,no_spares),fail)
	@mkdir -p $(CLOCK_TESTS)/bare_wire/part/final
	@ln -sfn $(abspath $(R12_PART))/final/sdf_part.odb $(CLOCK_TESTS)/bare_wire/part/final/sdf_part.odb
	$(call clock_spef,bare_wire,awk '$$2 == "feedthrough_core_clk_fwd_1" && $$1 ~ /^\*[0-9]+$$/ { id = $$1 } \
	  /^\*D_NET / { skip = $$2 == id } !skip; /^\*END/ { skip = 0 }')
	$(call clock_case,bare_wire,drivers of nets have no parasitics,$(call CLOCK_CASE_RUN,bare_wire),fail)

	@mkdir -p $(CLOCK_TESTS)/constant_slot
	@{ cat $(PART_SDC); echo 'set_case_analysis 0 [get_ports {core_clk_slot[0]}]'; } > $(CLOCK_TESTS)/constant_slot/sdf_part.sdc
	$(call clock_case,constant_slot,no rise path from core_clk_slot\[0\] to core_clk_fwd,$(call CLOCK_CASE_RUN,constant_slot) \
	  PART141=$(R12_PART) PART_SDC=$(CLOCK_TESTS)/constant_slot/sdf_part.sdc,fail)
	$(call clock_case,stray_port,case u_part0 gives a slew at ring_clk,$(call CLOCK_CASE_RUN,stray_port) PART141=$(R12_PART) \
	  'CLOCK_SLEWS_fast=u_part0 {core_clk 0.020 ring_clk 0.040}',fail)
	@mkdir -p $(CLOCK_TESTS)/no_database/part
	$(call clock_case,no_database,^FAIL: .*/final/sdf_part.odb is missing,$(call CLOCK_CASE_RUN,no_database),fail)

	@if [ -s $(CLOCK_TESTS)/misses ]; then echo "FAIL: clock insertion cases missed: $$(tr '\n' ' ' < $(CLOCK_TESTS)/misses)"; \
	  exit 1; fi
	@echo "PASS: every clock insertion case as expected"
