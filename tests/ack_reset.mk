# Ring access against the end of a core reset, on the RTL

.PHONY: ack-reset test-ack-reset
ACK_RESET_RTL ?= $(SIM_RTL)
ACK_RESET_DIR ?= $(SIMS)/ack_reset
ACK_RESET_MUTANT = $(SIMS)/ack_reset_mutant

# The simulator exits nonzero on a failed assertion, and the pipe in sim_run passes that status on.
ack-reset:
	$(call sim_files,$(ACK_RESET_DIR),,$(ACK_RESET_RTL),tests/ack_reset_tb.sv)
	$(call sim_run,$(ACK_RESET_DIR),,ACK RESET PASS)

# The copy of the ring port keeps its acknowledge toggle through a core reset, where the ring port
# otherwise takes the request toggle's value. Every other line stays as it is.
ACK_RESET_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

test-ack-reset:
	$(ACK_RESET_MAKE) ack-reset
	rm -rf $(ACK_RESET_MUTANT)
	mkdir -p $(ACK_RESET_MUTANT)
	sed '/^ *ack_toggle <= req_sync;$$/d' rtl/ring_port.v > $(ACK_RESET_MUTANT)/ring_port.v
	diff rtl/ring_port.v $(ACK_RESET_MUTANT)/ring_port.v > $(ACK_RESET_MUTANT)/ring_port.diff || true
	test "$$(grep -c '^<' $(ACK_RESET_MUTANT)/ring_port.diff) $$(grep -c '^>' $(ACK_RESET_MUTANT)/ring_port.diff)" = "1 0"
	grep -q '^< *ack_toggle <= req_sync;$$' $(ACK_RESET_MUTANT)/ring_port.diff
	if $(ACK_RESET_MAKE) ack-reset ACK_RESET_DIR=$(ACK_RESET_MUTANT)/run \
	    ACK_RESET_RTL="$(filter-out rtl/ring_port.v,$(SIM_RTL)) $(ACK_RESET_MUTANT)/ring_port.v"; then \
	  echo "FAIL: the test passes with the acknowledge toggle kept through reset"; exit 1; fi
	grep -q '^ACK RESET FAIL: offset [0-9-]*, ' $(ACK_RESET_MUTANT)/run/run.log
	grep -q 'request_held' $(ACK_RESET_MUTANT)/run/run.log
	@echo "test-ack-reset: the test passes on the RTL and fails with the stale acknowledge"
