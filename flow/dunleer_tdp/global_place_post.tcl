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

# Take out the buffers that timing-driven placement left
#   They stand where the placer last saw their wires. Once the spine stages
#   move beside their partitions, a chain left behind makes the wire run to
#   the chain and back: in the first routed top, one slot wire of channel 7
#   ran 300 um west and back through 13 buffers and missed by 219 ps. The
#   repeaters below and the resizer buffer the wires again where they now run.
set buffers_before [llength [get_cells -quiet -filter "ref_name =~ BUF*" *]]
remove_buffers
puts "global_place_post: removed [expr { $buffers_before - [llength [get_cells -quiet -filter "ref_name =~ BUF*" *]] }] buffers"

source $::env(TOP_FLOW_DIR)spine_stages.tcl
source $::env(TOP_FLOW_DIR)phy_repeaters.tcl
source $::env(TOP_FLOW_DIR)spine_trunks.tcl
set spine_repeater_pass logic
source $::env(TOP_FLOW_DIR)spine_repeaters.tcl
source $::env(TOP_FLOW_DIR)scan_stitch.tcl
set spine_repeater_pass scan
source $::env(TOP_FLOW_DIR)spine_repeaters.tcl

# Buffer scan_en and the wires left
#   Its case analysis keeps the resizer off its net, so the analysis is lifted
#   while the tree is built. This comes after the scan pass above, since the
#   resizer would otherwise buffer the long scan wires first with its own
#   small cells.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports scan_en]
