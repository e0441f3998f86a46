# sdf_top: four partitions in a row and the top region at the east end

export DESIGN_NAME = sdf_top
export DESIGN_NICKNAME = sdf_top
export PLATFORM = ihp-sg13g2

export TOP_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(TOP_FLOW_DIR)/../..)

# Synthesis
export SDC_FILE ?= $(PROJECT_DIR)/constraints/sdf_top.sdc
export VERILOG_FILES = $(PROJECT_DIR)/build/sdf_top/synth/sdf_top.v

# Libraries and corners
export PART_VIEWS ?= $(PROJECT_DIR)/build/sdf_part/views
export PART_LEF = $(PART_VIEWS)/sdf_part.lef
export ADDITIONAL_LEFS = $(PART_LEF)
export ADDITIONAL_SLOW_LIBS = $(PART_VIEWS)/sdf_part_slow.lib
export ADDITIONAL_TYP_LIBS = $(PART_VIEWS)/sdf_part_typ.lib
export ADDITIONAL_FAST_LIBS = $(PART_VIEWS)/sdf_part_fast.lib
export LOAD_ADDITIONAL_FILES = 0
export CORNERS = slow fast

# Floorplan: strip, partition columns and top region are derived in the floorplan document
ifeq ($(wildcard $(PART_LEF)),)
  $(error sdf_part abstract $(PART_LEF) is missing)
endif
export TOP_REGION_WIDTH = 629.28
export DIE_AREA := $(shell tclsh $(TOP_FLOW_DIR)/outline.tcl $(PART_LEF) $(TOP_REGION_WIDTH) die)
export CORE_AREA := $(shell tclsh $(TOP_FLOW_DIR)/outline.tcl $(PART_LEF) $(TOP_REGION_WIDTH) core)
export PRE_FLOORPLAN_TCL = $(TOP_FLOW_DIR)/abutment.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/sdf_part/scan_swap.tcl
export MACRO_PLACE_HALO = 0 0
export MACRO_PLACEMENT_TCL = $(TOP_FLOW_DIR)/partitions.tcl
export POST_MACRO_PLACE_TCL = $(TOP_FLOW_DIR)/pins.tcl
export TAPCELL_TCL = $(TOP_FLOW_DIR)/rows.tcl
export PDN_TCL = $(TOP_FLOW_DIR)/pdn.tcl
export TOP_STRAP_WIDTH = 12.0
export TOP_STRAP_SPACING = 7.5
export TOP_STRAP_PITCH = 39.0
export POST_PDN_TCL = $(TOP_FLOW_DIR)/supply_pins.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1

# Placement. The scan flops fill 59 % of the top region's rows at global placement, and at a target
# density of 0.62 the placer spread cells into the west strip.
export PLACE_DENSITY = 0.68
export PRE_GLOBAL_PLACE_TCL = $(TOP_FLOW_DIR)/port_buffers.tcl
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW_DIR)/scan_stitch.tcl
export DONT_BUFFER_PORTS = 1

# Spare cells in the top region, ahead of the stitch (top floorplan document, section Spare cells)
export SPARE_CELLS_TCL = $(PROJECT_DIR)/flow/sdf_part/spares.tcl
export SPARE_REGION = top
export SPARE_DISTANCE = 300
export SPARE_SPREAD = 55

# Clock tree: IHP's fanout limit of 8 holds for clock nets too, so it bounds the sink clusters.
# The flags are given in full because CTS_ARGS replaces the single settings. The builder is left
# to space the root buffers itself. Distances of 150 to 200 um gave trees of 9 to 14 levels and
# 1.1 to 1.8 ns, against 7 to 9 levels and 0.86 ns without one.
export CTS_CLUSTER_SIZE = 8
export TOP_CTS_MAX_SKEW = 0.15
# The top's tree takes the partition's cells, inverters first (partition configuration), which the
# builder would otherwise leave out here too.
export CTS_ARGS = -sink_clustering_size $(CTS_CLUSTER_SIZE) -max_skew $(TOP_CTS_MAX_SKEW) -repair_clock_nets \
                  -buf_list "$(PART_CTS_CELLS)"
export PART_CTS_CELLS = sg13g2_inv_2 sg13g2_inv_4 sg13g2_inv_8 sg13g2_inv_16 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 \
                        sg13g2_buf_16
