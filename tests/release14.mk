# Release 1.4: our checks on the rebuilt partition under the release 1.3 top

.PHONY: r14-flat-timing r14-capture-timing r14-clock-report r14-clock-slew r14-scan-shift-part r14-scan-shift-top \
        r14-reset-x-part r14-reset-x-top r14-lane-latency-netlist r14-epoch-rebase r14-current-density \
        r14-class-table r14-power-window r14-power-corners r14-utilization-part r14-feed-points r14-decap \
        r14-test-checks
R14_CHECKS ?= $(BUILD)/r14_checks
R14_TESTS ?= $(R14_CHECKS)/test_checks
PART14 ?= $(BUILD)/sdf_part_14
R14_PART_SIGNOFF ?= $(BUILD)/signoff/sdf_part_14
R14_TOP_DEF ?= $(BUILD)/sdf_top_14/final/sdf_top.def
R14_TOP_NETLIST ?= $(BUILD)/sdf_top_eco/final/sdf_top.v
R14_TOP_SIGNOFF ?= $(BUILD)/signoff/sdf_top_14
R14_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

R14_PART_DEF = $(PART14)/final/sdf_part.def
R14_PART_NETLIST = $(PART14)/final/sdf_part.v
R14_PART_LEF = $(PART14)/views/sdf_part.lef
R14_PART_RC ?= $(PART14)/rc
R14_PART_STITCH_LOG ?= $(PART14)/flow/logs/ihp-sg13g2/sdf_part/base/3_3_place_gp.log

# partition files that the top's sign-off run must have read
R14_PART_VIEWS = $(R14_PART_LEF) $(addprefix $(PART14)/views/sdf_part_,slow.lib typ.lib fast.lib) \
                 $(PART14)/final/sdf_part.gds

# $(1) sign-off or extraction folder, $(2) files whose hashes its report must hold
define r14_judged
	@test -s $(1)/report.json || { echo "FAIL: no sign-off report in $(1)"; exit 1; }
	@for file in $(2); do \
	  test -s $$file || { echo "FAIL: $$file is missing"; exit 1; }; \
	  grep -q "\"$$(sha256sum $$file | cut -c1-64)\"" $(1)/report.json \
	    || { echo "FAIL: $(1)/report.json was not run on $$file"; exit 1; }; \
	done
endef

# The top's layout is release 1.3's, but its sign-off run must be the one with the new partition in it.
define r14_signoff_runs
	$(call r14_judged,$(R14_PART_SIGNOFF),$(R14_PART_DEF))
	$(call r14_judged,$(R14_TOP_SIGNOFF),$(R14_TOP_DEF) $(R14_PART_VIEWS))
endef

# Flat timing and clock trees
R14_FLAT_VARS = FLAT=$(R14_CHECKS)/flat FLAT_PART_DEF=$(R14_PART_DEF) FLAT_PART_LEF=$(R14_PART_LEF) \
                FLAT_PART_RC=$(R14_PART_RC) FLAT_TOP_DEF=$(R14_TOP_DEF) FLAT_TOP_RC=$(R14_TOP_SIGNOFF)

r14-flat-timing:
	$(R14_MAKE) flat-timing $(R14_FLAT_VARS)

r14-capture-timing:
	$(R14_MAKE) capture-timing $(R14_FLAT_VARS) CAPTURE_OUT=$(R14_CHECKS)/flat/capture

r14-clock-report:
	$(R14_MAKE) clock-report $(R14_FLAT_VARS)

r14-clock-slew:
	$(R14_MAKE) clock-slew $(R14_FLAT_VARS)

# Simulations on the netlists. The top keeps release 1.2's chains of its own, so the top's stitch
# report is still release 1.2's, and each partition's share comes from the new partition's report.
R14_SIM_VARS = SIMS=$(R14_CHECKS)/sims PART_NETLIST=$(R14_PART_NETLIST) PART_STITCH_LOG=$(R14_PART_STITCH_LOG) \
               TOP_NETLIST=$(R14_TOP_NETLIST)

r14-scan-shift-part:
	$(R14_MAKE) scan-shift-part $(R14_SIM_VARS)

r14-scan-shift-top:
	$(R14_MAKE) scan-shift-top $(R14_SIM_VARS)

r14-reset-x-part:
	$(R14_MAKE) reset-x-part $(R14_SIM_VARS)

