# After global placement

# Lift the placement regions
#   They steer global placement only. Legalization would keep every other
#   cell out of their rows, the PHY repeaters, clock buffers and repair
#   buffers of the cells inside too, and push those far away.
set block [ord::get_db_block]
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

source $::env(TOP_FLOW_DIR)spine_stages.tcl
source $::env(TOP_FLOW_DIR)phy_repeaters.tcl
source $::env(TOP_FLOW_DIR)scan_stitch.tcl
