# Reset skew around one ring or core edge, on a copy of the RTL in which named registers take the reset early

.PHONY: ring-reset-skew core-reset-skew top-reset-skew ring-bit0-reset-skew top-bit0-reset-skew refuse-reset-skew \
        feeder-reset-skew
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

# Cases at one edge. A ring case splits the node's registers around its edge for one frame bit, and the
# feeder case splits the top's core pipeline around a core edge.
RING_BIT0_SKEW_EARLY := u_node.u_port.history
RING_BIT0_SKEW_LATE := u_node.u_port.in_position u_node.u_port.frame_line u_node.u_port.in_frame_q \
                       u_node.u_port.access u_node.u_port.out_data_q u_node.u_port.out_frame_q
TOP_BIT0_SKEW_EARLY := u_ring.u_port.history u_ring.in_data_q
TOP_BIT0_SKEW_LATE := u_ring.u_port.in_position u_ring.u_port.frame_line u_ring.u_port.in_frame_q \
                      u_ring.u_port.access u_ring.in_frame_q
REFUSE_SKEW_NET := u_ring.u_port.core_rst_ring_n
REFUSE_SKEW_EARLY := u_ring.u_port.access u_ring.u_port.req_toggle u_ring.u_port.cmd_addr u_ring.u_port.cmd_write
REFUSE_SKEW_LATE := u_ring.u_port.refused u_ring.u_port.read_data u_ring.u_port.lost
FEEDER_SKEW_EARLY := u_ring.shift_q u_ring.marker_q u_feeder.shift u_feeder.field_width u_feeder.field_mask \
                     u_feeder.marker_tag u_feeder.marker_epoch u_feeder.marked_field u_feeder.marked_top \
                     u_feeder.marked_aligned u_feeder.wraps u_feeder.wrap_base u_feeder.wrap_next
FEEDER_SKEW_LATE := u_feeder.marker_due u_feeder.check_valid u_feeder.skid_valid u_feeder.realign \
                    u_feeder.rebase_armed u_feeder.marker_owed u_feeder.wrap_fresh

# $(1) case, $(2) top module, $(3) early registers, $(4) late registers, $(5) more options of the script
# The synthesis tool writes no editable netlist that keeps every register by name, so Yosys builds the copy.
define reset_skew_copy
	rm -rf $(RESET_SKEW_DIR)/$(1)
	python3 scripts/reset_skew.py --top $(2) --work $(RESET_SKEW_DIR)/$(1) \
	  --out $(RESET_SKEW_DIR)/$(1)/$(2)_skew.v --early '$(3)' --late '$(4)' $(5) \
	  --black-boxes '$(RESET_SKEW_BLACK_BOXES)' --models '$(abspath $(SIM_CELLS))' $(RESET_SKEW_RTL)
endef

# $(1) case, $(2) top module, $(3) early registers, $(4) late registers, $(5) defines
define reset_skew_run
	$(call reset_skew_copy,$(1),$(2),$(3),$(4),)
	$(call sim_files,$(RESET_SKEW_DIR)/$(1),$(5),$(RESET_SKEW_DIR)/$(1)/$(2)_skew.v,tests/reset_skew_tb.sv)
endef

# $(1) case, $(2) top module, $(3) early registers, $(4) late registers, $(5) defines, $(6) more options
define reset_skew_edge_run
	$(call reset_skew_copy,$(1),$(2),$(3),$(4),$(6))
	$(call sim_files,$(RESET_SKEW_DIR)/$(1),$(5),$(RESET_SKEW_DIR)/$(1)/$(2)_skew.v tb/sdf_model_pkg.sv,tests/reset_skew_edge_tb.sv)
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

# The upstream node is built like this one. Where the skew log shows its output register with an
# asynchronous reset, the bench clears ring_in_data between edges and leaves ring_in_frame, as that register
# can. Otherwise the upstream register clears both at one edge.
RING_BIT0_UPSTREAM = $$(grep -q '^late u_node.u_port.out_data_q\[0\]: asynchronous reset' \
                     $(RESET_SKEW_DIR)/ring-bit0/skew.log && echo +upstream_async)

ring-bit0-reset-skew:
	$(call reset_skew_edge_run,ring-bit0,sdf_part,$(RING_BIT0_SKEW_EARLY),$(RING_BIT0_SKEW_LATE),,)
	$(call sim_run,$(RESET_SKEW_DIR)/ring-bit0,+case=ring-bit0 $(RING_BIT0_UPSTREAM),RESET SKEW RING-BIT0 PASS)

top-bit0-reset-skew:
	$(call reset_skew_edge_run,top-bit0,sdf_top,$(TOP_BIT0_SKEW_EARLY),$(TOP_BIT0_SKEW_LATE),RESET_SKEW_TOP,)
	$(call sim_run,$(RESET_SKEW_DIR)/top-bit0,+case=top-bit0,RESET SKEW TOP-BIT0 PASS)

