# Release 1.4.1: our checks on the rebuilt partition under the release 1.3 top

.PHONY: r141-flat-timing r141-capture-timing r141-clock-report r141-clock-slew r141-scan-shift-part r141-scan-shift-top \
        r141-reset-x-part r141-reset-x-top r141-lane-latency-netlist r141-epoch-rebase r141-current-density \
        r141-class-table r141-power-window r141-power-corners r141-utilization-part r141-feed-points r141-decap \
        r141-test-checks
R141_CHECKS ?= $(BUILD)/r141_checks
R141_TESTS ?= $(R141_CHECKS)/test_checks
PART141 ?= $(BUILD)/sdf_part_141
R141_PART_SIGNOFF ?= $(BUILD)/signoff/sdf_part_141
R141_TOP_DEF ?= $(BUILD)/sdf_top_141/final/sdf_top.def
R141_TOP_NETLIST ?= $(BUILD)/sdf_top_eco/final/sdf_top.v
R141_TOP_SIGNOFF ?= $(BUILD)/signoff/sdf_top_141
R141_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

R141_PART_DEF = $(PART141)/final/sdf_part.def
R141_PART_NETLIST = $(PART141)/final/sdf_part.v
R141_PART_LEF = $(PART141)/views/sdf_part.lef
R141_PART_RC ?= $(PART141)/rc
R141_PART_STITCH_LOG ?= $(PART141)/flow/logs/ihp-sg13g2/sdf_part/base/3_3_place_gp.log

# partition files that the top's sign-off run must have read
R141_PART_VIEWS = $(R141_PART_LEF) $(addprefix $(PART141)/views/sdf_part_,slow.lib typ.lib fast.lib) \
                 $(PART141)/final/sdf_part.gds

# $(1) sign-off or extraction folder, $(2) files whose hashes its report must hold
define r141_judged
	@test -s $(1)/report.json || { echo "FAIL: no sign-off report in $(1)"; exit 1; }
	@for file in $(2); do \
	  test -s $$file || { echo "FAIL: $$file is missing"; exit 1; }; \
	  grep -q "\"$$(sha256sum $$file | cut -c1-64)\"" $(1)/report.json \
	    || { echo "FAIL: $(1)/report.json was not run on $$file"; exit 1; }; \
	done
endef

# The top's layout is release 1.3's, but its sign-off run must be the one with the new partition in it.
define r141_signoff_runs
	$(call r141_judged,$(R141_PART_SIGNOFF),$(R141_PART_DEF))
	$(call r141_judged,$(R141_TOP_SIGNOFF),$(R141_TOP_DEF) $(R141_PART_VIEWS))
endef

# Flat timing and clock trees
R141_FLAT_VARS = FLAT=$(R141_CHECKS)/flat FLAT_PART_DEF=$(R141_PART_DEF) FLAT_PART_LEF=$(R141_PART_LEF) \
                FLAT_PART_RC=$(R141_PART_RC) FLAT_TOP_DEF=$(R141_TOP_DEF) FLAT_TOP_RC=$(R141_TOP_SIGNOFF)

r141-flat-timing:
	$(R141_MAKE) flat-timing $(R141_FLAT_VARS)

r141-capture-timing:
	$(R141_MAKE) capture-timing $(R141_FLAT_VARS) CAPTURE_OUT=$(R141_CHECKS)/flat/capture

r141-clock-report:
	$(R141_MAKE) clock-report $(R141_FLAT_VARS)

r141-clock-slew:
	$(R141_MAKE) clock-slew $(R141_FLAT_VARS)

# Simulations on the netlists. The top keeps release 1.2's chains of its own, so the top's stitch
# report is still release 1.2's, and each partition's share comes from the new partition's report.
R141_SIM_VARS = SIMS=$(R141_CHECKS)/sims PART_NETLIST=$(R141_PART_NETLIST) PART_STITCH_LOG=$(R141_PART_STITCH_LOG) \
               TOP_NETLIST=$(R141_TOP_NETLIST)

r141-scan-shift-part:
	$(R141_MAKE) scan-shift-part $(R141_SIM_VARS)

r141-scan-shift-top:
	$(R141_MAKE) scan-shift-top $(R141_SIM_VARS)

r141-reset-x-part:
	$(R141_MAKE) reset-x-part $(R141_SIM_VARS)

