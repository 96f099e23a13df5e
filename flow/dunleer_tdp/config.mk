# dunleer_tdp layout settings

TOP_FLOW_DIR := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))

export DESIGN_NAME = dunleer_tdp
export DESIGN_NICKNAME = dunleer_tdp
export PLATFORM = asap7
export PLATFORM_DIR = $(TOP_PLATFORM_DIR)

# Inputs
#   The netlist and SDC are copied into the results folder before the flow
#   starts, so synthesis never runs here.
export SDC_FILE = $(TOP_SDC)
export SYNTH_NETLIST_FILES = $(TOP_NETLIST)

# Libraries at the slow corner
export CORNER = WC
export ASAP7_USE_VT = RVT LVT

# Partition abstract
export ADDITIONAL_LEFS = $(TOP_PARTITION_LEF)
export ADDITIONAL_LIBS = $(TOP_PARTITION_LIB)

# Routing layers of the top
include $(TOP_PLATFORM_DIR)/levels/dunleer_tdp.mk

# Floorplan
#   DIE_AREA, CORE_AREA and the row origins come from floorplan_size.tcl.
include $(TOP_FLOORPLAN_MK)
export MACRO_PLACEMENT_TCL = $(TOP_FLOW_DIR)place_partitions.tcl
export POST_MACRO_PLACE_TCL = $(TOP_FLOW_DIR)place_top_pins.tcl
export TAPCELL_TCL = $(TOP_FLOW_DIR)tapcell.tcl
export PDN_TCL = $(TOP_FLOW_DIR)pdn.tcl
export MAKE_TRACKS = $(TOP_PLATFORM_DIR)/levels/dunleer_tdp.make_tracks.tcl

# Placement
export PRE_GLOBAL_PLACE_TCL = $(TOP_FLOW_DIR)top_logic_region.tcl
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

# PHY wires
#   The repeaters of the PHY wires are planned after global placement and
#   stand in for port buffers, so the flow adds none of its own.
export DONT_BUFFER_PORTS = 1
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW_DIR)phy_repeaters.tcl
export PHY_REPEATER_CELL = BUFx8_ASAP7_75t_L
export PHY_REPEATER_PITCH = 120
