# Clock tree preparation

# Route clock wires on M5 to M7
#   M5 has under half the resistance per micron of M4, and the spine's M4 and
#   M6 carry the PHY wires.
set_routing_layers -clock M5-M7
set_wire_rc -clock -layer M5

# Check that every partition clock pin is on ck_core
set block [ord::get_db_block]
set ck_core [[$block findBTerm ck_core] getNet]
set partition_pins 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne "tdp_channel" } {
    continue
  }
  if { [[$inst findITerm ck_core] getNet] ne $ck_core } {
    utl::error FLW 70 "pre_cts: [$inst getName]/ck_core is not on the ck_core port"
  }
  incr partition_pins
}
puts "pre_cts: $partition_pins partition clock pins on ck_core"

# Build the trunk, and have the tree builder make only the trees below it
source $::env(TOP_FLOW_DIR)clock_trunk.tcl
set ::env(CTS_ARGS) "$::env(CTS_ARGS) -clk_nets {$::trunk_leaf_nets}"
