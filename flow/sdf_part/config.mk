# sdf_part: one hardened partition, two block columns

export DESIGN_NAME = sdf_part
export DESIGN_NICKNAME = sdf_part
export PLATFORM = ihp-sg13g2

PART_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(PART_FLOW_DIR)/../..)

# Constraints
export SDC_FILE ?= $(PROJECT_DIR)/constraints/sdf_part.sdc

# Libraries and corners
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef \
                         $(PLATFORM_DIR)/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef
# The SRAM views come from run-time copies (flow/sdf_part/rules.mk) with their capacitance limit
# in the library's own unit.
PART_SRAM_LIB_DIR := $(PROJECT_DIR)/build/sdf_part/lib
export ADDITIONAL_SLOW_LIBS = $(PART_SRAM_LIB_DIR)/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib \
                              $(PART_SRAM_LIB_DIR)/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib
export ADDITIONAL_TYP_LIBS = $(PART_SRAM_LIB_DIR)/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib \
                             $(PART_SRAM_LIB_DIR)/RM_IHPSG13_1P_64x64_c2_bm_bist_typ_1p20V_25C.lib
export ADDITIONAL_FAST_LIBS = $(PART_SRAM_LIB_DIR)/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib \
                              $(PART_SRAM_LIB_DIR)/RM_IHPSG13_1P_64x64_c2_bm_bist_fast_1p32V_m55C.lib
export ADDITIONAL_GDS = $(PLATFORM_DIR)/gds/RM_IHPSG13_1P_512x64_c2_bm_bist.gds \
                        $(PLATFORM_DIR)/gds/RM_IHPSG13_1P_64x64_c2_bm_bist.gds
export LOAD_ADDITIONAL_FILES = 0
export CORNERS = slow fast

# Floorplan: the outline and the band heights are derived in the floorplan document. The core is
# two SRAM widths plus the edge and centre gaps wide, and PART_CORE_ROWS rows of 3.78 um high.
export PART_CORE_ROWS = 217
export PART_BAND_A_ROWS = 92
export CORE_AREA = 4.80 3.78 1693.92 $(shell awk 'BEGIN { printf "%.2f", 3.78 * ($(PART_CORE_ROWS) + 1) }')
export DIE_AREA = 0 0 1698.72 $(shell awk 'BEGIN { printf "%.2f", 3.78 * ($(PART_CORE_ROWS) + 2) }')
export PART_EDGE_GAP = 30
export PART_MACRO_HALO = 4
export PART_PIN_STEP = 0.42

