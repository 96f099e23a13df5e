# Top pin placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr { [$die xMax] / double($dbu) }]
set spine_low $::env(TOP_SPINE_LOW)
set spine_high $::env(TOP_SPINE_HIGH)

# Find the partition of each channel
set partitions {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "tdp_channel"
       && [regexp {g_channel\\?\[(\d+)\\?\]} [$inst getName] -> channel] } {
    dict set partitions $channel $inst
  }
}

# Width of each top bus, to split it into channels
set bus_width {}
foreach bterm [$block getBTerms] {
  if { [regexp {^([a-z_0-9]+)\[(\d+)\]$} [$bterm getName] -> bus bit] } {
    if { ![dict exists $bus_width $bus] || [dict get $bus_width $bus] <= $bit } {
      dict set bus_width $bus [expr { $bit + 1 }]
    }
  }
}

# Sort PHY pins by channel and by the x of the partition pin that they serve
#   Each port meets its partition pin through the PHY stage, and the
#   partition's data and read valid pins carry the inverted bit.
set partition_bus_names {
  phy_wr_valid phy_wr_valid phy_wr_data phy_wr_data_n phy_wr_ready phy_wr_ready
  phy_rd_valid phy_rd_valid_n phy_rd_data phy_rd_data_n phy_rd_poison phy_rd_poison_n
}
set phy_pins [dict create]
set other_pins {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  if { ![regexp {^(phy_[a-z_]+)\[(\d+)\]$} $name -> bus bit] } {
    lappend other_pins $name
    continue
  }
  set per_channel [expr { [dict get $bus_width $bus] / 8 }]
  set channel [expr { $bit / $per_channel }]
  set local_bit [expr { $bit % $per_channel }]
  set partition_bus [dict get $partition_bus_names $bus]
  set iterm [[dict get $partitions $channel] findITerm "$partition_bus\[$local_bit\]"]
  if { $iterm eq "NULL" } {
    error "partition of channel $channel has no pin $partition_bus\[$local_bit\]"
  }
  set box [[$iterm getMTerm] getBBox]
  set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  dict lappend phy_pins $channel [list $x $name]
}
proc channel_pins { phy_pins channel order } {
  set sorted [lsort -integer -index 0 -$order [dict get $phy_pins $channel]]
  return [lmap entry $sorted { lindex $entry 1 }]
}

# Sort the other pins by name
set other_pins [lsort -dictionary $other_pins]

# Order the PHY pins north to south
#   Each channel's wires keep their order along the spine without crossing:
#   the nearest channel takes the outer tracks, the farther one the inner.
set east [concat \
  [channel_pins $phy_pins 3 decreasing] \
  [channel_pins $phy_pins 2 decreasing] \
  [channel_pins $phy_pins 6 increasing] \
  [channel_pins $phy_pins 7 increasing]]

# Place a run of pins down an edge, alternating M4 and M6
proc place_run { pins x top step } {
  set index 0
  foreach pin $pins {
    set y [expr { $top - ($index + 0.5) * $step }]
    if { $index % 2 == 0 } {
      place_pin -pin_name $pin -layer M4 -location [list $x $y] -pin_size {0.5 0.024} \
        -force_to_die_boundary
    } else {
      place_pin -pin_name $pin -layer M6 -location [list $x $y] -pin_size {0.5 0.032} \
        -force_to_die_boundary
    }
    incr index
  }
  return [expr { $top - $index * $step }]
}

# Pack the west PHY pins toward the rows
#   One pin every 48 nm, on alternate layers, takes two M4 tracks and one and
#   a half M6 tracks a pin. The command, ring, clock, reset and scan pins get
#   the middle of the edge, where the top logic sits clear of PHY wires.
set end_margin 2.0
set phy_step 0.048
set west_top [expr { $spine_high - $end_margin }]
set west_bottom [expr { $spine_low + $end_margin }]
set north_phy [concat [channel_pins $phy_pins 0 increasing] [channel_pins $phy_pins 1 increasing]]
set south_phy [concat [channel_pins $phy_pins 5 decreasing] [channel_pins $phy_pins 4 decreasing]]
set middle_top [place_run $north_phy 0 $west_top $phy_step]
set middle_bottom [expr { $west_bottom + [llength $south_phy] * $phy_step }]
set other_step [expr { ($middle_top - $middle_bottom) / [llength $other_pins] }]
place_run $other_pins 0 $middle_top $other_step
place_run $south_phy 0 $middle_bottom $phy_step
puts [format "place_top_pins: west edge %d PHY pins %.3f um apart, %d others from %.1f to %.1f um" \
  [expr { [llength $north_phy] + [llength $south_phy] }] $phy_step [llength $other_pins] \
  $middle_bottom $middle_top]

# Spread the east PHY pins over the spine
set east_step [expr { ($west_top - $west_bottom) / [llength $east] }]
place_run $east $die_width $west_top $east_step
puts [format "place_top_pins: east edge %d PHY pins %.3f um apart" [llength $east] $east_step]
