# Partition floorplan, spare set and scan chain checks, and the chain report of the spare runs

.PHONY: check-spare-sets test-check-spare-sets chain-report test-chain-report
SPARE_CHECKS ?= $(BUILD)/spare_checks
comma := ,
SPARE_CHECK_DEF ?= $(PART)/final/sdf_part.def
SPARE_CHECK_CONFIG ?= flow/sdf_part/config.mk
SPARE_CHECK_RUN = PART_CONFIG="$(SPARE_CHECK_CONFIG)" $(OPENROAD) scripts/check_spare_sets.tcl

# The layout is read where it lies, never rebuilt from here.
check-spare-sets:
	@test -s $(SPARE_CHECK_DEF) || { echo "FAIL: $(SPARE_CHECK_DEF) is missing"; exit 1; }
	mkdir -p $(SPARE_CHECKS)
	PART_DEF=$(SPARE_CHECK_DEF) $(SPARE_CHECK_RUN) 2>&1 | tee $(SPARE_CHECKS)/check_spare_sets.log

# Moves pin $(1) ("instance pin") of the DEF on stdin to the net of pin $(2), and fails when either is
# not there. Names come in through the environment, since they hold backslashes.
MOVE_PIN = PIN="$(1)" BESIDE="$(2)" awk 'BEGIN { pin = "( " ENVIRON["PIN"] " )"; beside = "( " ENVIRON["BESIDE"] " )" } \
  { while ((at = index($$0, " " pin)) > 0) { $$0 = substr($$0, 1, at - 1) substr($$0, at + length(pin) + 1); taken++ } \
    if (!placed && (at = index($$0, beside)) > 0) { \
      $$0 = substr($$0, 1, at + length(beside) - 1) " " pin substr($$0, at + length(beside)); placed++ } \
    print } \
  END { if (!taken || !placed) { print "cannot move " pin " to the net of " beside > "/dev/stderr"; exit 1 } }'

SPARE_CHECK_TESTS ?= $(SPARE_CHECKS)/test_check_floorplan
SPARE_CHECK_CLEAN = $(SPARE_CHECK_TESTS)/clean.def

# Field $(2) of the clean run's line on spare set $(1): 6 chain, 9 entry element, 11 first flop,
# 14 next element
SPARE_CHECK_ROUTE = $$(awk -v set="$(1)" '$$1 == "spare" && $$2 == "set" && $$3 == set && $$4 == "on" \
  { field = $$$(2); sub(/[:,]$$/, "", field); print field }' $(SPARE_CHECK_TESTS)/clean.log)

# A set of another chain than set 0's, to move onto set 0's chain
SPARE_CHECK_OTHER = $$(awk '$$1 == "spare" && $$2 == "set" && $$4 == "on" { sub(/:$$/, "", $$6); chain[$$3] = $$6 } \
  END { for (set in chain) if (chain[set] != chain[0] && chain[set] + 0 < 8) { print set; exit } }' $(SPARE_CHECK_TESTS)/clean.log)

# $(1) case, $(2) message that the check must give, $(3) edit from the clean DEF on stdin to the case on
# stdout. A miss is noted and the cases go on.
define spare_check_case
	@if ! ( $(3) ) < $(SPARE_CHECK_CLEAN) > $(SPARE_CHECK_TESTS)/$(1).def; then \
	  echo "MISS: case $(1): the edit failed"; echo $(1) >> $(SPARE_CHECK_TESTS)/misses; \
	elif cmp -s $(SPARE_CHECK_CLEAN) $(SPARE_CHECK_TESTS)/$(1).def; then \
	  echo "MISS: case $(1): the edit changed nothing"; echo $(1) >> $(SPARE_CHECK_TESTS)/misses; \
	elif PART_DEF=$(SPARE_CHECK_TESTS)/$(1).def $(SPARE_CHECK_RUN) > $(SPARE_CHECK_TESTS)/$(1).log 2>&1; then \
	  echo "MISS: case $(1): the check passed it"; echo $(1) >> $(SPARE_CHECK_TESTS)/misses; \
	elif grep -q 'FAIL: .*$(2)' $(SPARE_CHECK_TESTS)/$(1).log; then \
	  echo "case $(1): $$(grep -m 1 'FAIL: .*$(2)' $(SPARE_CHECK_TESTS)/$(1).log)"; \
	else \
	  grep -m 5 -h 'FAIL\|Error' $(SPARE_CHECK_TESTS)/$(1).log; \
	  echo "MISS: case $(1): the check failed without '$(2)'"; echo $(1) >> $(SPARE_CHECK_TESTS)/misses; \
	fi
	@rm -f $(SPARE_CHECK_TESTS)/$(1).def