r141-reset-x-top:
	$(R141_MAKE) reset-x-top $(R141_SIM_VARS)

r141-lane-latency-netlist:
	$(R141_MAKE) lane-latency-netlist $(R141_SIM_VARS)

# The rebase run on the release 1.3 top with the new partition must pass, as release 1.3 does.
r141-epoch-rebase: eco
	$(R141_MAKE) epoch-rebase-run SIMS=$(R141_CHECKS)/sims REBASE_NAME=netlist_1p4 \
	  REBASE_DESIGN="$(R141_TOP_NETLIST) $(R141_PART_NETLIST)" REBASE_EXPECT=PASS

# Current density from both levels' IR results
r141-current-density:
	$(r141_signoff_runs)
	$(R141_MAKE) current-density DENSITY_OUT=$(R141_CHECKS)/current_density \
	  DENSITY_PART_IR=$(R141_PART_SIGNOFF)/ir DENSITY_PART_DEF=$(R141_PART_DEF) DENSITY_PART_LEF=$(R141_PART_LEF) \
	  DENSITY_TOP_IR=$(R141_TOP_SIGNOFF)/ir DENSITY_TOP_DEF=$(R141_TOP_DEF)

# The partition's limit in the class table is its baseline plus the power of its own spare and decap
# cells, so it moves with the new spare sets. The partition must also stay under 11.721 mW, the limit
# that release 1.2's spares and decap gave. Every row must pass.
R141_PART_MAX_MW ?= 11.721
R141_CLASS_TARGETS ?= $(CLASS_TARGETS) --max-power-mw sdf_part $(R141_PART_MAX_MW)

# The top's own power at the window (typical corner) must stay within 0.05 mW of release 1.3's
# 5.728 mW, from a class table made from this top's DEF and power report.
R141_TOP_BASE_MW ?= 5.728
R141_TOP_TOLERANCE_MW ?= 0.05
R141_WINDOW_TABLE ?= $(R141_CHECKS)/class_table/sdf_top.rst
R141_WINDOW_POWER ?= $(R141_TOP_SIGNOFF)/power/instances.tsv

r141-power-window:
	@test -s $(R141_WINDOW_TABLE) || { echo "FAIL: no class table at $(R141_WINDOW_TABLE)"; exit 1; }
	@test -s $(R141_WINDOW_POWER) || { echo "FAIL: no power report at $(R141_WINDOW_POWER)"; exit 1; }
	@grep -q "^sdf_top (DEF $$(sha256sum $(R141_TOP_DEF) | cut -c1-12), power $$(sha256sum $(R141_WINDOW_POWER) | cut -c1-12)," \
	  $(R141_WINDOW_TABLE) || { echo "FAIL: $(R141_WINDOW_TABLE) was not made from $(R141_TOP_DEF) and $(R141_WINDOW_POWER)"; exit 1; }
	@awk -v base=$(R141_TOP_BASE_MW) -v tolerance=$(R141_TOP_TOLERANCE_MW) \
	  '$$1 == "total" && power == "" { power = $$4 } \
	  END { if (power !~ /^[0-9]+\.[0-9]+$$/) { print "FAIL: no total power in $(R141_WINDOW_TABLE)"; exit 1 } \
	        delta = power - base; met = delta <= tolerance + 1e-9 && -delta <= tolerance + 1e-9; \
	        printf "sdf_top power at the window %.3f mW, release 1.3 %.3f mW, tolerance %.3f mW: %s\n", \
	          power, base, tolerance, met ? "met" : "missed"; \
	        if (!met) { printf "FAIL: sdf_top power moved by %+.3f mW from release 1.3\n", delta; exit 1 } }' \
	  $(R141_WINDOW_TABLE)

# The window is judged even where a class table row misses, so that both verdicts show.
r141-class-table:
	$(r141_signoff_runs)
	rm -rf $(R141_CHECKS)/class_table
	status=0; \
	$(R141_MAKE) class-table CLASS_TABLE_OUT=$(R141_CHECKS)/class_table CLASS_PART_DEF=$(R141_PART_DEF) \
	  CLASS_PART_POWER=$(R141_PART_SIGNOFF)/power/instances.tsv CLASS_PART_LEF=$(R141_PART_LEF) \
	  CLASS_TOP_DEF=$(R141_TOP_DEF) CLASS_TOP_POWER=$(R141_TOP_SIGNOFF)/power/instances.tsv \
	  CLASS_TARGETS="$(R141_CLASS_TARGETS)" || status=1; \
	$(R141_MAKE) r141-power-window R141_WINDOW_TABLE=$(R141_CHECKS)/class_table/sdf_top.rst || status=1; \
	exit $$status

