# PHY stage regions

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set density $::env(PHY_STAGE_DENSITY)

# Find each channel's PHY ports
#   A bus holds eight channels side by side, so a bit's channel is its index
#   over an eighth of the width.
set bus_width {}
foreach bterm [$block getBTerms] {
  if { [regexp {^(phy_[a-z_]+)\[(\d+)\]$} [$bterm getName] -> bus bit] } {
    if { ![dict exists $bus_width $bus] || [dict get $bus_width $bus] <= $bit } {
      dict set bus_width $bus [expr { $bit + 1 }]
    }
  }
}
set spans {}
foreach bterm [$block getBTerms] {
  if { ![regexp {^(phy_[a-z_]+)\[(\d+)\]$} [$bterm getName] -> bus bit] } {
    continue
  }
  set channel [expr { $bit / ([dict get $bus_width $bus] / 8) }]
  set box [$bterm getBBox]
  if { [dict exists $spans $channel] } {
    lassign [dict get $spans $channel] low high west
    set low [expr { min($low, [$box yMin]) }]
    set high [expr { max($high, [$box yMax]) }]
  } else {
    set low [$box yMin]
    set high [$box yMax]
    set west [expr { [$box xMin] <= [$core xMin] }]
  }
  dict set spans $channel [list $low $high $west]
}

# Collect each channel's stage cells
set members {}
set areas {}
foreach inst [$block getInsts] {
  if { ![regexp {^g_channel\\?\[(\d+)\\?\]\.g_phy\\?\[} [$inst getName] -> channel] } {
    continue
  }
  set master [$inst getMaster]
  dict lappend members $channel $inst
  dict incr areas $channel [expr { [$master getWidth] * [$master getHeight] }]
}
if { [dict size $members] != 8 } {
  utl::error FLW 40 "phy_stage_region: found PHY stages of [dict size $members] channels, not 8"
}

# Fence each stage in a strip at its own end of the spine, beside its pins
#   The strip spans the channel's pin band, and its width gives the cells the
#   set density, so that each flop stands within a few microns of its pin.
dict for {channel cells} $members {
  lassign [dict get $spans $channel] low high west
  set area [expr { double([dict get $areas $channel]) }]
  set width [expr { round($area / ($density * ($high - $low))) }]
  if { $west } {
    set left [$core xMin]
    set right [expr { $left + $width }]
  } else {
    set right [$core xMax]
    set left [expr { $right - $width }]
  }
  set region [odb::dbRegion_create $block phy_stage_$channel]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $left $low $right $high
  set group [odb::dbGroup_create $region phy_stage_$channel]
  foreach inst $cells {
    $group addInst $inst
  }
  puts [format "phy_stage_region: channel %d, %d cells in %.1f x %.1f um at the %s end, y = %.1f to %.1f um" \
    $channel [llength $cells] [expr { $width / double($dbu) }] [expr { ($high - $low) / double($dbu) }] \
    [expr { $west ? "west" : "east" }] [expr { $low / double($dbu) }] [expr { $high / double($dbu) }]]
}