endef

# Output pin of the core_clk tree's root in the clean DEF, which is a buffer or an inverter
CORE_ROOT_OUTPUT = $$(awk '$$2 == "clkbuf_0_core_clk" { print ($$3 ~ /_inv_/ ? "Y" : "X"); exit }' $(SPARE_CHECK_CLEAN))

# The ring tree's root buffer drawn as an inverter of the same drive, for the case of an inverted clock
RING_ROOT_INVERTED = sed -e 's/- clkbuf_0_ring_clk sg13g2_buf_\([0-9]*\) /- clkbuf_0_ring_clk sg13g2_inv_\1 /' \
  -e 's/( clkbuf_0_ring_clk X )/( clkbuf_0_ring_clk Y )/'

# The clean DEF must pass first, or the failures below prove nothing.
test-check-spare-sets:
	@test -s $(SPARE_CHECK_DEF) || { echo "FAIL: $(SPARE_CHECK_DEF) is missing"; exit 1; }
	rm -rf $(SPARE_CHECK_TESTS)
	mkdir -p $(SPARE_CHECK_TESTS)
	cp $(SPARE_CHECK_DEF) $(SPARE_CHECK_CLEAN)
	PART_DEF=$(SPARE_CHECK_CLEAN) $(SPARE_CHECK_RUN) > $(SPARE_CHECK_TESTS)/clean.log 2>&1 \
	  || { grep -h '^FAIL' $(SPARE_CHECK_TESTS)/clean.log; echo "FAIL: the clean DEF does not pass"; exit 1; }
	@echo "clean: $$(grep -h '^check_spare_sets' $(SPARE_CHECK_TESTS)/clean.log)"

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

	$(call spare_check_case,set_missing_cell,spare set 3 holds .*not the planned mix,\
	  sed -e '/^    - spare_3_gate_0 /d' -e 's/ ( spare_3_gate_0 [A-Z0-9_]* )//g')
	$(call spare_check_case,spare_input_floating,spare gate spare_0_gate_0 (sg13g2_inv_1) input A is not tied low,\
	  sed 's/ ( spare_0_gate_0 A )//')
	$(call spare_check_case,set_gate_open,spare clock gate spare_2_clock_gate does not take scan_en on GATE,\
	  sed 's/ ( spare_2_clock_gate GATE )//')
	$(call spare_check_case,set_gate_on_core_clk,spare clock gate spare_5_clock_gate does not take CLK from clock_gate_spare_branch,\
	  $(call MOVE_PIN,spare_5_clock_gate CLK,PIN core_clk))
	$(call spare_check_case,branch_gate_behind_root,clock_gate_spare_branch does not take CLK from the core_clk port net,\
	  $(call MOVE_PIN,clock_gate_spare_branch CLK,clkbuf_0_core_clk $(CORE_ROOT_OUTPUT)))
	$(call spare_check_case,branch_gate_open,clock_gate_spare_branch does not take scan_en on SCE,\
	  sed 's/ ( clock_gate_spare_branch SCE )//')
	$(call spare_check_case,ring_gate_inverted,ring set gate spare_21_clock_gate is not on a ring_clk tree net: its clock is inverted,\
	  $(RING_ROOT_INVERTED) | $(call MOVE_PIN,spare_21_clock_gate CLK,clkbuf_0_ring_clk Y))
	$(call spare_check_case,ring_gate_on_port,ring set gate spare_21_clock_gate is not on a ring_clk tree net: it is on the ring_clk port net,\
	  $(call MOVE_PIN,spare_21_clock_gate CLK,PIN ring_clk))
	$(call spare_check_case,set_buffer_weak,set buffer clkbuf_spare_6 is sg13g2_buf_2$(comma) not sg13g2_buf_4,\
	  sed 's/^\(    - clkbuf_spare_6 \)sg13g2_buf_4 /\1sg13g2_buf_2 /')
	$(call spare_check_case,set_buffer_bypassed,spare flop spare_4_flop_0 is not clocked by clkbuf_spare_4,\
	  $(call MOVE_PIN,spare_4_flop_0 CLK,spare_4_clock_gate GCLK))
	$(call spare_check_case,spare_data_floating,spare flop spare_2_flop_3 has its D input not tied low,sed 's/ ( spare_2_flop_3 D )//')
	$(call spare_check_case,spare_reset_free,spare flop spare_2_flop_1 is not held in reset by scan_en,\
	  sed 's/ ( spare_2_flop_1 RESET_B )//')

	$(call spare_check_case,set_buffer_deleted,spare set 12 has no set buffer clkbuf_spare_12,\
	  sed -e '/^    - clkbuf_spare_12 /d' -e 's/ ( clkbuf_spare_12 [A-Z] )//g')
	$(call spare_check_case,branch_gate_deleted,no clock_gate_spare_branch,\
	  sed -e '/^    - clock_gate_spare_branch /d' -e 's/ ( clock_gate_spare_branch [A-Z]* )//g')

	$(call spare_check_case,lockup_deleted,spare set 11 has no lockup latch scan_lockup_11,\
	  sed -e '/^    - scan_lockup_11 /d' -e 's/ ( scan_lockup_11 [A-Z_]* )//g')
	$(call spare_check_case,lockup_gate_moved,GATE_N of scan_lockup_8 is not on the gated clock of spare_8_clock_gate,\
	  $(call MOVE_PIN,scan_lockup_8 GATE_N,clkbuf_spare_8 X))
	$(call spare_check_case,lockup_reset_low,RESET_B of scan_lockup_7 is not tied high,\
	  $(call MOVE_PIN,scan_lockup_7 RESET_B,spare_7_low_0 L_LO))
	$(call spare_check_case,lockup_bypassed,scan_lockup_0 is on no chain,\
	  $(call MOVE_PIN,$(call SPARE_CHECK_ROUTE,0,14) SCD,scan_lockup_0 D))
	$(call spare_check_case,lockup_ends_chain,scan_lockup_0 ends chain,\
	  $(call MOVE_PIN,scan_out_buffer_$(call SPARE_CHECK_ROUTE,0,6) A,scan_lockup_0 Q))

	$(call spare_check_case,flop_other_chain,spare flop spare_0_flop_3 is on chain 8$(comma) not a core_clk chain,\
	  sed -e 's/( spare_0_flop_3 \(SCD\|Q\) )/( swapped_flop \1 )/' -e 's/( spare_21_flop_3 \(SCD\|Q\) )/( spare_0_flop_3 \1 )/' \
	      -e 's/( swapped_flop \([A-Z]*\) )/( spare_21_flop_3 \1 )/')
	$(call spare_check_case,flop_other_set_chain,spare flop spare_[03]_flop_3 is on chain [0-7]$(comma) away from its set on chain,\
	  sed -e 's/( spare_0_flop_3 \(SCD\|Q\) )/( swapped_flop \1 )/' -e 's/( spare_3_flop_3 \(SCD\|Q\) )/( spare_0_flop_3 \1 )/' \
	      -e 's/( swapped_flop \([A-Z]*\) )/( spare_3_flop_3 \1 )/')
	$(call spare_check_case,lockup_before_run,spare set 0 is not one run of 8 flops ending in scan_lockup_0,\
	  $(call MOVE_PIN,$(call SPARE_CHECK_ROUTE,0,14) SCD,scan_lockup_0 D) \
	  | $(call MOVE_PIN,scan_lockup_0 D,$(call SPARE_CHECK_ROUTE,0,11) SCD) \
	  | $(call MOVE_PIN,$(call SPARE_CHECK_ROUTE,0,11) SCD,scan_lockup_0 Q))
	$(call spare_check_case,set_after_lockup,spare set 1 on chain [0-9]* does not follow a design flop (scan_lockup_0),\
	  $(call MOVE_PIN,$(call SPARE_CHECK_ROUTE,1,14) SCD,$(call SPARE_CHECK_ROUTE,1,11) SCD) \
	  | $(call MOVE_PIN,$(call SPARE_CHECK_ROUTE,1,11) SCD,scan_lockup_0 Q) \
	  | $(call MOVE_PIN,$(call SPARE_CHECK_ROUTE,0,14) SCD,scan_lockup_1 Q))
	$(call spare_check_case,four_sets_on_chain,chain [0-7] holds 4 spare sets$(comma) over 3,\
	  other=$(SPARE_CHECK_OTHER); \
	  $(call MOVE_PIN,$(call SPARE_CHECK_ROUTE,$$other,14) SCD,$(call SPARE_CHECK_ROUTE,$$other,11) SCD) \
	  | $(call MOVE_PIN,$(call SPARE_CHECK_ROUTE,$$other,11) SCD,$(call SPARE_CHECK_ROUTE,0,11) SCD) \
	  | $(call MOVE_PIN,$(call SPARE_CHECK_ROUTE,0,11) SCD,scan_lockup_$$other Q))