# Tracks, pins, macros, rows and the scan swap
export MAKE_TRACKS = $(PART_FLOW_DIR)/tracks.tcl
export FOOTPRINT_TCL = $(PART_FLOW_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(PART_FLOW_DIR)/macros.tcl
export MACRO_PLACE_HALO = $(PART_MACRO_HALO) $(PART_MACRO_HALO)
export TAPCELL_TCL = $(PART_FLOW_DIR)/rows.tcl
export POST_FLOORPLAN_TCL = $(PART_FLOW_DIR)/scan_swap.tcl

# Power grid
export PDN_TCL = $(PART_FLOW_DIR)/pdn.tcl
export PART_SRAM_STRAP_WIDTH = 2.0
export PART_SRAM_STRAP_SPACING = 1.0
export PART_SRAM_STRAP_PITCH = 30.24
export PART_SRAM_STRAP_OFFSET = 5.0
export PART_SUPPLY_STRAP_WIDTH = 2.2
export PART_SUPPLY_STRAP_SPACING = 4.0
export PART_SUPPLY_STRAP_PITCH = 75.6
export PART_SUPPLY_STRAP_OFFSET = 13.6

# Routing layers
export FASTROUTE_TCL = $(PART_FLOW_DIR)/routing_layers.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# Placement
export PLACE_DENSITY = 0.60
export PRE_GLOBAL_PLACE_TCL = $(PART_FLOW_DIR)/gap_keepout.tcl
export PRE_RESIZE_TCL = $(PART_FLOW_DIR)/feedthroughs.tcl

# Spare cells, placed after global placement and ahead of the stitch, which takes their flops into
# the chains. Sets and distance are derived in the floorplan document (section Spare cells). The sets
# stand in the bands, in the SRAM gap rows and near the ring node, and each is stitched as one run
# behind a lockup latch.
export SPARE_CELLS_TCL = $(PART_FLOW_DIR)/spare_sets.tcl
export POST_GLOBAL_PLACE_TCL = $(PART_FLOW_DIR)/scan_stitch.tcl
export SPARE_DISTANCE = 300
export SPARE_SPREAD = 50

# Tie cells shared by up to eight nearby loads, after the placement repair. Pins that select a mode
# or a clock keep a tie cell of their own.
export POST_RESIZE_TCL = $(PART_FLOW_DIR)/tie_groups.tcl
export TIE_SINGLE_PINS = A_BIST_EN A_BIST_CLK A_DLY RESET_B

# Slew and capacitance margins cover the gap between the estimate and the sign-off extraction,
# derived in the floorplan document (section Repair margins).
export SLEW_MARGIN = 20
export CAP_MARGIN = 26

# Clock tree: IHP's fanout limit of 8 holds for clock nets too, so it bounds the sink clusters.
# The flags are given in full because CTS_ARGS replaces the single settings.
export CTS_CLUSTER_SIZE = 8
# Repeaters on the tree's upper levels stand up to 320 um apart. At 160 um the builder kept that spacing
# on every hop and built 1,308 buffers in 28 levels, whose free-running part drew 0.19 mW more than the
# release 1.4.1 tree with hops of up to 317 um (run record "Partition layout, release 1.5").
export CTS_BUF_DISTANCE = 320
export PART_CTS_MAX_SKEW = 0.15
# The cells are named, inverters first, because left to itself the builder kept to buffer families for
# this placement (CTS-0934), which it reports as 30 % more latency. With inverter pairs the release 1.6
# partition's tree is about 0.9 ns shorter and the partition draws 11.355 mW against 11.891 mW (run record
# "Partition layout, release 1.6").
export PART_CTS_CELLS = sg13g2_inv_2 sg13g2_inv_4 sg13g2_inv_8 sg13g2_inv_16 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 \
                        sg13g2_buf_16
export CTS_ARGS = -sink_clustering_size $(CTS_CLUSTER_SIZE) -distance_between_buffers $(CTS_BUF_DISTANCE) \
                  -max_skew $(PART_CTS_MAX_SKEW) -repair_clock_nets -buf_list "$(PART_CTS_CELLS)"
# The spare sets' clock gates leave the tree while it is built, and hang on a branch of their own
# behind a gate on scan_en after it (partition floorplan, section Release 1.4).
export PRE_CTS_TCL = $(PART_FLOW_DIR)/pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export PART_SDC_FILE := $(SDC_FILE)
export POST_CTS_TCL = $(PART_FLOW_DIR)/post_cts_spares.tcl
export HOLD_SLACK_MARGIN = 0.1

# Global route. The floorplan's layer adjustments (FASTROUTE_TCL) guide placement. Routing takes
# its capacity by region in PRE_GLOBAL_ROUTE_TCL, which the floorplan document derives.
export PRE_GLOBAL_ROUTE_TCL = $(PART_FLOW_DIR)/pre_global_route.tcl
export PART_GRT_BAND_METAL2_ADJUSTMENT = 0.4
export PART_GRT_METAL3_ADJUSTMENT = 0.2

# Data slew bound of the repairs from global route on, a flow setting under the Liberty limit
export PART_FLOW_MAX_SLEW = 1.2

# Decap before detailed routing, fixed, in every free site but those within DECAP_RESERVE_DISTANCE
# of an SRAM, where the electrical repair after routing put or resized all its cells in release 1.1
# (Kernite-SDF partition floorplan, section Decap). Each cell is given with its capacitance in fF.
export DECAP_TCL = $(PART_FLOW_DIR)/decap.tcl
export PRE_DETAIL_ROUTE_TCL = $(DECAP_TCL)
export DECAP_CELLS = sg13g2_decap_8 35.5 sg13g2_decap_4 17.9
export DECAP_PREFIX = decap_
export DECAP_ROWS = *
export DECAP_RESERVE_INSTANCES = *.u_sram.u_sram
export DECAP_RESERVE_DISTANCE = 40

# Detailed route, then electrical repair on the extracted routes (POST_DETAIL_ROUTE_TCL), then fill.
export POST_DETAIL_ROUTE_TCL = $(PART_FLOW_DIR)/post_detail_route.tcl
export PART_ROUTED_SLEW_MARGIN = 18
export PART_ROUTED_CAP_MARGIN = 15

# Fill of the sites that the decap and the repair left. Decap placed as fill after routing breaks
# the kit's Metal1 spacing rule (M1.b), so this step takes plain fill cells only.
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