r14-reset-x-top:
	$(R14_MAKE) reset-x-top $(R14_SIM_VARS)

r14-lane-latency-netlist:
	$(R14_MAKE) lane-latency-netlist $(R14_SIM_VARS)

# The rebase run on the release 1.3 top with the new partition must pass, as release 1.3 does.
r14-epoch-rebase: eco
	$(R14_MAKE) epoch-rebase-run SIMS=$(R14_CHECKS)/sims REBASE_NAME=netlist_1p4 \
	  REBASE_DESIGN="$(R14_TOP_NETLIST) $(R14_PART_NETLIST)" REBASE_EXPECT=PASS

# Current density from both levels' IR results
r14-current-density:
	$(r14_signoff_runs)
	$(R14_MAKE) current-density DENSITY_OUT=$(R14_CHECKS)/current_density \
	  DENSITY_PART_IR=$(R14_PART_SIGNOFF)/ir DENSITY_PART_DEF=$(R14_PART_DEF) DENSITY_PART_LEF=$(R14_PART_LEF) \
	  DENSITY_TOP_IR=$(R14_TOP_SIGNOFF)/ir DENSITY_TOP_DEF=$(R14_TOP_DEF)

# The partition's limit in the class table is its baseline plus the power of its own spare and decap
# cells, so it moves with the new spare sets. The partition must also stay under 11.721 mW, the limit
# that release 1.2's spares and decap gave. Every row must pass.
R14_PART_MAX_MW ?= 11.721
R14_CLASS_TARGETS ?= $(CLASS_TARGETS) --max-power-mw sdf_part $(R14_PART_MAX_MW)

# The top's own power at the window (typical corner) must stay within 0.05 mW of release 1.3's
# 5.728 mW, from a class table made from this top's DEF and power report.
R14_TOP_BASE_MW ?= 5.728
R14_TOP_TOLERANCE_MW ?= 0.05
R14_WINDOW_TABLE ?= $(R14_CHECKS)/class_table/sdf_top.rst
R14_WINDOW_POWER ?= $(R14_TOP_SIGNOFF)/power/instances.tsv

r14-power-window:
	@test -s $(R14_WINDOW_TABLE) || { echo "FAIL: no class table at $(R14_WINDOW_TABLE)"; exit 1; }
	@test -s $(R14_WINDOW_POWER) || { echo "FAIL: no power report at $(R14_WINDOW_POWER)"; exit 1; }
	@grep -q "^sdf_top (DEF $$(sha256sum $(R14_TOP_DEF) | cut -c1-12), power $$(sha256sum $(R14_WINDOW_POWER) | cut -c1-12)," \
	  $(R14_WINDOW_TABLE) || { echo "FAIL: $(R14_WINDOW_TABLE) was not made from $(R14_TOP_DEF) and $(R14_WINDOW_POWER)"; exit 1; }
	@awk -v base=$(R14_TOP_BASE_MW) -v tolerance=$(R14_TOP_TOLERANCE_MW) \
	  '$$1 == "total" && power == "" { power = $$4 } \
	  END { if (power !~ /^[0-9]+\.[0-9]+$$/) { print "FAIL: no total power in $(R14_WINDOW_TABLE)"; exit 1 } \
	        delta = power - base; met = delta <= tolerance + 1e-9 && -delta <= tolerance + 1e-9; \
	        printf "sdf_top power at the window %.3f mW, release 1.3 %.3f mW, tolerance %.3f mW: %s\n", \
	          power, base, tolerance, met ? "met" : "missed"; \
	        if (!met) { printf "FAIL: sdf_top power moved by %+.3f mW from release 1.3\n", delta; exit 1 } }' \
	  $(R14_WINDOW_TABLE)

# The window is judged even where a class table row misses, so that both verdicts show.
r14-class-table:
	$(r14_signoff_runs)
	rm -rf $(R14_CHECKS)/class_table
	status=0; \
	$(R14_MAKE) class-table CLASS_TABLE_OUT=$(R14_CHECKS)/class_table CLASS_PART_DEF=$(R14_PART_DEF) \
	  CLASS_PART_POWER=$(R14_PART_SIGNOFF)/power/instances.tsv CLASS_PART_LEF=$(R14_PART_LEF) \
	  CLASS_TOP_DEF=$(R14_TOP_DEF) CLASS_TOP_POWER=$(R14_TOP_SIGNOFF)/power/instances.tsv \
	  CLASS_TARGETS="$(R14_CLASS_TARGETS)" || status=1; \
	$(R14_MAKE) r14-power-window R14_WINDOW_TABLE=$(R14_CHECKS)/class_table/sdf_top.rst || status=1; \
	exit $$status

