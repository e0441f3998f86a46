# Ring access against the end of a core reset, on the RTL

.PHONY: ack-reset test-ack-reset
ACK_RESET_RTL ?= $(SIM_RTL)
ACK_RESET_DIR ?= $(SIMS)/ack_reset
ACK_RESET_MUTANT = $(SIMS)/ack_reset_mutant

# The simulator exits nonzero on a failed assertion, and the pipe in sim_run passes that status on.
ack-reset:
	$(call sim_files,$(ACK_RESET_DIR),,$(ACK_RESET_RTL),tests/ack_reset_tb.sv)
	$(call sim_run,$(ACK_RESET_DIR),,ACK RESET PASS)

# The copy of the ring port takes its acknowledge through a synchronizer whose second stage keeps its
# value through reset. Every other sync_2ff instance stays as it is.
ACK_RESET_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

test-ack-reset:
	$(ACK_RESET_MAKE) ack-reset
	rm -rf $(ACK_RESET_MUTANT)
	mkdir -p $(ACK_RESET_MUTANT)
	sed -e 's/^module sync_2ff (/module sync_2ff_stage2_kept (/' -e "/^ *stage2 <= 1'b0;$$/d" \
	  rtl/sync_2ff.v > $(ACK_RESET_MUTANT)/sync_2ff_stage2_kept.v
	sed 's/^\( *\)sync_2ff u_ack_sync (/\1sync_2ff_stage2_kept u_ack_sync (/' rtl/ring_port.v > $(ACK_RESET_MUTANT)/ring_port.v
	diff rtl/sync_2ff.v $(ACK_RESET_MUTANT)/sync_2ff_stage2_kept.v > $(ACK_RESET_MUTANT)/sync_2ff.diff || true
	diff rtl/ring_port.v $(ACK_RESET_MUTANT)/ring_port.v > $(ACK_RESET_MUTANT)/ring_port.diff || true
	test "$$(grep -c '^<' $(ACK_RESET_MUTANT)/sync_2ff.diff) $$(grep -c '^>' $(ACK_RESET_MUTANT)/sync_2ff.diff)" = "2 1"
	grep -q "^< *stage2 <= 1'b0;$$" $(ACK_RESET_MUTANT)/sync_2ff.diff
	test "$$(grep -c '^<' $(ACK_RESET_MUTANT)/ring_port.diff) $$(grep -c '^>' $(ACK_RESET_MUTANT)/ring_port.diff)" = "1 1"
	grep -q '^> *sync_2ff_stage2_kept u_ack_sync ($$' $(ACK_RESET_MUTANT)/ring_port.diff
	if $(ACK_RESET_MAKE) ack-reset ACK_RESET_DIR=$(ACK_RESET_MUTANT)/run \
	    ACK_RESET_RTL="$(filter-out rtl/ring_port.v,$(SIM_RTL)) $(ACK_RESET_MUTANT)/ring_port.v \
	    $(ACK_RESET_MUTANT)/sync_2ff_stage2_kept.v"; then \
	  echo "FAIL: the test passes with the acknowledge synchronizer's second stage kept through reset"; exit 1; fi
	grep -q '^ACK RESET FAIL: offset [0-9-]*, ' $(ACK_RESET_MUTANT)/run/run.log
	grep -q 'request_held' $(ACK_RESET_MUTANT)/run/run.log
	@echo "test-ack-reset: the test passes on the RTL and fails with the stale acknowledge"