# The ring set stands near the centre gap too, so both sets leave for band B. A check of the bands
# alone would pass this case.
	$(call spare_check_case,centre_gap_sets_moved,spare coverage [0-9.]* um lies over 300 um,\
	  sed '/^    - spare_\(19\|21\)_/s/PLACED ( [0-9]* [0-9]* )/PLACED ( 145440 718200 )/')
	@if [ -s $(SPARE_CHECK_TESTS)/misses ]; then \
	  echo "FAIL: floorplan check cases missed: $$(tr '\n' ' ' < $(SPARE_CHECK_TESTS)/misses)"; exit 1; fi
	@echo "PASS: the clean DEF passes and every planted fault fails with its message"

# Chain report: each spare set's run in mode shift at the slow and fast corners, each in its own
# session, on the sign-off extraction
CHAIN_OUT ?= $(SPARE_CHECKS)/chain
CHAIN_DB ?= $(PART)/final/sdf_part.odb
CHAIN_RC ?= $(PART)/rc/parasitics
CHAIN_SPEF_SLOW ?= $(CHAIN_RC)/slow_1p08V_125C.spef
CHAIN_SPEF_FAST ?= $(CHAIN_RC)/fast_1p32V_m40C.spef
CHAIN_DEF ?= $(basename $(CHAIN_DB)).def
CHAIN_RC_REPORT ?= $(dir $(CHAIN_RC))report.json
CHAIN_RUN = PART_SRAM_LIB_DIR=$(abspath $(PART_LIB)) PART_SDC_FILE=$(abspath $(PART_SDC)) $(PNR) scripts/chain_report.tcl