# The node's ring-domain copy of the core reset reaches the registers loaded by accept ahead of those loaded
# by refuse and abort.
refuse-reset-skew:
	$(call reset_skew_edge_run,refuse,sdf_top,$(REFUSE_SKEW_EARLY),$(REFUSE_SKEW_LATE),RESET_SKEW_TOP,--early-net $(REFUSE_SKEW_NET))
	$(call sim_run,$(RESET_SKEW_DIR)/refuse,+case=refuse,RESET SKEW REFUSE PASS)

feeder-reset-skew:
	$(call reset_skew_edge_run,feeder,sdf_top,$(FEEDER_SKEW_EARLY),$(FEEDER_SKEW_LATE),RESET_SKEW_TOP,)
	$(call sim_run,$(RESET_SKEW_DIR)/feeder,+case=feeder,RESET SKEW FEEDER PASS)

# Every test must fail on the RTL before its repair. The first three cases belong to the change in which
# every register that a reset clears at once stopped feeding one that takes the reset at an edge
# (before.patch, `git diff 16c2c57 -- rtl/`), and the cases at one edge to the reset changes made after
# release 1.6 (before_1p7.patch, `git diff 51cb4c2 -- rtl/`). Taking back before_1p7.patch gives the
# release 1.6 RTL, and before.patch is taken back from that, since it no longer applies to the later RTL.
RESET_SKEW_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))
RESET_SKEW_BEFORE = $(BUILD)/reset_skew/before
RESET_SKEW_BEFORE_1P7 = $(BUILD)/reset_skew/before_1p7
RESET_SKEW_PATCH = tests/cases/reset_skew/before.patch
RESET_SKEW_PATCH_1P7 = tests/cases/reset_skew/before_1p7.patch
RESET_SKEW_FIRST_CASES := ring core top
RESET_SKEW_EDGE_CASES := ring-bit0 top-bit0 refuse feeder
RESET_SKEW_CASES := $(RESET_SKEW_FIRST_CASES) $(RESET_SKEW_EDGE_CASES)

.PHONY: test-reset-skew $(addprefix reset-skew-before-,$(RESET_SKEW_CASES))
test-reset-skew:
	$(RESET_SKEW_MAKE) -j3 $(addsuffix -reset-skew,$(RESET_SKEW_CASES))
	test -s $(RESET_SKEW_PATCH)
	test -s $(RESET_SKEW_PATCH_1P7)
	rm -rf $(RESET_SKEW_BEFORE) $(RESET_SKEW_BEFORE_1P7)
	mkdir -p $(RESET_SKEW_BEFORE_1P7)/rtl $(RESET_SKEW_BEFORE)
	cp $(SIM_RTL) $(RESET_SKEW_BEFORE_1P7)/rtl/
	patch -R -p1 -s -d $(RESET_SKEW_BEFORE_1P7) --no-backup-if-mismatch < $(RESET_SKEW_PATCH_1P7)
	cp -r $(RESET_SKEW_BEFORE_1P7)/rtl $(RESET_SKEW_BEFORE)/
	patch -R -p1 -s -d $(RESET_SKEW_BEFORE) --no-backup-if-mismatch < $(RESET_SKEW_PATCH)
	$(RESET_SKEW_MAKE) -j3 $(addprefix reset-skew-before-,$(RESET_SKEW_CASES))
	@echo "test-reset-skew: the $(words $(RESET_SKEW_CASES)) tests pass on the RTL and fail on the RTL before their repair"

# A failure counts only with the test's closing FAIL line, so that a build error or a time-out is not taken
# for it.
reset_skew_before_dir = $(if $(filter $(1),$(RESET_SKEW_EDGE_CASES)),$(RESET_SKEW_BEFORE_1P7),$(RESET_SKEW_BEFORE))

$(addprefix reset-skew-before-,$(RESET_SKEW_CASES)): reset-skew-before-%:
	if $(RESET_SKEW_MAKE) $*-reset-skew RESET_SKEW_DIR=$(call reset_skew_before_dir,$*) \
	    RESET_SKEW_RTL="$$(echo $(call reset_skew_before_dir,$*)/rtl/*.v)" > $(call reset_skew_before_dir,$*)/$*.log 2>&1; then \
	  echo "FAIL: $*-reset-skew passes on the RTL before its repair"; exit 1; fi
	grep "^RESET SKEW $$(echo $* | tr a-z A-Z) FAIL: [0-9]* of [0-9]* trials" $(call reset_skew_before_dir,$*)/$*/run.log
	@echo "$*-reset-skew fails on the RTL before its repair"
