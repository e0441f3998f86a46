# Rebase run of the top's bench, which passes on the RTL and the final netlists and fails with the
# feeder of release 1.2

REBASE_SIMS = $(SIMS)/epoch_rebase
REBASE_TIMEOUT ?= 900
REBASE_PLUSARGS ?=
ECO_SIM_RTL = $(addprefix $(ECO_COPY)/,$(SIM_RTL))
REBASE_BENCH = $(ECO_COPY)/tb/sdf_model_pkg.sv
REBASE_TB = $(ECO_COPY)/tb/sdf_tb.sv
REBASE_MAKE = $(MAKE) --no-print-directory -s -f $(firstword $(MAKEFILE_LIST))

# release 1.2's feeder with the core reset of the RTL, from its patch taken out of a copy of the RTL
REBASE_OLD_FEEDER = $(REBASE_SIMS)/feeder_1p2/coinc_feeder.v
REBASE_OLD_RTL = $(filter-out rtl/coinc_feeder.v,$(SIM_RTL)) $(REBASE_OLD_FEEDER)
REBASE_OLD_PATCH = tests/cases/epoch_rebase/feeder_1p2.patch

$(REBASE_OLD_FEEDER): rtl/coinc_feeder.v $(REBASE_OLD_PATCH)
	mkdir -p $(@D)
	cp rtl/coinc_feeder.v $@
	patch --no-backup-if-mismatch -R $@ < $(REBASE_OLD_PATCH)

.PHONY: epoch-rebase-run test-epoch-rebase-rtl test-epoch-rebase test-epoch-rebase-check

# One run, named REBASE_NAME, of the design files in REBASE_DESIGN against REBASE_EXPECT (PASS or FAIL).
# A failure counts as seen only with the bench's count of epoch mismatches and its closing BENCH FAIL, so that
# a build error, a crash or a time-out never passes for the expected failure.
epoch-rebase-run:
	rm -f $(REBASE_SIMS)/$(REBASE_NAME)/files.f $(REBASE_SIMS)/$(REBASE_NAME)/run.log
	$(call sim_files,$(REBASE_SIMS)/$(REBASE_NAME),,$(REBASE_DESIGN) $(REBASE_BENCH),$(REBASE_TB))
	timeout $(REBASE_TIMEOUT) $(SIMULATE) -f $(REBASE_SIMS)/$(REBASE_NAME)/files.f +test=rebase $(REBASE_PLUSARGS) \
	  +period_ns=8.51 > $(REBASE_SIMS)/$(REBASE_NAME)/run.log 2>&1 || echo "simulator exit $$?" >> $(REBASE_SIMS)/$(REBASE_NAME)/run.log
	@log=$(REBASE_SIMS)/$(REBASE_NAME)/run.log; \
	count='^BENCH FAIL: epoch mismatch: [0-9]* of [0-9]* singles'; \
	if grep -q '^simulator exit' $$log; then \
	  seen="no verdict, $$(grep -m1 '^simulator exit' $$log)"; \
	elif [ "$$(tail -1 $$log)" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
	  seen=PASS; \
	elif grep -q "$$count" $$log && tail -1 $$log | grep -q '^BENCH FAIL'; then \
	  seen="FAIL, $$(grep -m1 "$$count" $$log | sed 's/^BENCH FAIL: //')"; \
	else \
	  seen="no verdict, last line '$$(tail -1 $$log)'"; \
	fi; \
	echo "$(REBASE_NAME): expected $(REBASE_EXPECT), seen $$seen"; \
	case "$$seen" in $(REBASE_EXPECT)*) ;; *) exit 1 ;; esac

# $(1) name, $(2) design files, $(3) expected outcome, $(4) more settings of the run. Prints the run's line
# and fails on a miss, also when the run could not start.
define rebase_line
$(REBASE_MAKE) epoch-rebase-run REBASE_NAME=$(1) REBASE_DESIGN="$(2)" REBASE_EXPECT=$(3) $(4) \
  > $(REBASE_SIMS)/$(1)/make.log 2>&1 && status=0 || status=1; \
grep '^$(1): expected' $(REBASE_SIMS)/$(1)/make.log || \
  echo "$(1): expected $(3), seen no run, $$(grep -m1 -v '^make' $(REBASE_SIMS)/$(1)/make.log)"; \
exit $$status
endef

# A miss is noted and the next run goes on
define rebase_case
	@mkdir -p $(REBASE_SIMS)/$(1)
	@( $(call rebase_line,$(1),$(2),$(3)) ) || echo $(1) >> $(REBASE_SIMS)/misses.txt
endef

define rebase_verdict
	@if [ -s $(REBASE_SIMS)/misses.txt ]; then echo "missed: $$(tr '\n' ' ' < $(REBASE_SIMS)/misses.txt)"; exit 1; fi
endef

test-epoch-rebase-rtl: eco $(REBASE_OLD_FEEDER)
	@mkdir -p $(REBASE_SIMS)
	@rm -f $(REBASE_SIMS)/misses.txt
	$(call rebase_case,rtl_1p2_feeder,$(REBASE_OLD_RTL),FAIL)
	$(call rebase_case,rtl,$(ECO_SIM_RTL),PASS)
	$(rebase_verdict)

test-epoch-rebase: eco $(REBASE_OLD_FEEDER)
	@mkdir -p $(REBASE_SIMS)
	@rm -f $(REBASE_SIMS)/misses.txt
	$(call rebase_case,rtl_1p2_feeder,$(REBASE_OLD_RTL),FAIL)
	$(call rebase_case,rtl,$(ECO_SIM_RTL),PASS)
	$(call rebase_case,netlist,$(TOP_NETLIST) $(PART_NETLIST),PASS)
	$(rebase_verdict)

# The expectation check on outcomes that it must report as misses. $(4) is the start of the line it must
# print, as a pattern for grep, and $(5) more settings of the run.
define rebase_miss
	@mkdir -p $(REBASE_SIMS)/$(1)
	@if line=$$( $(call rebase_line,$(1),$(2),$(3),$(5)) ); then \
	  echo "$$line"; echo "$(1): taken as the expected outcome"; exit 1; \
	fi; \
	echo "$$line"; \
	echo "$$line" | grep -q '^$(1): expected $(3), seen $(4)' || { echo "$(1): not the miss it should report"; exit 1; }
endef

test-epoch-rebase-check: eco $(REBASE_OLD_FEEDER)
	$(call rebase_miss,check_pass_as_fail,$(ECO_SIM_RTL),FAIL,PASS)
	$(call rebase_miss,check_1p2_as_pass,$(REBASE_OLD_RTL),PASS,FAIL. epoch mismatch: [0-9]* of)
	$(call rebase_miss,check_missing,$(REBASE_SIMS)/check_missing/sdf_top.v $(PART_NETLIST),PASS,no run. missing simulation input: .*check_missing/sdf_top.v)
	$(call rebase_miss,check_timeout,$(REBASE_OLD_RTL),FAIL,no verdict. simulator exit 124,REBASE_TIMEOUT=0.3)
	$(call rebase_miss,check_other_failure,$(ECO_SIM_RTL),FAIL,no verdict. last line .BENCH FAIL,REBASE_PLUSARGS=+rebase_cases=$(REBASE_SIMS)/check_other_failure/none.txt)
	@echo "every miss reported"
