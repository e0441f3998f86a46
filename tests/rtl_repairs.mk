# Lane rate at both blocks' peak and SRAM commands against a reset of one domain, on the RTL

.PHONY: lane-rate ring-reset-command core-reset-wdata
LANE_RATE_RTL ?= $(SIM_RTL)
LANE_RATE_DIR ?= $(SIMS)/lane_rate
RING_RESET_COMMAND_RTL ?= $(SIM_RTL)
RING_RESET_COMMAND_DIR ?= $(SIMS)/ring_reset_command
CORE_RESET_WDATA_RTL ?= $(SIM_RTL)
CORE_RESET_WDATA_DIR ?= $(SIMS)/core_reset_wdata

lane-rate:
	$(call sim_files,$(LANE_RATE_DIR),,$(LANE_RATE_RTL),tests/lane_rate_tb.sv)
	$(call sim_run,$(LANE_RATE_DIR),,LANE RATE PASS)

ring-reset-command:
	$(call sim_files,$(RING_RESET_COMMAND_DIR),,$(RING_RESET_COMMAND_RTL),tests/ring_reset_command_tb.sv)
	$(call sim_run,$(RING_RESET_COMMAND_DIR),,RING RESET COMMAND PASS)

core-reset-wdata:
	$(call sim_files,$(CORE_RESET_WDATA_DIR),,$(CORE_RESET_WDATA_RTL),tests/core_reset_wdata_tb.sv)
	$(call sim_run,$(CORE_RESET_WDATA_DIR),,CORE RESET WDATA PASS)

# Each test must fail on a copy of the RTL with its repair taken out again.
RTL_REPAIRS_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))
RTL_PLANTS = $(SIMS)/rtl_repairs_plants

# $(1) plant folder, $(2) file under rtl/, $(3) perl substitution
define plant_file
	mkdir -p $(RTL_PLANTS)/$(1)
	perl -0pe '$(3)' rtl/$(2) > $(RTL_PLANTS)/$(1)/$(2)
	! cmp -s rtl/$(2) $(RTL_PLANTS)/$(1)/$(2) || { echo "FAIL: the plant $(1) left rtl/$(2) unchanged"; exit 1; }
endef

# $(1) plant folder, $(2) target, $(3) variable prefix, $(4) line of a failing run
define plant_run
	if $(RTL_REPAIRS_MAKE) $(2) $(3)_DIR=$(RTL_PLANTS)/$(1)/run \
	    $(3)_RTL="$(filter-out $(patsubst $(RTL_PLANTS)/$(1)/%,rtl/%,$(wildcard $(RTL_PLANTS)/$(1)/*.v)),$(SIM_RTL)) \
	    $(wildcard $(RTL_PLANTS)/$(1)/*.v)"; then \
	  echo "FAIL: $(2) passes on the plant $(1)"; exit 1; fi
	grep -q '^$(4)' $(RTL_PLANTS)/$(1)/run/run.log
	@echo "$(2) fails on the plant $(1)"
endef

.PHONY: test-rtl-repairs
test-rtl-repairs:
	$(RTL_REPAIRS_MAKE) lane-rate ring-reset-command core-reset-wdata
	rm -rf $(RTL_PLANTS)
	$(call plant_file,empty_stage,crystal_corr.v,s/wire out_free = ~out_valid \| out_ready;/wire out_free = ~out_valid;/)
	$(RTL_REPAIRS_MAKE) plant-run-empty_stage
	$(call plant_file,toggle_ring_reset,ring_port.v,s/always \@\(posedge ring_clk\) begin\n( *)if \(!core_srst_ring_n\)\n( *)req_toggle <= 1.b0;/always \@(posedge ring_clk) begin\n$${1}if (!core_srst_ring_n || !ring_srst_n)\n$${2}req_toggle <= 1\x27b0;/)
	$(RTL_REPAIRS_MAKE) plant-run-toggle_ring_reset
	$(call plant_file,async_wdata,ring_node.v,s/always \@\(posedge wdata_clk\) begin\n( *)if \(!srst_n\)/always \@(posedge wdata_clk or negedge core_rst_n) begin\n$${1}if (!core_rst_n)/)
	$(RTL_REPAIRS_MAKE) plant-run-async_wdata
	@echo "test-rtl-repairs: the three tests pass on the RTL and fail on their plants"

# Runs on the plants, in a make of their own so that the planted files are listed when it starts
.PHONY: plant-run-empty_stage plant-run-toggle_ring_reset plant-run-async_wdata
plant-run-empty_stage:
	$(call plant_run,empty_stage,lane-rate,LANE_RATE,LANE RATE FAIL)

plant-run-toggle_ring_reset:
	$(call plant_run,toggle_ring_reset,ring-reset-command,RING_RESET_COMMAND,RING RESET COMMAND FAIL)

plant-run-async_wdata:
	$(call plant_run,async_wdata,core-reset-wdata,CORE_RESET_WDATA,CORE RESET WDATA FAIL)
