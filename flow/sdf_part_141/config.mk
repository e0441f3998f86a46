# sdf_part release 1.4.1: the release 1.2 partition's settings, with the spare sets out of the tree's
# balance and the clock root delay held to release 1.2's insertion

PART141_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
include $(PART141_FLOW_DIR)/../sdf_part/config.mk
export PART141_FLOW_DIR
export PART_BASE_FLOW := $(PART_FLOW_DIR)

# Release 1.2's layout, where the feedthrough chains keep their places
export PART_BASE_DEF ?= $(PROJECT_DIR)/build/sdf_part/final/sdf_part.def

# Spare sets in the bands, in the SRAM gap rows and at the ring node, each stitched as one run
export SPARE_CELLS_TCL = $(PART141_FLOW_DIR)/spares.tcl
export POST_GLOBAL_PLACE_TCL = $(PART141_FLOW_DIR)/scan_stitch.tcl
export PRE_RESIZE_TCL = $(PART141_FLOW_DIR)/feedthroughs.tcl

# Clock tree without the spare gates, then the spare branch and the root delay. The targets are
# release 1.2's mean register arrival at the same stage, in ns, spare flops left out.
export PRE_CTS_TCL = $(PART141_FLOW_DIR)/pre_cts.tcl
export POST_CTS_TCL = $(PART141_FLOW_DIR)/post_cts.tcl
export PART_ROOT_BUFFERS = sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8
export PART_ROOT_DELAYS = sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1

# Global route and the repairs behind it keep data slews under a bound of the flow's own.
export PRE_GLOBAL_ROUTE_TCL = $(PART141_FLOW_DIR)/pre_global_route.tcl
export PART_FLOW_MAX_SLEW = 1.2

# The top's landing shapes are blockages for detailed routing and leave before fill.
export PRE_DETAIL_ROUTE_TCL = $(PART141_FLOW_DIR)/pre_detail_route.tcl
export POST_DETAIL_ROUTE_TCL = $(PART141_FLOW_DIR)/post_detail_route.tcl