export PRE_CTS_TCL = $(TOP_FLOW_DIR)/pre_cts.tcl

# Clock slot ladder after the tree. A stage matches one partition feedthrough at the slow corner, and
# the delay ahead of the top's tree makes up the partition's own tree less the top's.
export TOP_CLOCK_ROOT = sg13g2_buf_8
export TOP_CLOCK_TAP = sg13g2_buf_4
# Stage k of the ladder feeds the slot that passes 3 - k feedthroughs. The stages are sized to the
# partition's feedthrough chains on the routed top at the RC corners (run record "Clock balance of
# the gated partition"): stage 2 has one delay cell less and stage 3 ends in a weaker buffer.
export TOP_CLOCK_SLOT_STAGE_1 = sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd1_1 sg13g2_buf_1
export TOP_CLOCK_SLOT_STAGE_2 = sg13g2_dlygate4sd1_1 sg13g2_buf_1 sg13g2_buf_1
export TOP_CLOCK_SLOT_STAGE_3 = sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd1_1 sg13g2_buf_2
# Since release 1.6 the partition's tree is of inverter pairs and about 0.9 ns shorter, so two cells
# stand ahead of the root, and the trim sizes the first.
export TOP_CLOCK_TREE_DELAY = sg13g2_dlygate4sd1_1 sg13g2_buf_2 sg13g2_buf_8

# The delay cells ahead of the top's tree are sized again after the tree is built. From placement
# to the routed layout at its RC corners, the top's registers moved 0.12 ns (slow) and 0.03 ns
# (fast) later against u_part3's, so the trim aims that much early.
export PARTITION_CLOCK ?= $(PROJECT_DIR)/build/sdf_top/partition_clock.txt
export TOP_CLOCK_TRIM_CELLS = sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4
export TOP_CLOCK_TRIM_TARGET_SLOW = -0.12
export TOP_CLOCK_TRIM_TARGET_FAST = -0.03

# The routed trim judges each level against its west neighbour as the flat clock report will, the
# flow's offset plus the gap measured between the two on the release 1.5 layout, in ns (run record
# "Partition layout, release 1.5").
export TOP_CLOCK_BALANCE_GAP = slow u_part1 0.004 slow u_part2 0.002 slow u_part3 0.000 slow top 0.009 \
                               fast u_part1 -0.006 fast u_part2 -0.007 fast u_part3 -0.003 fast top -0.035
export SKIP_CTS_REPAIR_TIMING = 1
export TOP_SDC_FILE := $(SDC_FILE)
export POST_CTS_TCL = $(TOP_FLOW_DIR)/post_cts.tcl
export HOLD_SLACK_MARGIN = 0.1

# Global route: tracks, the partitions' antenna diodes and the layer capacities are set in
# PRE_GLOBAL_ROUTE_TCL.
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW_DIR)/pre_global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(TOP_FLOW_DIR)/post_global_route.tcl

# Decap before detailed routing, fixed, in the top region's free sites but those within
# DECAP_RESERVE_DISTANCE of the clock ladder and the tree delay, which the clock trim after routing
# resizes and legalizes (Top-level floorplan, section Decap).
export DECAP_TCL = $(PROJECT_DIR)/flow/sdf_part/decap.tcl
export PRE_DETAIL_ROUTE_TCL = $(DECAP_TCL)
export DECAP_CELLS = sg13g2_decap_8 35.5 sg13g2_decap_4 17.9
export DECAP_PREFIX = decap_
export DECAP_ROWS = TOP_ROW_*
export DECAP_RESERVE_INSTANCES = clock_ladder_* clock_tree_delay_*
export DECAP_RESERVE_DISTANCE = 30

# Detailed route, then the ladder and tree delay sized once more on the router's extraction, so that
# every level meets its west neighbour (POST_DETAIL_ROUTE_TCL).
export POST_DETAIL_ROUTE_TCL = $(TOP_FLOW_DIR)/post_detail_route.tcl

# Fill of the sites that the decap and the trim left. Decap placed as fill after routing breaks
# the kit's Metal1 spacing rule (M1.b), so this step takes plain fill cells only.
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1

# Final layout with the partitions' own GDS
export PART_GDS ?= $(PROJECT_DIR)/build/sdf_part/final/sdf_part.gds
export ADDITIONAL_GDS = $(PART_GDS)
