# Clock trunk of ck_core

# The trunk is an H-tree on the spine's centre line. Its four taps stand at
# the x of the partition columns' clock pins, so each tap reaches its two
# partition pins in one short branch and takes the top's sinks of its own
# quarter of the spine. Every tap lies the same number of equal stages from
# the port, so the partitions land at the same time in every run.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set trunk_cell BUFx24_ASAP7_75t_L
set branch_cell BUFx16f_ASAP7_75t_L

proc trunk_dbu { microns } {
  return [expr { round($microns * $::trunk_dbu_per_um) }]
}
set ::trunk_dbu_per_um $dbu

# Find the partition clock pins and the spine between the rows
set port_net [[$block findBTerm ck_core] getNet]
set partition_pins {}
set spine_low 0
set spine_high 1e9
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne "tdp_channel" } {
    continue
  }
  set box [[$inst findITerm ck_core] getBBox]
  set pin_x [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }]
  set pin_y [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]
  lappend partition_pins [list $inst $pin_x $pin_y]
  set inst_box [$inst getBBox]
  if { $pin_y > [expr { [$inst_box yMin] / double($dbu) + 1.0 }] } {
    set spine_low [expr { max($spine_low, [$inst_box yMax] / double($dbu)) }]
  } else {
    set spine_high [expr { min($spine_high, [$inst_box yMin] / double($dbu)) }]
  }
}
if { [llength $partition_pins] != 8 } {
  utl::error FLW 80 "clock_trunk: [llength $partition_pins] partition clock pins, expected 8"
}
set spine_y [expr { ($spine_low + $spine_high) / 2.0 }]

# Take every sink off the port's net
set columns [lsort -real -unique [lmap pin $partition_pins { lindex $pin 1 }]]
set sinks {}
foreach iterm [$port_net getITerms] {
  lappend sinks $iterm
  $iterm disconnect
}

# Add a buffer at x, y on net_in, driving a new net
proc trunk_buffer { name master x y net_in } {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [trunk_dbu $x] [trunk_dbu $y]
  $inst setPlacementStatus PLACED
  set net_out [odb::dbNet_create $block ${name}_net]
  $net_out setSigType CLOCK
  [$inst findITerm A] connect $net_in
  [$inst findITerm Y] connect $net_out
  lappend ::trunk_insts $inst
  lappend ::trunk_nets $net_out
  return $net_out
}
set ::trunk_insts {}
set ::trunk_nets {}

# Run from the port to the centre
set column_mid_west [expr { ([lindex $columns 0] + [lindex $columns 1]) / 2.0 }]
set column_mid_east [expr { ([lindex $columns 2] + [lindex $columns 3]) / 2.0 }]
set centre_x [expr { ($column_mid_west + $column_mid_east) / 2.0 }]
set port_box [[$block findBTerm ck_core] getBBox]
set port_y [expr { ([$port_box yMin] + [$port_box yMax]) / 2.0 / $dbu }]
set net [trunk_buffer ck_trunk_root $trunk_cell 1.0 $port_y $port_net]
set steps 4
for { set step 1 } { $step <= $steps } { incr step } {
  set x [expr { $centre_x * $step / double($steps) }]
  set net [trunk_buffer ck_trunk_run_$step $trunk_cell $x $spine_y $net]
}
set centre_net $net

# Split to the middle of each half, then to the four column taps
set taps {}
foreach {side half_x indices} [list west $column_mid_west {0 1} east $column_mid_east {2 3}] {
  set mid_x [expr { ($centre_x + $half_x) / 2.0 }]
  set net [trunk_buffer ck_trunk_${side}_1 $trunk_cell $mid_x $spine_y $centre_net]
  set half_net [trunk_buffer ck_trunk_${side}_2 $trunk_cell $half_x $spine_y $net]
  foreach index $indices {
    set x [lindex $columns $index]
    dict set taps $index [trunk_buffer ck_trunk_tap_$index $trunk_cell $x $spine_y $half_net]
  }
}

# Branch from each tap to its two partition pins
foreach pin $partition_pins {
  lassign $pin inst pin_x pin_y
  set index [lsearch -exact $columns $pin_x]
  set offset [expr { $pin_y > $spine_y ? -6.0 : 6.0 }]
  set name ck_branch_[string map {\\ {} [ _ ] _ . _} [$inst getName]]
  set branch [trunk_buffer $name $branch_cell $pin_x [expr { $pin_y + $offset }] [dict get $taps $index]]
  [$inst findITerm ck_core] connect $branch
}

# Sort the top's own sinks by the tap of their quarter
#   Clock gates form a group of their own, so that their gated trees can be
#   balanced against the plain registers.
set groups [dict create]
foreach iterm $sinks {
  set inst [$iterm getInst]
  if { [[$inst getMaster] getName] eq "tdp_channel" } {
    continue
  }
  set x [expr { [lindex [$inst getLocation] 0] / double($dbu) }]
  set nearest 0
  foreach index {1 2 3} {
    if { abs($x - [lindex $columns $index]) < abs($x - [lindex $columns $nearest]) } {
      set nearest $index
    }
  }
  set kind [expr { [string match ICG* [[$inst getMaster] getName]] ? "gate" : "leaf" }]
  dict lappend groups "$kind $nearest" $iterm
}

# Give each group a root buffer beside its tap
set ::trunk_group_roots {}
set ::trunk_leaf_nets {}
dict for {group iterms} $groups {
  lassign $group kind index
  set x [lindex $columns $index]
  set root [trunk_buffer ck_${kind}_root_$index $branch_cell $x [expr { $spine_y + 2.0 }] \
    [dict get $taps $index]]
  foreach iterm $iterms {
    $iterm connect $root
  }
  lappend ::trunk_group_roots ck_${kind}_root_$index
  lappend ::trunk_leaf_nets [$root getName]
  puts "clock_trunk: group $kind $index, [llength $iterms] sinks"
}

# Give the gated branches and ck_ring trees of their own
foreach inst [$block getInsts] {
  if { [string match ICG* [[$inst getMaster] getName]] } {
    lappend ::trunk_leaf_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
lappend ::trunk_leaf_nets [[[$block findBTerm ck_ring] getNet] getName]
puts "clock_trunk: spine centre line at y = [format %.2f $spine_y] um, taps at x = $columns"

# Keep the trunk on M7 with double width and spacing
create_ndr -name ck_trunk_rule -width {M5:M7 *2} -spacing {M5:M7 *2}
foreach net $::trunk_nets {
  if { [lsearch -exact $::trunk_leaf_nets [$net getName]] >= 0 } {
    continue
  }
  assign_ndr -ndr ck_trunk_rule -net [$net getName]
  set_net_routing -layers M6-M7 [get_nets [$net getName]]
}
global_connect
set_dont_touch [lmap inst $::trunk_insts { $inst getName }]
puts "clock_trunk: [llength $::trunk_insts] trunk and branch buffers"
