# Partition placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_pitch $::env(TOP_ROW_PITCH)
set column_x $::env(TOP_COLUMN_X)
set south_y $::env(TOP_SOUTH_ROW_Y)
set north_y $::env(TOP_NORTH_ROW_Y)

# Find the channel partitions
set partitions {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne "tdp_channel" } {
    continue
  }
  if { ![regexp {g_channel\\?\[(\d+)\\?\]} [$inst getName] -> channel] } {
    error "cannot read the channel number of [$inst getName]"
  }
  dict set partitions $channel $inst
}
if { [dict size $partitions] != 8 } {
  error "expected 8 tdp_channel instances, found [dict size $partitions]"
}

# Place channels 0-3 in the north row (R0) and 4-7 in the south row (MX)
dict for {channel inst} $partitions {
  set column [expr { $channel % 4 }]
  set x [expr { $column_x + $column * $row_pitch }]
  if { $channel < 4 } {
    set y $north_y
    set orientation R0
  } else {
    set y $south_y
    set orientation MX
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  puts "place_partitions: channel $channel [$inst getName] at ($x, $y) $orientation"
}

# Check every TSV site centre on the die grid
set pitch $::env(TOP_TSV_PITCH)
lassign $::env(TOP_FIELD_ORIGIN) field_x field_y
dict for {channel inst} $partitions {
  set box [$inst getBBox]
  set x0 [expr { [$box xMin] / double($dbu) }]
  set y0 [expr { [$box yMin] / double($dbu) }]
  set height [expr { [$box getDY] / double($dbu) }]
  set site_x [expr { $x0 + $field_x + 0.5 * $pitch }]
  if { $channel < 4 } {
    set site_y [expr { $y0 + $field_y + 0.5 * $pitch }]
  } else {
    set site_y [expr { $y0 + $height - $field_y - 0.5 * $pitch }]
  }
  foreach value [list $site_x $site_y] {
    set phase [expr { fmod($value - 0.5 * $pitch, $pitch) }]
    if { abs($phase) > 0.001 && abs($phase - $pitch) > 0.001 } {
      error "channel $channel: TSV site at $value um is off the $pitch um die grid"
    }
  }
}
puts "place_partitions: every TSV field is on the die's $pitch um grid"

# Block M1-M6 in the channels between partitions
#   The gaps are narrower than a partition's pin and strap spacing needs, and
#   no top wire has a reason to run there. M7 and above stay open for the grid.
set tech [ord::get_db_tech]
foreach row {north south} {
  for {set column 0} {$column < 3} {incr column} {
    set channel [expr { ($row eq "north" ? 0 : 4) + $column }]
    set left [[dict get $partitions $channel] getBBox]
    set right [[dict get $partitions [expr { $channel + 1 }]] getBBox]
    foreach layer {M1 M2 M3 M4 M5 M6} {
      odb::dbObstruction_create $block [$tech findLayer $layer] \
        [$left xMax] [$left yMin] [$right xMin] [$left yMax]
    }
  }
}
puts "place_partitions: M1-M6 blocked in 6 channels"
