# Partition floorplan and scan targets on the placed design and the flow's settings, with planted cases

.PHONY: check-floorplan-part test-check-floorplan-part
FLOORPLAN_PART_DEF ?= $(PART)/place/sdf_part.def
FLOORPLAN_PART_CHECKS ?= $(SPARE_CHECKS)/floorplan_part
FLOORPLAN_PART_TESTS = $(FLOORPLAN_PART_CHECKS)/cases

# The placed design is read where it lies, never rebuilt from here.
check-floorplan-part:
	@test -s $(FLOORPLAN_PART_DEF) || { echo "FAIL: $(FLOORPLAN_PART_DEF) is missing"; exit 1; }
	mkdir -p $(FLOORPLAN_PART_CHECKS)
	PART_STAGE=place PART_DEF=$(FLOORPLAN_PART_DEF) $(SPARE_CHECK_RUN) 2>&1 | tee $(FLOORPLAN_PART_CHECKS)/check.log

# A settings case runs the clean DEF with one more configuration file, whose lines override the flow's.
# $(1) case, $(2) message, $(3) lines of the extra file
define floorplan_settings_case
	@printf '$(3)\n' > $(FLOORPLAN_PART_TESTS)/$(1).mk
	@if PART_STAGE=place PART_DEF=$(FLOORPLAN_PART_TESTS)/clean.def \
	    PART_CONFIG="$(SPARE_CHECK_CONFIG) $(FLOORPLAN_PART_TESTS)/$(1).mk" $(OPENROAD) scripts/check_spare_sets.tcl \
	    > $(FLOORPLAN_PART_TESTS)/$(1).log 2>&1; then \
	  echo "MISS: case $(1): the check passed it"; echo $(1) >> $(FLOORPLAN_PART_TESTS)/misses; \
	elif grep -q 'FAIL: .*$(2)' $(FLOORPLAN_PART_TESTS)/$(1).log; then \
	  echo "case $(1): $$(grep -m 1 'FAIL: .*$(2)' $(FLOORPLAN_PART_TESTS)/$(1).log)"; \
	else \
	  echo "MISS: case $(1): the check failed without '$(2)'"; echo $(1) >> $(FLOORPLAN_PART_TESTS)/misses; \
	fi
endef

# The DEF cases reuse the spare set cases' edit and judgement, on the placed design.
test-check-floorplan-part: SPARE_CHECK_TESTS = $(FLOORPLAN_PART_TESTS)
test-check-floorplan-part: SPARE_CHECK_RUN = PART_STAGE=place PART_CONFIG="$(SPARE_CHECK_CONFIG)" $(OPENROAD) scripts/check_spare_sets.tcl
test-check-floorplan-part:
	@test -s $(FLOORPLAN_PART_DEF) || { echo "FAIL: $(FLOORPLAN_PART_DEF) is missing"; exit 1; }
	rm -rf $(FLOORPLAN_PART_TESTS)
	mkdir -p $(FLOORPLAN_PART_TESTS)
	cp $(FLOORPLAN_PART_DEF) $(SPARE_CHECK_CLEAN)
	PART_DEF=$(SPARE_CHECK_CLEAN) $(SPARE_CHECK_RUN) > $(SPARE_CHECK_TESTS)/clean.log 2>&1 \
	  || { grep -h '^FAIL' $(SPARE_CHECK_TESTS)/clean.log; echo "FAIL: the clean DEF does not pass"; exit 1; }
	@echo "clean: $$(grep -h '^check_spare_sets' $(SPARE_CHECK_TESTS)/clean.log)"

	$(call floorplan_settings_case,top_layer,setting MAX_ROUTING_LAYER is not Metal5,export MAX_ROUTING_LAYER = Metal4)
	$(call floorplan_settings_case,bottom_layer,setting MIN_ROUTING_LAYER is not Metal2,export MIN_ROUTING_LAYER = Metal1)
	$(call floorplan_settings_case,halo_narrow,macro halo of 1 um is under 2 um,export PART_MACRO_HALO = 1)

	$(call spare_check_case,table_r0,table map .* is R0$(comma) not MX,\
	  sed '0$(comma)/RM_IHPSG13_1P_64x64_c2_bm_bist + FIXED/s/\( RM_IHPSG13_1P_64x64_c2_bm_bist + FIXED ( [0-9]* [0-9]* )\) FS/\1 N/')
	$(call spare_check_case,west_pin_moved,is not at the height and layer of,\
	  sed '/^    - lane_in_data\[5\] /$(comma)/FIXED/s/FIXED ( \([0-9]*\) \([0-9]*\) )/FIXED ( \1 1000 )/')
	$(call spare_check_case,cell_in_halo,cells lie within the 4 um halo of a macro,\
	  sed 's/^\(    - scan_in_buffer_0 sg13g2_buf_2 + PLACED \)( [0-9]* [0-9]* )/\1( 40000 450000 )/')
	$(call spare_check_case,supply_pin_layer,supply pin VDD is not on TopMetal1,\
	  sed '/^    - VDD + NET VDD /$(comma)/LAYER/s/LAYER TopMetal1/LAYER Metal5/')
	$(call spare_check_case,chain_cut,chain [0-9] does not start at scan_in,sed '0$(comma)/ ( [^ ]* SCD )/s/ ( [^()]* SCD )//')
	$(call spare_check_case,scan_enable_open,scan enable of .* does not come from scan_en,sed '0$(comma)/ ( [^ ]* SCE )/s/ ( [^()]* SCE )//')
	$(call spare_check_case,set_gate_off_port,spare clock gate spare_5_clock_gate is not on the core_clk port net,\
	  $(call MOVE_PIN,spare_5_clock_gate CLK,spare_5_clock_gate GATE))
	$(call spare_check_case,ring_gate_on_core_clk,chain 8 holds .*$(comma) which is not on ring_clk,\
	  $(call MOVE_PIN,spare_21_clock_gate CLK,PIN core_clk))
	$(call spare_check_case,block_removed,utilization [0-9.]* % lies outside 56 to 62 % at placement,\
	  perl -ne 'next if /^    - u_blk1\.\S* sg13g2_/; s/ \( u_blk1\.(?!(?:u_lookup|u_corr)\.u_sram\.u_sram )\S* \S* \)//g; print')
	@if [ -s $(SPARE_CHECK_TESTS)/misses ]; then \
	  echo "FAIL: placed floorplan check cases missed: $$(tr '\n' ' ' < $(SPARE_CHECK_TESTS)/misses)"; exit 1; fi
	@echo "PASS: the placed partition passes and every planted fault fails with its message"
