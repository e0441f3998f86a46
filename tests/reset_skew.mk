# Reset skew around the core edge that takes a register write, on a copy of the RTL with named registers reset early

.PHONY: ring-reset-skew core-reset-skew top-reset-skew
RESET_SKEW_RTL ?= $(SIM_RTL)
RESET_SKEW_DIR ?= $(SIMS)/reset_skew
RESET_SKEW_BLACK_BOXES := sg13g2_slgcp_1 RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist

# The early group takes its reset ahead of a core edge and the rest of the design after it. The late
# registers are only checked to exist and logged with their reset.
RING_SKEW_EARLY := u_node.u_port.cmd_addr[0] u_node.u_port.cmd_wdata[0]
RING_SKEW_LATE := u_node.u_port.cmd_addr[4:1] u_node.u_port.cmd_write u_node.u_port.cmd_wdata[15:1] \
                  u_node.u_port.core_addr_q u_node.u_port.core_write_q u_node.u_port.core_wdata_q
CORE_SKEW_EARLY := u_node.sram_addr u_blk0.ring_return
CORE_SKEW_LATE := u_node.ram_req u_node.ram_write_q u_blk0.ring_issue u_blk0.ring_done
TOP_SKEW_EARLY := u_ring.u_port.cmd_addr[0] u_ring.u_port.cmd_wdata[0]
TOP_SKEW_LATE := u_ring.u_port.cmd_addr[4:1] u_ring.u_port.cmd_write u_ring.u_port.cmd_wdata[15:1] \
                 u_ring.u_port.core_addr_q u_ring.u_port.core_write_q u_ring.u_port.core_wdata_q \
                 u_ring.shift_q u_ring.marker_q

# $(1) case, $(2) top module, $(3) early registers, $(4) late registers, $(5) defines
# The synthesis tool writes no editable netlist that keeps every register by name, so Yosys builds the copy.
define reset_skew_run
	rm -rf $(RESET_SKEW_DIR)/$(1)
	python3 scripts/reset_skew.py --top $(2) --work $(RESET_SKEW_DIR)/$(1) \
	  --out $(RESET_SKEW_DIR)/$(1)/$(2)_skew.v --early '$(3)' --late '$(4)' \
	  --black-boxes '$(RESET_SKEW_BLACK_BOXES)' --models '$(abspath $(SIM_CELLS))' $(RESET_SKEW_RTL)
	$(call sim_files,$(RESET_SKEW_DIR)/$(1),$(5),$(RESET_SKEW_DIR)/$(1)/$(2)_skew.v,tests/reset_skew_tb.sv)
endef

ring-reset-skew:
	$(call reset_skew_run,ring,sdf_part,$(RING_SKEW_EARLY),$(RING_SKEW_LATE),)
	$(call sim_run,$(RESET_SKEW_DIR)/ring,+reset=ring,RESET SKEW RING PASS)

core-reset-skew:
	$(call reset_skew_run,core,sdf_part,$(CORE_SKEW_EARLY),$(CORE_SKEW_LATE),)
	$(call sim_run,$(RESET_SKEW_DIR)/core,+reset=core,RESET SKEW CORE PASS)

# the ring reset against an EPOCH write at node 4
top-reset-skew:
	$(call reset_skew_run,top,sdf_top,$(TOP_SKEW_EARLY),$(TOP_SKEW_LATE),RESET_SKEW_TOP)
	$(call sim_run,$(RESET_SKEW_DIR)/top,+reset=ring,RESET SKEW TOP PASS)

# Every test must fail on the RTL as it was before every register that a reset clears at once stopped
# feeding one that takes the reset at an edge. The patch is that change, written with
# `git diff 16c2c57 -- rtl/`, and applied in reverse to a copy of the RTL.
RESET_SKEW_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))
RESET_SKEW_BEFORE = $(BUILD)/reset_skew/before
RESET_SKEW_PATCH = tests/cases/reset_skew/before.patch
RESET_SKEW_CASES := ring core top

.PHONY: test-reset-skew $(addprefix reset-skew-before-,$(RESET_SKEW_CASES))
test-reset-skew:
	$(RESET_SKEW_MAKE) -j3 $(addsuffix -reset-skew,$(RESET_SKEW_CASES))
	test -s $(RESET_SKEW_PATCH)
	rm -rf $(RESET_SKEW_BEFORE)
	mkdir -p $(RESET_SKEW_BEFORE)/rtl
	cp $(SIM_RTL) $(RESET_SKEW_BEFORE)/rtl/
	patch -R -p1 -s -d $(RESET_SKEW_BEFORE) --no-backup-if-mismatch < $(RESET_SKEW_PATCH)
	$(RESET_SKEW_MAKE) -j3 $(addprefix reset-skew-before-,$(RESET_SKEW_CASES))
	@echo "test-reset-skew: the three tests pass on the RTL and fail on the RTL before the change"

# A failure counts only with the test's closing FAIL line, so that a build error or a time-out is not taken
# for it.
$(addprefix reset-skew-before-,$(RESET_SKEW_CASES)): reset-skew-before-%:
	if $(RESET_SKEW_MAKE) $*-reset-skew RESET_SKEW_DIR=$(RESET_SKEW_BEFORE) \
	    RESET_SKEW_RTL="$(addprefix $(RESET_SKEW_BEFORE)/,$(SIM_RTL))" > $(RESET_SKEW_BEFORE)/$*.log 2>&1; then \
	  echo "FAIL: $*-reset-skew passes on the RTL before the change"; exit 1; fi
	grep "^RESET SKEW $$(echo $* | tr a-z A-Z) FAIL: [0-9]* of [0-9]* trials" $(RESET_SKEW_BEFORE)/$*/run.log
	@echo "$*-reset-skew fails on the RTL before the change"