# Power at three corners, each level with its own extraction and sign-off activity
r141-power-corners:
	$(r141_signoff_runs)
	$(call r141_judged,$(R141_PART_RC),$(R141_PART_DEF))
	$(R141_MAKE) power-corners POWER_CORNERS_OUT=$(R141_CHECKS)/power_corners \
	  POWER_PART_DEF=$(R141_PART_DEF) POWER_PART_SIGNOFF=$(R141_PART_SIGNOFF) POWER_PART_RC=$(R141_PART_RC) \
	  POWER_PART_VIEWS=$(PART141)/views POWER_TOP_DEF=$(R141_TOP_DEF) POWER_TOP_SIGNOFF=$(R141_TOP_SIGNOFF) \
	  POWER_TOP_RC=$(R141_TOP_SIGNOFF)

# Partition utilization
r141-utilization-part:
	$(R141_MAKE) utilization-part FLAT=$(R141_CHECKS)/flat FLAT_PART_DEF=$(R141_PART_DEF)

# The abstract is a target of the partition's flow, which make would otherwise run, in whatever folder
# PART141 names, when the abstract looks older than its extraction. It is held old (-o) and read as it is.
r141-feed-points:
	@test -s $(R141_PART_LEF) || { echo "FAIL: no abstract at $(R141_PART_LEF)"; exit 1; }
	$(R141_MAKE) feed-points -o $(R141_PART_LEF) FLAT=$(R141_CHECKS)/flat FLAT_PART_LEF=$(R141_PART_LEF)

# Decap on planted faults. test-decap-part reads the routed layout from $(PART)/route, and the top's
# case reads release 1.2's routed top, whose cells the release 1.3 ECO keeps, with the new abstract.
r141-decap:
	$(R141_MAKE) test-decap-part PART=$(PART141) DECAP_TESTS=$(R141_CHECKS)/decap
	$(R141_MAKE) test-decap-top PART_VIEWS=$(PART141)/views DECAP_TESTS=$(R141_CHECKS)/decap

# Bad inputs of the checks above. Each case writes under its own folder, and a miss is noted while
# the other cases go on.
# $(1) case, $(2) message, $(3) command that must fail with it
define r141_fails
	@if ( $(3) ) > $(R141_TESTS)/$(1).log 2>&1; then \
	  echo "MISS: case $(1) passed"; echo $(1) >> $(R141_TESTS)/misses; \
	elif grep -q '$(2)' $(R141_TESTS)/$(1).log; then \
	  echo "case $(1): $$(grep -h -m 1 '$(2)' $(R141_TESTS)/$(1).log)"; \
	else \
	  tail -5 $(R141_TESTS)/$(1).log; echo "MISS: case $(1) failed without '$(2)'"; echo $(1) >> $(R141_TESTS)/misses; \
	fi
endef

R141_CASE = $(R141_MAKE) $(2) R141_CHECKS=$(R141_TESTS)/$(1)
R141_WINDOW_CASE = $(R141_MAKE) r141-power-window R141_WINDOW_TABLE=$(R141_TESTS)/$(1).rst
R141_ZERO_HASH := 0000000000000000000000000000000000000000000000000000000000000000

# $(1) planted run folder, $(2) file whose hash its report loses
define r141_plant_report
	mkdir -p $(1)
	sed "s/$$(sha256sum $(2) | cut -c1-64)/$(R141_ZERO_HASH)/" $(R141_TOP_SIGNOFF)/report.json > $(1)/report.json
	! cmp -s $(R141_TOP_SIGNOFF)/report.json $(1)/report.json
endef