# Power at three corners, each level with its own extraction and sign-off activity
r14-power-corners:
	$(r14_signoff_runs)
	$(call r14_judged,$(R14_PART_RC),$(R14_PART_DEF))
	$(R14_MAKE) power-corners POWER_CORNERS_OUT=$(R14_CHECKS)/power_corners \
	  POWER_PART_DEF=$(R14_PART_DEF) POWER_PART_SIGNOFF=$(R14_PART_SIGNOFF) POWER_PART_RC=$(R14_PART_RC) \
	  POWER_PART_VIEWS=$(PART14)/views POWER_TOP_DEF=$(R14_TOP_DEF) POWER_TOP_SIGNOFF=$(R14_TOP_SIGNOFF) \
	  POWER_TOP_RC=$(R14_TOP_SIGNOFF)

# Partition utilization
r14-utilization-part:
	$(R14_MAKE) utilization-part FLAT=$(R14_CHECKS)/flat FLAT_PART_DEF=$(R14_PART_DEF)

# The abstract is a target of the partition's flow, which make would otherwise run, in whatever folder
# PART14 names, when the abstract looks older than its extraction. It is held old (-o) and read as it is.
r14-feed-points:
	@test -s $(R14_PART_LEF) || { echo "FAIL: no abstract at $(R14_PART_LEF)"; exit 1; }
	$(R14_MAKE) feed-points -o $(R14_PART_LEF) FLAT=$(R14_CHECKS)/flat FLAT_PART_LEF=$(R14_PART_LEF)

# Decap on planted faults. test-decap-part reads the routed layout from $(PART)/route, and the top's
# case reads release 1.2's routed top, whose cells the release 1.3 ECO keeps, with the new abstract.
r14-decap:
	$(R14_MAKE) test-decap-part PART=$(PART14) DECAP_TESTS=$(R14_CHECKS)/decap
	$(R14_MAKE) test-decap-top PART_VIEWS=$(PART14)/views DECAP_TESTS=$(R14_CHECKS)/decap

# Bad inputs of the checks above. Each case writes under its own folder, and a miss is noted while
# the other cases go on.
# $(1) case, $(2) message, $(3) command that must fail with it
define r14_fails
	@if ( $(3) ) > $(R14_TESTS)/$(1).log 2>&1; then \
	  echo "MISS: case $(1) passed"; echo $(1) >> $(R14_TESTS)/misses; \
	elif grep -q '$(2)' $(R14_TESTS)/$(1).log; then \
	  echo "case $(1): $$(grep -h -m 1 '$(2)' $(R14_TESTS)/$(1).log)"; \
	else \
	  tail -5 $(R14_TESTS)/$(1).log; echo "MISS: case $(1) failed without '$(2)'"; echo $(1) >> $(R14_TESTS)/misses; \
	fi
endef

R14_CASE = $(R14_MAKE) $(2) R14_CHECKS=$(R14_TESTS)/$(1)
R14_WINDOW_CASE = $(R14_MAKE) r14-power-window R14_WINDOW_TABLE=$(R14_TESTS)/$(1).rst
R14_ZERO_HASH := 0000000000000000000000000000000000000000000000000000000000000000

# $(1) planted run folder, $(2) file whose hash its report loses
define r14_plant_report
	mkdir -p $(1)
	sed "s/$$(sha256sum $(2) | cut -c1-64)/$(R14_ZERO_HASH)/" $(R14_TOP_SIGNOFF)/report.json > $(1)/report.json
	! cmp -s $(R14_TOP_SIGNOFF)/report.json $(1)/report.json
endef

