# Before global routing

source $::env(TOP_FLOW_DIR)hold_cells.tcl

# Setup margin of the repair at global routing
#   Its hold repair pads only where setup keeps this margin on the global
#   route's parasitics. With no margin it padded channel 7's PHY write-data
#   captures with another HB3xp67 and BUFx2 (127 ps at SS) where global route
#   still read setup as met, and the routed extraction then read them at
#   -16.1 ps: 24 endpoints that passed after the tree failed routed before
#   the ECO, which the stage margin check counts as lost. The ECO repairs
#   hold on the routed extraction in any case.
set ::env(SETUP_SLACK_MARGIN) $::env(GRT_SETUP_SLACK_MARGIN)
puts "pre_global_route: repair at global routing keeps $::env(SETUP_SLACK_MARGIN) ps of setup margin"
