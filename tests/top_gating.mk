# The top's gated feeder and ring master against release 1.1: hold test and equivalence, on the RTL

.PHONY: feeder-hold test-feeder-hold equivalence-gating test-equivalence-gating
FEEDER_HOLD_RTL ?= rtl/coinc_feeder.v rtl/clock_gate.v
FEEDER_HOLD_DIR ?= $(SIMS)/feeder_hold
FEEDER_HOLD_CASES = $(SIMS)/feeder_hold_cases

feeder-hold:
	$(call sim_files,$(FEEDER_HOLD_DIR),,$(FEEDER_HOLD_RTL),tests/feeder_hold_tb.sv)
	$(call sim_run,$(FEEDER_HOLD_DIR),,FEEDER HOLD PASS)

# Each case narrows one gate's enable in a copy of the feeder, and the test must fail on it with the
# group named. $(1) case, $(2) sed expression, $(3) text of the failure
define feeder_hold_fails
	@echo "case $(1)"
	mkdir -p $(FEEDER_HOLD_CASES)/$(1)
	sed '$(2)' rtl/coinc_feeder.v > $(FEEDER_HOLD_CASES)/$(1)/coinc_feeder.v
	test $$(diff rtl/coinc_feeder.v $(FEEDER_HOLD_CASES)/$(1)/coinc_feeder.v | grep -c '^>') -eq 1
	$(call sim_files,$(FEEDER_HOLD_CASES)/$(1),,$(FEEDER_HOLD_CASES)/$(1)/coinc_feeder.v rtl/clock_gate.v,\
	  tests/feeder_hold_tb.sv)
	timeout $(SIM_TIMEOUT) $(SIMULATE) -f $(FEEDER_HOLD_CASES)/$(1)/files.f > $(FEEDER_HOLD_CASES)/$(1)/run.log 2>&1 || true
	@if grep -q '^FEEDER HOLD PASS' $(FEEDER_HOLD_CASES)/$(1)/run.log; then echo "FAIL: case $(1) passed"; exit 1; fi
	@grep -q '^FEEDER HOLD FAIL: .*$(3)' $(FEEDER_HOLD_CASES)/$(1)/run.log \
	  || { echo "FAIL: case $(1) failed without '$(3)'"; tail -5 $(FEEDER_HOLD_CASES)/$(1)/run.log; exit 1; }
	@grep -m 1 '^FEEDER HOLD FAIL' $(FEEDER_HOLD_CASES)/$(1)/run.log
endef

NARROW_REALIGN := s/wrap_base_load = wrap_fresh | realign;/wrap_base_load = wrap_fresh;/
NARROW_WRAP_FRESH := s/wrap_base_load = wrap_fresh | realign;/wrap_base_load = realign;/
NARROW_SHIFT := s/shift_load = next_shift != shift;/shift_load = next_shift[4:2] != shift[4:2];/

test-feeder-hold: feeder-hold
	rm -rf $(FEEDER_HOLD_CASES)
	$(call feeder_hold_fails,no_realign,$(NARROW_REALIGN),wrap_base gate closed)
	$(call feeder_hold_fails,no_wrap_fresh,$(NARROW_WRAP_FRESH),wrap_base gate closed)
	$(call feeder_hold_fails,shift_high_bits,$(NARROW_SHIFT),shift gate closed)
	@echo "test-feeder-hold: the test passes on the RTL and fails on all three narrowed enables"

# Equivalence from reset of each module's netlist with the release 1.1 RTL and with its own RTL. The
# release files come from the repository's history, and the scratch constraints declare the clocks alone.
GATING_RELEASE ?= ebfe69a
GATING_EQUIVALENCE ?= $(BUILD)/gating_equivalence
GATING_CHECK := $(TOOLS_DIR)/equivalence_rtl.sh
FEEDER_FILES := coinc_feeder.v clock_gate.v
RING_MASTER_FILES := ring_master.v ring_port.v sync_2ff.v clock_gate.v