# $(1) corner, $(2) layout, $(3) SPEF, $(4) table, with the log beside it. A run passes only with its closing line.
chain_run = CHAIN_CORNER=$(1) CHAIN_DB=$(2) CHAIN_SPEF=$(3) CHAIN_TABLE=$(4) $(CHAIN_RUN) > $(basename $(4)).log 2>&1 \
  && grep -q "^chain_report $(1): every spare set met" $(basename $(4)).log

# The extraction must be sign-off's own of this layout. With the flow's SPEF in its place,
# CHAIN_RC_REPORT is set empty and the run says so.
chain-report:
	@for file in $(CHAIN_DB) $(CHAIN_SPEF_SLOW) $(CHAIN_SPEF_FAST); do \
	  test -s $$file || { echo "FAIL: $$file is missing"; exit 1; }; done
	@if [ -n "$(CHAIN_RC_REPORT)" ]; then \
	  test -s $(CHAIN_RC_REPORT) || { echo "FAIL: no sign-off report at $(CHAIN_RC_REPORT)"; exit 1; }; \
	  grep -q "\"$$(sha256sum $(CHAIN_DEF) | cut -c1-64)\"" $(CHAIN_RC_REPORT) \
	    || { echo "FAIL: $(CHAIN_RC_REPORT) was not run on $(CHAIN_DEF)"; exit 1; }; \
	else \
	  echo "note: the parasitics are not matched to a sign-off report of this layout"; \
	fi
	mkdir -p $(CHAIN_OUT)
	@status=0; \
	for corner in slow fast; do \
	  spef=$$(test $$corner = slow && echo $(CHAIN_SPEF_SLOW) || echo $(CHAIN_SPEF_FAST)); \
	  $(call chain_run,$$corner,$(CHAIN_DB),$$spef,$(CHAIN_OUT)/chain_$$corner.txt) || status=1; \
	  test -s $(CHAIN_OUT)/chain_$$corner.txt && cat $(CHAIN_OUT)/chain_$$corner.txt; \
	  grep -h '^FAIL\|^Error\|^chain_report' $(CHAIN_OUT)/chain_$$corner.log || echo "FAIL: no verdict in $(CHAIN_OUT)/chain_$$corner.log"; \
	done; \
	exit $$status