# The clean window must pass first, or the failures below prove nothing.
r141-test-checks:
	$(R141_MAKE) r141-power-window
	rm -rf $(R141_TESTS)
	mkdir -p $(R141_TESTS)

	$(call r141_fails,no_table,no class table at,$(call R141_WINDOW_CASE,none))
	awk -v power=$$(awk 'BEGIN { printf "%.3f", $(R141_TOP_BASE_MW) + $(R141_TOP_TOLERANCE_MW) + 0.002 }') \
	  '$$1 == "total" && !done { done = 1; $$4 = power } 1' $(R141_WINDOW_TABLE) > $(R141_TESTS)/over.rst
	$(call r141_fails,over,moved by,$(call R141_WINDOW_CASE,over))
	awk -v power=$$(awk 'BEGIN { printf "%.3f", $(R141_TOP_BASE_MW) - $(R141_TOP_TOLERANCE_MW) - 0.002 }') \
	  '$$1 == "total" && !done { done = 1; $$4 = power } 1' $(R141_WINDOW_TABLE) > $(R141_TESTS)/under.rst
	$(call r141_fails,under,moved by,$(call R141_WINDOW_CASE,under))
	grep -v '^total ' $(R141_WINDOW_TABLE) > $(R141_TESTS)/no_total.rst
	$(call r141_fails,no_total,no total power in,$(call R141_WINDOW_CASE,no_total))
	sed '/^sdf_top (/s/power [0-9a-f]\{12\}/power 000000000000/' $(R141_WINDOW_TABLE) > $(R141_TESTS)/other_report.rst
	! cmp -s $(R141_WINDOW_TABLE) $(R141_TESTS)/other_report.rst
	$(call r141_fails,other_report,was not made from,$(call R141_WINDOW_CASE,other_report))

	$(call r141_fails,no_signoff,no sign-off report in,$(call R141_CASE,no_signoff,r141-current-density \
	  R141_PART_SIGNOFF=$(R141_TESTS)/none))
	$(call r141_fails,no_partition,sdf_part.def is missing,$(call R141_CASE,no_partition,r141-current-density \
	  PART141=$(R141_TESTS)/none))
	$(call r141_fails,no_abstract,no abstract at,$(call R141_CASE,no_abstract,r141-feed-points PART141=$(R141_TESTS)/none))
	$(call r141_fails,part_other_layout,was not run on .*sdf_part.def,$(call R141_CASE,part_other_layout,r141-current-density \
	  R141_PART_SIGNOFF=$(R141_TOP_SIGNOFF)))
	$(call r141_plant_report,$(R141_TESTS)/top_other_layout/run,$(R141_TOP_DEF))
	$(call r141_fails,top_other_layout,was not run on .*sdf_top.def,$(call R141_CASE,top_other_layout,r141-class-table \
	  R141_TOP_SIGNOFF=$(R141_TESTS)/top_other_layout/run))
	$(call r141_plant_report,$(R141_TESTS)/other_partition/run,$(PART141)/views/sdf_part_slow.lib)
	$(call r141_fails,other_partition,was not run on .*sdf_part_slow.lib,$(call R141_CASE,other_partition,r141-current-density \
	  R141_TOP_SIGNOFF=$(R141_TESTS)/other_partition/run))
	$(call r141_fails,other_rc,was not run on .*sdf_part.def,$(call R141_CASE,other_rc,r141-power-corners \
	  R141_PART_RC=$(R141_TOP_SIGNOFF)))
	$(call r141_fails,part_fixed_limit,target missed: sdf_part power (mW) [0-9.]* over 1.00,$(call R141_CASE,part_fixed_limit,\
	  r141-class-table R141_PART_MAX_MW=1.0))
	@if [ -s $(R141_TESTS)/misses ]; then echo "FAIL: cases missed: $$(tr '\n' ' ' < $(R141_TESTS)/misses)"; exit 1; fi
	@echo "r141-test-checks: every bad input failed"

# Release 1.3 at three corners: the release 1.2 partition under the ECO's top, with the ECO's own
# sign-off run and extraction
.PHONY: eco-power-corners
eco-power-corners:
	$(R141_MAKE) power-corners POWER_CORNERS_OUT=$(BUILD)/eco_checks/power_corners \
	  POWER_PART_DEF=$(BUILD)/sdf_part/final/sdf_part.def POWER_PART_SIGNOFF=$(BUILD)/signoff/sdf_part \
	  POWER_PART_RC=$(BUILD)/sdf_part/rc POWER_PART_VIEWS=$(BUILD)/sdf_part/views \
	  POWER_TOP_DEF=$(R141_TOP_DEF) POWER_TOP_SIGNOFF=$(BUILD)/signoff/sdf_top_eco POWER_TOP_RC=$(BUILD)/signoff/sdf_top_eco
