# Top logic region

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Find the middle band of the west edge
#   The command, ring, clock, reset and scan pins stand between the two PHY
#   pin bands, and the PHY wires run straight east above and below them.
set low ""
set high ""
foreach bterm [$block getBTerms] {
  if { [string match phy_* [$bterm getName]] || [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  set box [$bterm getBBox]
  if { [$box xMin] > [$core xMin] } {
    continue
  }
  if { $low eq "" || [$box yMin] < $low } {
    set low [$box yMin]
  }
  if { $high eq "" || [$box yMax] > $high } {
    set high [$box yMax]
  }
}

# Collect the top logic
#   The spine stages under g_channel and g_column carry controls out to the
#   partitions and must stay free to spread along the spine. Unnamed gates
#   join the region unless they touch a spine stage or a partition.
proc is_spine { inst } {
  return [expr { [[$inst getMaster] isBlock]
    || [regexp {^g_(channel|column)\\?\[} [$inst getName]] }]
}
set members {}
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getType] ne "CORE" || [is_spine $inst] } {
    continue
  }
  if { ![regexp {^(u_|top_)} [$inst getName]] } {
    set touches_spine 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net eq "NULL" || [$net getSigType] in {POWER GROUND} } {
        continue
      }
      foreach other [$net getITerms] {
        if { [is_spine [$other getInst]] } {
          set touches_spine 1
        }
      }
    }
    if { $touches_spine } {
      continue
    }
  }
  lappend members $inst
  set area [expr { $area + [$master getWidth] * double([$master getHeight]) / ($dbu * $dbu) }]
}

# Size the region at the west end of the middle band
#   Half the region is left free for repair buffers and for the wires to the
#   partitions' control pins.
set region_density 0.5
set band_height [expr { ($high - $low) / double($dbu) }]
set region_width [expr { $area / ($region_density * $band_height) }]
set left [$core xMin]
set right [expr { $left + round($region_width * $dbu) }]

# Fence the cells in
set region [odb::dbRegion_create $block top_logic]
$region setRegionType INCLUSIVE
odb::dbBox_create $region $left $low $right $high
set group [odb::dbGroup_create $region top_logic]
foreach inst $members {
  $group addInst $inst
}
puts [format "top_logic_region: %d cells, %.0f um2, region %.1f x %.1f um from y = %.1f um" \
  [llength $members] $area $region_width $band_height [expr { $low / double($dbu) }]]
