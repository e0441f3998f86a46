# Scan shift and reset simulations on the RTL and the final netlists

SIMS := $(BUILD)/sims
SIM_TIMEOUT ?= 1800
PART_NETLIST ?= $(BUILD)/sdf_part/final/sdf_part.v
TOP_NETLIST ?= $(BUILD)/sdf_top/final/sdf_top.v
PART_STITCH_LOG ?= $(BUILD)/sdf_part/flow/logs/ihp-sg13g2/sdf_part/base/3_3_place_gp.log
TOP_STITCH_LOG ?= $(BUILD)/sdf_top/flow/logs/ihp-sg13g2/sdf_top/base/3_3_place_gp.log

# kit models, with the SRAMs in their functional form
KIT_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SIM_CELLS := $(KIT_MODELS)/sg13g2_stdcell/verilog/sg13g2_udp.v \
             $(KIT_MODELS)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
             $(KIT_MODELS)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
             $(KIT_MODELS)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
             $(KIT_MODELS)/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v
SIM_RTL := $(sort $(wildcard rtl/*.v))

.PHONY: scan-shift-part scan-shift-top reset-x-rtl reset-x-part reset-x-top

# $(1) run folder, $(2) defines, $(3) design files, $(4) testbench
# Design and model files go in as libraries, so that the testbench is the only root.
define sim_files
	mkdir -p $(1)
	@for file in $(abspath $(SIM_CELLS) $(3)); do test -s $$file || { echo "missing simulation input: $$file"; exit 1; }; done
	@{ echo '+define+FUNCTIONAL'; for define in $(2); do echo "+define+$$define"; done; \
	  for file in $(abspath $(SIM_CELLS) $(3)); do echo "-v $$file"; done; echo $(abspath $(4)); } > $(1)/files.f
endef

# $(1) run folder, $(2) plusargs, $(3) line that a passing run prints
define sim_run
	timeout $(SIM_TIMEOUT) $(SIMULATE) -f $(1)/files.f $(2) 2>&1 | tee $(1)/run.log
	grep -q '^$(3)' $(1)/run.log
endef

# chain lengths from the stitch report, one "chain flops" pair a line
define stitch_lengths
	test -s $(1) || { echo "no stitch report at $(1)$(3)"; exit 1; }
	sed -n 's/.*Scan chain \([0-9]*\): \([0-9]*\) flops.*/\1 \2/p' $(1) > $(2)
	test $$(wc -l < $(2)) -eq 9 || { echo "$(1) reports $$(wc -l < $(2)) chains, not 9$(3)"; exit 1; }
endef

# Scan shift
scan-shift-part:
	$(call sim_files,$(SIMS)/scan_part,,$(PART_NETLIST),tests/scan_shift_tb.sv)
	$(call stitch_lengths,$(PART_STITCH_LOG),$(SIMS)/scan_part/lengths.txt,)
	$(call sim_run,$(SIMS)/scan_part,$$(sed 's/\(.*\) \(.*\)/+length\1=\2/' $(SIMS)/scan_part/lengths.txt),SCAN SHIFT PASS)

# A top chain holds the top's own flops and then the same chain of each of the four partitions.
scan-shift-top:
	$(call sim_files,$(SIMS)/scan_top,SCAN_TOP,$(TOP_NETLIST) $(PART_NETLIST),tests/scan_shift_tb.sv)
	$(call stitch_lengths,$(PART_STITCH_LOG),$(SIMS)/scan_top/part_lengths.txt,)
	$(call stitch_lengths,$(TOP_STITCH_LOG),$(SIMS)/scan_top/top_lengths.txt,: the top's chains are not stitched)
	join $(SIMS)/scan_top/top_lengths.txt $(SIMS)/scan_top/part_lengths.txt \
	  | awk '{print $$1, $$2 + 4 * $$3}' > $(SIMS)/scan_top/lengths.txt
	test $$(wc -l < $(SIMS)/scan_top/lengths.txt) -eq 9
	$(call sim_run,$(SIMS)/scan_top,$$(sed 's/\(.*\) \(.*\)/+length\1=\2/' $(SIMS)/scan_top/lengths.txt),SCAN SHIFT PASS)

# Reset from an unknown state
reset-x-rtl:
	$(call sim_files,$(SIMS)/reset_rtl_part,,$(SIM_RTL),tests/reset_x_tb.sv)
	$(call sim_run,$(SIMS)/reset_rtl_part,,RESET X PASS)
	$(call sim_files,$(SIMS)/reset_rtl_top,RESET_X_TOP,$(SIM_RTL),tests/reset_x_tb.sv)
	$(call sim_run,$(SIMS)/reset_rtl_top,,RESET X PASS)

reset-x-part:
	$(call sim_files,$(SIMS)/reset_part,,$(PART_NETLIST),tests/reset_x_tb.sv)
	$(call sim_run,$(SIMS)/reset_part,,RESET X PASS)

reset-x-top:
	$(call sim_files,$(SIMS)/reset_top,RESET_X_TOP,$(TOP_NETLIST) $(PART_NETLIST),tests/reset_x_tb.sv)
	$(call sim_run,$(SIMS)/reset_top,,RESET X PASS)

# Reference model on the written cases: the cases' generator is a second implementation of the rules
.PHONY: model lane-latency
model:
	mkdir -p $(SIMS)/model
	python3 tests/cases/gen_cases.py --out $(SIMS)/model/cases
	for file in decode epoch frames merge; do cmp tests/cases/$$file.txt $(SIMS)/model/cases/$$file.txt; done
	verilator --binary -Wno-fatal --top-module model_main tb/sdf_model_pkg.sv tb/model_main.sv --Mdir $(SIMS)/model/obj -o model_main \
	  > $(SIMS)/model/build.log 2>&1 || { tail -20 $(SIMS)/model/build.log; exit 1; }
	$(SIMS)/model/obj/model_main | tee $(SIMS)/model/run.log
	grep -q "^[0-9]* passed, 0 failed" $(SIMS)/model/run.log

# Lane latency from each partition's lane output to the singles port, against 8 cycles
lane-latency:
	$(call sim_files,$(SIMS)/lane_latency,,$(SIM_RTL) tb/sdf_model_pkg.sv,tests/lane_latency_tb.sv)
	$(call sim_run,$(SIMS)/lane_latency,+period_ns=8.51,BENCH PASS)

# The same lane latency test on the final netlists of both levels
.PHONY: lane-latency-netlist
lane-latency-netlist:
	$(call sim_files,$(SIMS)/lane_latency_netlist,,$(TOP_NETLIST) $(PART_NETLIST) tb/sdf_model_pkg.sv,tests/lane_latency_tb.sv)
	$(call sim_run,$(SIMS)/lane_latency_netlist,+period_ns=8.51,BENCH PASS)

# Runs of the top-level testbench that are too long for the sign-off set, on the RTL
BENCH_SEED ?= 1

.PHONY: bench-rates
bench-rates:
	$(call sim_files,$(SIMS)/bench_rates,,$(SIM_RTL) tb/sdf_model_pkg.sv,tb/sdf_tb.sv)
	$(call sim_run,$(SIMS)/bench_rates,+test=rates +seed=$(BENCH_SEED) +period_ns=8.51,BENCH PASS)
