# tdp_channel layout settings

export DESIGN_NAME = tdp_channel
export DESIGN_NICKNAME = tdp_channel
export PLATFORM = asap7

# Platform copy and level
export ASAP7_USE_VT = RVT LVT
include $(PLATFORM_DIR)/levels/tdp_channel.mk
export CORNER = WC

# Both corners for repair, with each macro's own view
# The SRAM has one view only, which both corners take.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib $(FIELD_DIR)/tdp_tsv_field_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib $(FIELD_DIR)/tdp_tsv_field_fast.lib

# Netlist and constraints
export FLOW_DIR = $(PROJECT_ROOT)/flow/tdp_channel
export SYNTH_NETLIST_FILES = $(PROJECT_ROOT)/build/tdp_channel/synth/tdp_channel.v
export SDC_FILE = $(PROJECT_ROOT)/constraints/tdp_channel.func.sdc

# Macros
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef $(FIELD_DIR)/tdp_tsv_field.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib $(FIELD_DIR)/tdp_tsv_field_slow.lib

# Floorplan
# The outline follows from the netlist's cell area (outline.tcl), for this
# share of the area left after the SRAMs, their halos, the field and its keep-out.
export PARTITION_WIDTH = 336
export TARGET_UTILIZATION = 0.47
# Taps and the placement's repair buffers added 7 % to the scan netlist's cell
# area in the sixth placement (4,533 to 4,860 um2).
export PLACED_AREA_GROWTH = 1.07
export FIELD_INSET = 6
export FIELD_KEEPOUT = 4
export SRAM_HALO = 1
# Each PC's SRAM pair stands at the west end of its half, so that the column
# between the banks takes the write path under the write lanes, and the span
# east of the pair the read path under the read lanes.
export SRAM_COLUMN = 48
export SRAM_PAIR_INSET = 1.8
export CORE_MARGIN = 0.54
# M5 supply straps, VDD and VSS side by side
# Pins keep clear of them (pins.tcl and the field's generator).
export STRAP_WIDTH = 0.12
export STRAP_SPACING = 0.072
export STRAP_PITCH = 5.4
export STRAP_OFFSET = 0.300
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/outline.tcl
export MAKE_TRACKS = $(PLATFORM_DIR)/levels/tdp_channel.make_tracks.tcl
export FOOTPRINT_TCL = $(FLOW_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export MACRO_PLACE_HALO = $(SRAM_HALO) $(SRAM_HALO)
export MACRO_ROWS_HALO_X = $(SRAM_HALO)
export MACRO_ROWS_HALO_Y = $(SRAM_HALO)
export TAPCELL_TCL = $(FLOW_DIR)/tapcell.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/supply_m6.tcl

# Placement
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl
export SCAN_CHAINS = 16
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/write_placed_def.tcl
export SKIP_REPORT_METRICS = 1

# Clock tree, routing and finish
include $(FLOW_DIR)/route.mk
include $(FLOW_DIR)/views.mk