CHAIN_TESTS ?= $(SPARE_CHECKS)/test_chain_report

# The core_clk tree's root buffer drawn as an inverter of the same drive, in the DEF and the SPEF
CORE_ROOT_INVERTED = sed -e 's/- clkbuf_0_core_clk sg13g2_buf_\([0-9]*\) /- clkbuf_0_core_clk sg13g2_inv_\1 /' \
  -e 's/( clkbuf_0_core_clk X )/( clkbuf_0_core_clk Y )/'
SPEF_CORE_ROOT_INVERTED = awk '$$2 == "clkbuf_0_core_clk" && $$1 ~ /^\*[0-9]+$$/ { id = $$1 } \
  id != "" { key = id ":X"; while ((at = index($$0, key)) > 0) { $$0 = substr($$0, 1, at - 1) id ":Y" substr($$0, at + length(key)); swapped++ } } \
  { print } END { exit !swapped }'
CHAIN_CASE_DEF ?= $(SPARE_CHECK_DEF)
CHAIN_CLEAN = $(CHAIN_TESTS)/clean.def

# Column $(2) of set $(1) in the clean table: 2 chain, 3 predecessor, 4 its kind, 5 first flop,
# 6 successor
CHAIN_FIELD = $$(awk -v set="$(1)" '$$1 == set { print $$$(2) }' $(CHAIN_TESTS)/clean.txt)

# Set 20's run lifted out of its chain and put straight behind scan_lockup_18, with set 18's old
# successor behind scan_lockup_20. Set 20's clock comes later than the GATE_N rise of scan_lockup_18,
# so a compare with that edge would fail this correct pair.
CHAIN_ADJACENT = $(call MOVE_PIN,$(call CHAIN_FIELD,20,6) SCD,$(call CHAIN_FIELD,20,5) SCD) \
  | $(call MOVE_PIN,$(call CHAIN_FIELD,20,5) SCD,scan_lockup_18 Q) \
  | $(call MOVE_PIN,$(call CHAIN_FIELD,18,6) SCD,scan_lockup_20 Q)

# Gives the SCD node of each instance pair in $(1) ("old new ...") on its net in the SPEF on stdin
# to the new instance, and fails when a pair is not found. The moved scan inputs thus keep every net
# of the pair annotated, with the wire of the pin they replace.
SPEF_MOVE_SCD = MOVES="$(1)" awk 'function plain(name) { gsub(/\\/, "", name); return name } \
  BEGIN { pairs = split(ENVIRON["MOVES"], names, " ") / 2; \
    for (i = 1; i <= 2 * pairs; i += 2) { to[plain(names[i])] = plain(names[i + 1]); wanted[plain(names[i])]; wanted[plain(names[i + 1])] } } \
  !ready && $$1 ~ /^\*[0-9]+$$/ && NF == 2 && (plain($$2) in wanted) { id[plain($$2)] = $$1 } \
  !ready && $$1 == "*D_NET" { ready = 1; for (old in to) { if (!(old in id) || !(to[old] in id)) { print "no name map entry for " old " or " to[old] > "/dev/stderr"; exit 1 } \
    node[id[old] ":SCD"] = id[to[old]] ":SCD" } } \
  $$1 == "*D_NET" { in_net = 1; lines = 0; old = "" } \
  in_net { block[++lines] = $$0; if ($$1 == "*I" && ($$2 in node)) old = $$2; \
    if ($$1 == "*END") { for (i = 1; i <= lines; i++) { $$0 = block[i]; if (old != "") for (k = 1; k <= NF; k++) if ($$k == old) $$k = node[old]; print } \
      moved += (old != ""); in_net = 0 } \
    next } \
  { print } \
  END { if (moved != pairs) { print "moved " moved + 0 " of " pairs " scan inputs in the SPEF" > "/dev/stderr"; exit 1 } }'

