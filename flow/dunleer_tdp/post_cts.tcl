# Clock tree completion and repair

set block [ord::get_db_block]

# Give ck_ring a buffer if the tree builder left it without one
#   The ring node has few flops, and a clock with no tree fails sign-off.
set ring_net [[$block findBTerm ck_ring] getNet]
set ring_buffers 0
foreach iterm [$ring_net getITerms] {
  if { [regexp {^(BUF|CKBUF)} [[[$iterm getInst] getMaster] getName]] } {
    incr ring_buffers
  }
}
if { $ring_buffers == 0 } {
  insert_buffer -net ck_ring -buffer_cell BUFx4_ASAP7_75t_L -buffer_name ck_ring_root \
    -net_name ck_ring_tree
  detailed_placement
  puts "post_cts: ck_ring had no tree, one buffer added"
} else {
  puts "post_cts: ck_ring drives $ring_buffers tree buffers"
}

# Read the constraints again with the tree built
#   Port budgets then count from the mean arrival at the port registers.
set ::clock_tree_built 1
read_sdc $::env(TOP_CONSTRAINTS)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source $::env(TOP_FLOW_DIR)clock_balance.tcl
report_clock_skew -digits 1
report_clock_latency -include_internal_latency -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Report the clock arrival at each partition pin
foreach pin [get_pins */ck_core] {
  if { [get_property [get_cells -of_objects $pin] ref_name] eq "tdp_channel" } {
    puts [format "post_cts: %s arrives at %.1f ps" [get_full_name $pin] \
      [get_property $pin arrival_max_rise]]
  }
}

# Repair slew and load, then setup and hold at both corners
source $::env(TOP_FLOW_DIR)hold_cells.tcl
repair_design_helper
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
