# Placement regions

source $::env(TOP_FLOW_DIR)top_logic_region.tcl
source $::env(TOP_FLOW_DIR)phy_stage_region.tcl
source $::env(TOP_FLOW_DIR)reset_region.tcl