# The clean window must pass first, or the failures below prove nothing.
r14-test-checks:
	$(R14_MAKE) r14-power-window
	rm -rf $(R14_TESTS)
	mkdir -p $(R14_TESTS)

	$(call r14_fails,no_table,no class table at,$(call R14_WINDOW_CASE,none))
	awk -v power=$$(awk 'BEGIN { printf "%.3f", $(R14_TOP_BASE_MW) + $(R14_TOP_TOLERANCE_MW) + 0.002 }') \
	  '$$1 == "total" && !done { done = 1; $$4 = power } 1' $(R14_WINDOW_TABLE) > $(R14_TESTS)/over.rst
	$(call r14_fails,over,moved by,$(call R14_WINDOW_CASE,over))
	awk -v power=$$(awk 'BEGIN { printf "%.3f", $(R14_TOP_BASE_MW) - $(R14_TOP_TOLERANCE_MW) - 0.002 }') \
	  '$$1 == "total" && !done { done = 1; $$4 = power } 1' $(R14_WINDOW_TABLE) > $(R14_TESTS)/under.rst
	$(call r14_fails,under,moved by,$(call R14_WINDOW_CASE,under))
	grep -v '^total ' $(R14_WINDOW_TABLE) > $(R14_TESTS)/no_total.rst
	$(call r14_fails,no_total,no total power in,$(call R14_WINDOW_CASE,no_total))
	sed '/^sdf_top (/s/power [0-9a-f]\{12\}/power 000000000000/' $(R14_WINDOW_TABLE) > $(R14_TESTS)/other_report.rst
	! cmp -s $(R14_WINDOW_TABLE) $(R14_TESTS)/other_report.rst
	$(call r14_fails,other_report,was not made from,$(call R14_WINDOW_CASE,other_report))

	$(call r14_fails,no_signoff,no sign-off report in,$(call R14_CASE,no_signoff,r14-current-density \
	  R14_PART_SIGNOFF=$(R14_TESTS)/none))
	$(call r14_fails,no_partition,sdf_part.def is missing,$(call R14_CASE,no_partition,r14-current-density \
	  PART14=$(R14_TESTS)/none))
	$(call r14_fails,no_abstract,no abstract at,$(call R14_CASE,no_abstract,r14-feed-points PART14=$(R14_TESTS)/none))
	$(call r14_fails,part_other_layout,was not run on .*sdf_part.def,$(call R14_CASE,part_other_layout,r14-current-density \
	  R14_PART_SIGNOFF=$(R14_TOP_SIGNOFF)))
	$(call r14_plant_report,$(R14_TESTS)/top_other_layout/run,$(R14_TOP_DEF))
	$(call r14_fails,top_other_layout,was not run on .*sdf_top.def,$(call R14_CASE,top_other_layout,r14-class-table \
	  R14_TOP_SIGNOFF=$(R14_TESTS)/top_other_layout/run))
	$(call r14_plant_report,$(R14_TESTS)/other_partition/run,$(PART14)/views/sdf_part_slow.lib)
	$(call r14_fails,other_partition,was not run on .*sdf_part_slow.lib,$(call R14_CASE,other_partition,r14-current-density \
	  R14_TOP_SIGNOFF=$(R14_TESTS)/other_partition/run))
	$(call r14_fails,other_rc,was not run on .*sdf_part.def,$(call R14_CASE,other_rc,r14-power-corners \
	  R14_PART_RC=$(R14_TOP_SIGNOFF)))
	$(call r14_fails,part_fixed_limit,target missed: sdf_part power (mW) [0-9.]* over 1.00,$(call R14_CASE,part_fixed_limit,\
	  r14-class-table R14_PART_MAX_MW=1.0))
	@if [ -s $(R14_TESTS)/misses ]; then echo "FAIL: cases missed: $$(tr '\n' ' ' < $(R14_TESTS)/misses)"; exit 1; fi
	@echo "r14-test-checks: every bad input failed"

# Release 1.3 at three corners: the release 1.2 partition under the ECO's top, with the ECO's own
# sign-off run and extraction
.PHONY: eco-power-corners
eco-power-corners:
	$(R14_MAKE) power-corners POWER_CORNERS_OUT=$(BUILD)/eco_checks/power_corners \
	  POWER_PART_DEF=$(BUILD)/sdf_part/final/sdf_part.def POWER_PART_SIGNOFF=$(BUILD)/signoff/sdf_part \
	  POWER_PART_RC=$(BUILD)/sdf_part/rc POWER_PART_VIEWS=$(BUILD)/sdf_part/views \
	  POWER_TOP_DEF=$(R14_TOP_DEF) POWER_TOP_SIGNOFF=$(BUILD)/signoff/sdf_top_eco POWER_TOP_RC=$(BUILD)/signoff/sdf_top_eco
