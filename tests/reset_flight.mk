# Core reset against an event in flight, on the RTL

.PHONY: reset-flight test-reset-flight
RESET_FLIGHT_RTL ?= $(SIM_RTL)
RESET_FLIGHT_DIR ?= $(SIMS)/reset_flight
RESET_FLIGHT_MUTANT = $(SIMS)/reset_flight_mutant

reset-flight:
	$(call sim_files,$(RESET_FLIGHT_DIR),,$(RESET_FLIGHT_RTL),tests/reset_flight_tb.sv)
	$(call sim_run,$(RESET_FLIGHT_DIR),,RESET FLIGHT PASS)

# The copy of the flood lookup keeps data_valid through a core reset, and the test must catch it.
# The sub-make reads the same top makefile, so that it knows this target too.
RESET_FLIGHT_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

test-reset-flight:
	$(RESET_FLIGHT_MAKE) reset-flight
	rm -rf $(RESET_FLIGHT_MUTANT)
	mkdir -p $(RESET_FLIGHT_MUTANT)
	sed "s/^\( *\)data_valid <= 1'b0;$$/\1;/" rtl/flood_lookup.v > $(RESET_FLIGHT_MUTANT)/flood_lookup.v
	test $$(diff rtl/flood_lookup.v $(RESET_FLIGHT_MUTANT)/flood_lookup.v | grep -c '^>') -eq 1
	if $(RESET_FLIGHT_MAKE) reset-flight RESET_FLIGHT_DIR=$(RESET_FLIGHT_MUTANT)/run \
	    RESET_FLIGHT_RTL="$(filter-out rtl/flood_lookup.v,$(SIM_RTL)) $(RESET_FLIGHT_MUTANT)/flood_lookup.v"; then \
	  echo "FAIL: the test passes without the reset of data_valid"; exit 1; fi
	grep -q '^RESET FLIGHT FAIL: [0-9]* of [0-9]* trials' $(RESET_FLIGHT_MUTANT)/run/run.log
	@echo "test-reset-flight: the test passes on the RTL and fails without the reset of data_valid"
