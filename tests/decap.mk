# Decap checks on planted faults in copies of the routed layouts, which route-part and route-top build

.PHONY: test-decap test-decap-part test-decap-top
DECAP_TESTS ?= $(BUILD)/test_decap

test-decap-part:
	PNR="$(PNR)" OPENROAD="$(OPENROAD)" PLATFORM_DIR=$(PLATFORM_DIR) \
	  tests/cases/decap_test.sh sdf_part $(PART)/route $(DECAP_TESTS)/sdf_part

test-decap-top:
	PNR="$(PNR)" OPENROAD="$(OPENROAD)" PLATFORM_DIR=$(PLATFORM_DIR) PART_VIEWS=$(abspath $(PART_VIEWS)) \
	  tests/cases/decap_test.sh sdf_top $(BUILD)/sdf_top/route $(DECAP_TESTS)/sdf_top

test-decap: test-decap-part test-decap-top