# $(1) case, $(2) message, $(3) edit of the clean DEF from stdin to stdout (empty keeps it), $(4) SPEF
define chain_case
	@if ! ( $(or $(3),cat) ) < $(CHAIN_CLEAN) > $(CHAIN_TESTS)/$(1).def; then \
	  echo "MISS: case $(1): the edit failed"; echo $(1) >> $(CHAIN_TESTS)/misses; \
	elif $(call chain_run,slow,$(CHAIN_TESTS)/$(1).def,$(4),$(CHAIN_TESTS)/$(1).txt); then \
	  echo "MISS: case $(1): the report passed it"; echo $(1) >> $(CHAIN_TESTS)/misses; \
	elif grep -q 'FAIL: .*$(2)' $(CHAIN_TESTS)/$(1).log; then \
	  echo "case $(1): $$(grep -m 1 'FAIL: .*$(2)' $(CHAIN_TESTS)/$(1).log)"; \
	else \
	  grep -m 5 -h 'FAIL\|Error' $(CHAIN_TESTS)/$(1).log; \
	  echo "MISS: case $(1): the report failed without '$(2)'"; echo $(1) >> $(CHAIN_TESTS)/misses; \
	fi
	@rm -f $(CHAIN_TESTS)/$(1).def
endef

# $(1) case, $(2) set, $(3) predecessor and its kind that the table must give the set, $(4) edit of the
# clean DEF, $(5) SPEF. The report must pass the case at the slow corner.
define chain_pass_case
	@if ! ( $(4) ) < $(CHAIN_CLEAN) > $(CHAIN_TESTS)/$(1).def; then \
	  echo "MISS: case $(1): the edit failed"; echo $(1) >> $(CHAIN_TESTS)/misses; \
	elif ! ( $(call chain_run,slow,$(CHAIN_TESTS)/$(1).def,$(5),$(CHAIN_TESTS)/$(1).txt) ); then \
	  grep -m 5 -h 'FAIL\|Error' $(CHAIN_TESTS)/$(1).log; \
	  echo "MISS: case $(1): the report failed it"; echo $(1) >> $(CHAIN_TESTS)/misses; \
	elif ! awk -v set=$(2) -v after="$(3)" '$$1 == set && $$3 " " $$4 == after { found = 1 } END { exit !found }' \
	      $(CHAIN_TESTS)/$(1).txt; then \
	  echo "MISS: case $(1): the table does not give set $(2) the predecessor $(3)"; echo $(1) >> $(CHAIN_TESTS)/misses; \
	else \
	  awk -v set=$(2) '$$1 == set { printf "case $(1): passed, set %s after %s %s, clock %s ns against %s ns, hold_first %s ns\n", \
	    $$1, $$4, $$3, $$8, $$7, $$10 }' $(CHAIN_TESTS)/$(1).txt; \
	fi
	@rm -f $(CHAIN_TESTS)/$(1).def
endef

# The planted layouts are DEF copies of the final layout, with its SPEF at the slow corner. A moved
# pin has no parasitics of its own on its new net, which only weakens that net's timing.
test-chain-report:
	@for file in $(CHAIN_CASE_DEF) $(CHAIN_SPEF_SLOW); do \
	  test -s $$file || { echo "FAIL: $$file is missing"; exit 1; }; done
	rm -rf $(CHAIN_TESTS)
	mkdir -p $(CHAIN_TESTS)
	cp $(CHAIN_CASE_DEF) $(CHAIN_CLEAN)
	$(call chain_run,slow,$(CHAIN_CLEAN),$(CHAIN_SPEF_SLOW),$(CHAIN_TESTS)/clean.txt) \
	  || { grep -h '^FAIL\|^Error' $(CHAIN_TESTS)/clean.log; echo "FAIL: the clean layout does not pass"; exit 1; }
	@echo "clean: $$(grep -h '^chain_report' $(CHAIN_TESTS)/clean.log)"

	$(call chain_case,lockup_bypassed,spare set 0 has no lockup latch at the exit of its run,\
	  $(call MOVE_PIN,$(call CHAIN_FIELD,0,6) SCD,scan_lockup_0 D),$(CHAIN_SPEF_SLOW))
	$(call chain_case,set_clock_late,spare set 9 clock [0-9.]* ns is later than its predecessor,\
	  $(call MOVE_PIN,clkbuf_spare_9 A,$(call CHAIN_FIELD,9,3) CLK),$(CHAIN_SPEF_SLOW))
	$(call chain_case,set_split,spare set 0 is not on one chain,\
	  sed -e 's/( spare_0_flop_3 \(SCD\|Q\) )/( swapped_flop \1 )/' -e 's/( spare_21_flop_3 \(SCD\|Q\) )/( spare_0_flop_3 \1 )/' \
	      -e 's/( swapped_flop \([A-Z]*\) )/( spare_21_flop_3 \1 )/',$(CHAIN_SPEF_SLOW))
	$(call chain_case,set_at_chain_end,spare set 0 sits at an end of chain,\
	  $(call MOVE_PIN,scan_out_buffer_$(call CHAIN_FIELD,0,2) A,scan_lockup_0 Q),$(CHAIN_SPEF_SLOW))
	$(call chain_case,lockup_gate_late,spare set 10 hold_lockup slack -[0-9.]* ns is negative,\
	  $(call MOVE_PIN,scan_lockup_10 GATE_N,$(call CHAIN_FIELD,10,6) CLK),$(CHAIN_SPEF_SLOW))

	$(call SPEF_MOVE_SCD,$(call CHAIN_FIELD,18,6) $(call CHAIN_FIELD,20,5) $(call CHAIN_FIELD,20,6) $(call CHAIN_FIELD,18,6) \
	  $(call CHAIN_FIELD,20,5) $(call CHAIN_FIELD,20,6)) < $(CHAIN_SPEF_SLOW) > $(CHAIN_TESTS)/adjacent_sets.spef
	$(call chain_pass_case,adjacent_sets,20,scan_lockup_18 latch,$(CHAIN_ADJACENT),$(CHAIN_TESTS)/adjacent_sets.spef)
