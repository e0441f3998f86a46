# Register write cut by a ring reset, on the RTL and on a ring port that keeps its access through that reset

.PHONY: ring-reset-frame test-ring-reset-frame
RING_RESET_FRAME_RTL ?= $(SIM_RTL)
RING_RESET_FRAME_DIR ?= $(SIMS)/ring_reset_frame
RING_RESET_FRAME_PLANT = $(SIMS)/ring_reset_frame_plant
RING_RESET_FRAME_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

ring-reset-frame:
	$(call sim_files,$(RING_RESET_FRAME_DIR),,$(RING_RESET_FRAME_RTL),tests/ring_reset_frame_tb.sv)
	$(call sim_run,$(RING_RESET_FRAME_DIR),,RING RESET FRAME PASS)

# The copy of the ring port keeps access set through a ring reset. Only the clear in the reset branch
# of the address decode goes, found as the line after the clear of status_write, and the clears on an
# answer and on a core reset stay.
test-ring-reset-frame:
	$(RING_RESET_FRAME_MAKE) ring-reset-frame
	rm -rf $(RING_RESET_FRAME_PLANT)
	mkdir -p $(RING_RESET_FRAME_PLANT)
	perl -0pe 's/^( *status_write <= 1.b0;\n) *access <= 1.b0;\n/$$1/m' rtl/ring_port.v > $(RING_RESET_FRAME_PLANT)/ring_port.v
	diff rtl/ring_port.v $(RING_RESET_FRAME_PLANT)/ring_port.v > $(RING_RESET_FRAME_PLANT)/ring_port.diff || true
	test "$$(grep -c '^<' $(RING_RESET_FRAME_PLANT)/ring_port.diff) $$(grep -c '^>' $(RING_RESET_FRAME_PLANT)/ring_port.diff)" = "1 0"
	grep -q "^< *access <= 1'b0;$$" $(RING_RESET_FRAME_PLANT)/ring_port.diff
	line=$$(sed -n 's/^\([0-9]*\)d[0-9]*$$/\1/p' $(RING_RESET_FRAME_PLANT)/ring_port.diff); \
	  test "$$(sed -n "$$((line - 5)),$$((line - 1))p" rtl/ring_port.v | tr -d ' \n')" = \
	    "if(!ring_srst_n)beginselected<=1'b0;refused<=1'b0;answer<=1'b0;status_write<=1'b0;"
	if $(RING_RESET_FRAME_MAKE) ring-reset-frame RING_RESET_FRAME_DIR=$(RING_RESET_FRAME_PLANT)/run \
	    RING_RESET_FRAME_RTL="$(filter-out rtl/ring_port.v,$(SIM_RTL)) $(RING_RESET_FRAME_PLANT)/ring_port.v"; then \
	  echo "FAIL: the test passes with access kept through the ring reset"; exit 1; fi
	test "$$(grep '^RING RESET FRAME ' $(RING_RESET_FRAME_PLANT)/run/run.log | tail -1 \
	  | grep -c '^RING RESET FRAME FAIL: [0-9]* of [0-9]* trials')" = 1
	grep -q '^  BASE0_A read: frame [0-9a-f]* returned' $(RING_RESET_FRAME_PLANT)/run/run.log
	@echo "test-ring-reset-frame: the test passes on the RTL and fails with access kept through the ring reset"