# $(1) folder, $(2) module, $(3) RTL files, $(4) clocks, $(5) release files under rtl/, $(6) more release files
define gating_inputs
	rm -rf $(1)
	mkdir -p $(1)/release $(1)/synth
	for file in $(5); do git show $(GATING_RELEASE):rtl/$$file > $(1)/release/$$file; done
	printf '%s\n' $(abspath $(addprefix $(1)/release/,$(5)) $(6)) > $(1)/release.f
	printf '%s\n' $(abspath $(3)) > $(1)/synth/files.f
	for clock in $(4); do echo "create_clock -name $$clock -period 8.51 [get_ports $$clock]"; done > $(1)/clocks.sdc
	$(SYNTHESIS) $(2) $(1)/synth $(1)/clocks.sdc $(1)/synth/files.f > $(1)/synth/synth.log 2>&1
endef

# $(1) folder, $(2) module, $(3) proof, $(4) top of the golden, $(5) its file list
define gating_proof
	$(GATING_CHECK) $(1)/$(3) tools/jobs/$(2)_reset.yaml $(4) $(5) $(1)/synth/$(2).v $(1)/synth/stages \
	  > $(1)/$(3).log 2>&1 || { tail -5 $(1)/$(3).log; exit 1; }
	@echo "$(2) $(3): $$(grep '^equivalence: ' $(1)/$(3).log)"
	@grep -q '^equivalence: equal$$' $(1)/$(3).log
endef

FEEDER_PROOFS := $(GATING_EQUIVALENCE)/coinc_feeder
RING_MASTER_PROOFS := $(GATING_EQUIVALENCE)/ring_master

equivalence-gating:
	$(call gating_inputs,$(FEEDER_PROOFS),coinc_feeder,$(addprefix rtl/,$(FEEDER_FILES)),clk,$(FEEDER_FILES),)
	$(call gating_proof,$(FEEDER_PROOFS),coinc_feeder,release_proof,coinc_feeder,$(FEEDER_PROOFS)/release.f)
	$(call gating_proof,$(FEEDER_PROOFS),coinc_feeder,rtl_proof,coinc_feeder,$(FEEDER_PROOFS)/synth/files.f)
	$(call gating_inputs,$(RING_MASTER_PROOFS),ring_master,$(addprefix rtl/,$(RING_MASTER_FILES)),core_clk ring_clk,\
	  $(RING_MASTER_FILES),tests/ring_master_release.v)
	$(call gating_proof,$(RING_MASTER_PROOFS),ring_master,release_proof,ring_master_release,$(RING_MASTER_PROOFS)/release.f)
	$(call gating_proof,$(RING_MASTER_PROOFS),ring_master,rtl_proof,ring_master,$(RING_MASTER_PROOFS)/synth/files.f)
	@echo "equivalence-gating: both modules equal to release 1.1 and to their own RTL from reset"

# A feeder whose wrap_base gate misses the realign cycle must be found unequal to release 1.1. A proof
# that ends without an answer does not count.
GATING_BAD := $(GATING_EQUIVALENCE)/no_realign

test-equivalence-gating: equivalence-gating
	rm -rf $(GATING_BAD)
	mkdir -p $(GATING_BAD)-rtl
	sed '$(NARROW_REALIGN)' rtl/coinc_feeder.v > $(GATING_BAD)-rtl/coinc_feeder.v
	test $$(diff rtl/coinc_feeder.v $(GATING_BAD)-rtl/coinc_feeder.v | grep -c '^>') -eq 1
	$(call gating_inputs,$(GATING_BAD),coinc_feeder,$(GATING_BAD)-rtl/coinc_feeder.v rtl/clock_gate.v,clk,$(FEEDER_FILES),)
	$(GATING_CHECK) $(GATING_BAD)/release_proof tools/jobs/coinc_feeder_reset.yaml coinc_feeder \
	  $(GATING_BAD)/release.f $(GATING_BAD)/synth/coinc_feeder.v $(GATING_BAD)/synth/stages \
	  > $(GATING_BAD)/release_proof.log 2>&1 || true
	@grep -q '^equivalence: not equal$$' $(GATING_BAD)/release_proof.log \
	  || { echo "FAIL: the narrowed feeder was not found unequal"; tail -3 $(GATING_BAD)/release_proof.log; exit 1; }
	@echo "narrowed feeder: $$(grep '^equivalence: ' $(GATING_BAD)/release_proof.log)"
	@echo "test-equivalence-gating: the proofs hold on the RTL and find the narrowed feeder unequal"
