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
export TOP_REGION_WIDTH = 624.00
export DIE_AREA := $(shell tclsh $(TOP_FLOW_DIR)/outline.tcl $(PART_LEF) $(TOP_REGION_WIDTH) die)
export CORE_AREA := $(shell tclsh $(TOP_FLOW_DIR)/outline.tcl $(PART_LEF) $(TOP_REGION_WIDTH) core)
export PRE_FLOORPLAN_TCL = $(TOP_FLOW_DIR)/abutment.tcl
export MACRO_PLACE_HALO = 0 0
export MACRO_PLACEMENT_TCL = $(TOP_FLOW_DIR)/partitions.tcl
export POST_MACRO_PLACE_TCL = $(TOP_FLOW_DIR)/pins.tcl
export TAPCELL_TCL = $(TOP_FLOW_DIR)/rows.tcl
export PDN_TCL = $(TOP_FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(TOP_FLOW_DIR)/supply_pins.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1

# Placement
export PLACE_DENSITY = 0.62
export PRE_GLOBAL_PLACE_TCL = $(TOP_FLOW_DIR)/port_buffers.tcl
export DONT_BUFFER_PORTS = 1
