# Rows and tap cells

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo [expr { round(1.08 * $dbu) }]
set low [expr { round($::env(TOP_SPINE_LOW) * $dbu) + $halo }]
set high [expr { round($::env(TOP_SPINE_HIGH) * $dbu) - $halo }]

# Keep rows in the spine only
#   Rows beside the partitions would sit in channels and edge strips too
#   narrow for a tap pair, so no cell may go there.
set kept 0
set removed 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if { [$box yMin] >= $low && [$box yMax] <= $high } {
    incr kept
  } else {
    odb::dbRow_destroy $row
    incr removed
  }
}
puts "tapcell: kept $kept spine rows, removed $removed"

# Insert taps and end caps
tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME)