# With the core_clk tree's root buffer drawn as an inverter, scan_lockup_18 on its output opens on the
# rising edge, before set 20 is clocked.
	$(SPEF_CORE_ROOT_INVERTED) < $(CHAIN_TESTS)/adjacent_sets.spef > $(CHAIN_TESTS)/adjacent_inverted.spef
	$(call chain_case,adjacent_latch_inverted,spare set 20 clock [0-9.]* ns is later than the GATE_N fall of its predecessor latch scan_lockup_18,\
	  $(CHAIN_ADJACENT) | $(CORE_ROOT_INVERTED) | $(call MOVE_PIN,scan_lockup_18 GATE_N,clkbuf_0_core_clk Y),$(CHAIN_TESTS)/adjacent_inverted.spef)

	awk '$$2 == "scan_lockup_q_0" && $$1 ~ /^\*[0-9]+$$/ { id = $$1 } $$1 == "*D_NET" && $$2 == id { skip = 1; dropped = 1 } \
	  !skip { print } skip && $$1 == "*END" { skip = 0 } END { exit !dropped }' $(CHAIN_SPEF_SLOW) > $(CHAIN_TESTS)/no_lockup_net.spef
	$(call chain_case,lockup_net_unextracted,spare set 0: no parasitics at scan_lockup_0/Q,,$(CHAIN_TESTS)/no_lockup_net.spef)
	$(call chain_case,spef_missing,missing input CHAIN_SPEF,,$(CHAIN_TESTS)/none.spef)

	echo '{"inputs": {}}' > $(CHAIN_TESTS)/other_report.json
	@if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) chain-report CHAIN_OUT=$(CHAIN_TESTS)/other_report \
	      CHAIN_DB=$(CHAIN_CLEAN) CHAIN_SPEF_FAST=$(CHAIN_SPEF_SLOW) CHAIN_RC_REPORT=$(CHAIN_TESTS)/other_report.json > $(CHAIN_TESTS)/other_report.log 2>&1; then \
	  echo "MISS: case other_report: the report passed it"; echo other_report >> $(CHAIN_TESTS)/misses; \
	elif grep -q '^FAIL: .*was not run on' $(CHAIN_TESTS)/other_report.log; then \
	  echo "case other_report: $$(grep -m 1 '^FAIL' $(CHAIN_TESTS)/other_report.log)"; \
	else \
	  cat $(CHAIN_TESTS)/other_report.log; \
	  echo "MISS: case other_report: the report failed without 'was not run on'"; echo other_report >> $(CHAIN_TESTS)/misses; \
	fi
	@if [ -s $(CHAIN_TESTS)/misses ]; then \
	  echo "FAIL: chain report cases missed: $$(tr '\n' ' ' < $(CHAIN_TESTS)/misses)"; exit 1; fi
	@echo "PASS: the clean layout passes and every planted fault fails with its message"
