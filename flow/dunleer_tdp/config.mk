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

# Libraries at the slow corner, and both corners for repair
export CORNER = WC
export ASAP7_USE_VT = RVT LVT
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(TOP_PARTITION_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(TOP_PARTITION_FAST_LIB)

# Partition abstract and layout
#   The partition's GDS holds the SRAM stub and the TSV field as empty cells.
export ADDITIONAL_LEFS = $(TOP_PARTITION_LEF)
export ADDITIONAL_LIBS = $(TOP_PARTITION_LIB)
export ADDITIONAL_GDS = $(TOP_PARTITION_GDS)
export GDS_ALLOW_EMPTY = fakeram.*|tdp_tsv_field

# Routing layers of the top
include $(TOP_PLATFORM_DIR)/levels/dunleer_tdp.mk

# Floorplan
#   DIE_AREA, CORE_AREA and the row origins come from floorplan_size.tcl.
include $(TOP_FLOORPLAN_MK)
export POST_FLOORPLAN_TCL = $(TOP_FLOW_DIR)scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(TOP_FLOW_DIR)place_partitions.tcl
export POST_MACRO_PLACE_TCL = $(TOP_FLOW_DIR)place_top_pins.tcl
export TAPCELL_TCL = $(TOP_FLOW_DIR)tapcell.tcl
export PDN_TCL = $(TOP_FLOW_DIR)pdn.tcl
export MAKE_TRACKS = $(TOP_PLATFORM_DIR)/levels/dunleer_tdp.make_tracks.tcl

# Placement
#   The top logic and each channel's PHY stage get regions of their own.
#   The PHY stages fill their regions to 18%: at 35% the west end's first
#   40 um drew 33 mW (3 W/mm2) and its VSS dropped 1.76%.
export TOP_FLOW_DIR
export PRE_GLOBAL_PLACE_TCL = $(TOP_FLOW_DIR)global_place_pre.tcl
export PHY_STAGE_DENSITY = 0.18
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

# PHY wires and scan chains
#   The repeaters of the wires between the PHY stage and the partitions are
#   planned after global placement, and the chains are stitched by location.
#   The PHY stage stands at the ports, so the flow adds no port buffers.
export DONT_BUFFER_PORTS = 1
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW_DIR)global_place_post.tcl
export PHY_REPEATER_CELL = BUFx8_ASAP7_75t_L
export PHY_REPEATER_PITCH = 120
# The spine's logic wires and trunks take a stronger repeater at the same
# pitch: on the fifteenth layout's routed extraction, BUFx8 at 120 um ran at
# 0.67 ps/um on M6 at SS, and BUFx12f in its place brought the error reports
# of channels 3 and 7 and the lane test's state from -43.3 ps to a pass.
export SPINE_REPEATER_CELL = BUFx12f_ASAP7_75t_L
export SCAN_CHAINS = 32
export SCAN_LOCKUP_CELL = DLLx1_ASAP7_75t_R
export SKIP_REPORT_METRICS = 1

# Clock tree, routing and finish
include $(TOP_FLOW_DIR)route.mk
