# Placed top report

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report $::env(REPORTS_DIR)/3_7_place_report.rpt
set out [open $report w]
proc note { out line } {
  puts $line
  puts $out $line
}

# Count cells and spine use
set cells 0
set taps 0
set cell_area 0.0
set tap_area 0.0
set partitions 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { [$master getWidth] * double([$master getHeight]) / ($dbu * $dbu) }]
  if { [$master getName] eq "tdp_channel" } {
    incr partitions
  } elseif { [$master getType] eq "CORE" } {
    incr cells
    set cell_area [expr { $cell_area + $area }]
  } elseif { [$master getType] eq "CORE_WELLTAP" } {
    incr taps
    set tap_area [expr { $tap_area + $area }]
  }
}
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr { $row_area + [$box getDX] * double([$box getDY]) / ($dbu * $dbu) }]
}
set die [$block getDieArea]
note $out [format "die %.3f x %.3f um" [expr { [$die getDX] / double($dbu) }] [expr { [$die getDY] / double($dbu) }]]
note $out "partitions $partitions, placed standard cells $cells, tap cells $taps"
note $out [format "spine rows %.0f um2, cells %.0f um2, taps %.0f um2, utilization %.1f%%" \
  $row_area $cell_area $tap_area [expr { 100 * ($cell_area + $tap_area) / $row_area }]]
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    set area [expr { [$box getDX] * double([$box getDY]) / ($dbu * $dbu) }]
    set inside 0.0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if { [$master getType] ne "CORE" } {
        continue
      }
      lassign [$inst getLocation] x y
      if { $x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax] } {
        set inside [expr { $inside + [$master getWidth] * double([$master getHeight]) / ($dbu * $dbu) }]
      }
    }
    note $out [format "region %s %.1f x %.1f um, cells %.0f um2, utilization %.1f%%" \
      [$region getName] [expr { [$box getDX] / double($dbu) }] [expr { [$box getDY] / double($dbu) }] \
      $inside [expr { 100 * $inside / $area }]]
  }
}
close $out

# Report the worst PHY paths
set phy_inputs [get_ports {phy_wr_valid* phy_wr_data*}]
set phy_outputs [get_ports {phy_wr_ready* phy_rd_*}]
report_checks -path_delay max -from $phy_inputs -group_path_count 3 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay max -to $phy_outputs -group_path_count 3 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay max -group_path_count 5 -digits 1 >> $report
report_tns >> $report
report_wns >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

# Summarize slack by PHY group and channel
proc phy_summary { report label } {
  set out [open $report a]
  note $out "PHY slack, $label"
  set groups [list \
    "phy_wr_valid/data in" [get_ports {phy_wr_valid* phy_wr_data*}] \
    "phy_wr_ready out" [get_ports phy_wr_ready*] \
    "phy_rd_* out" [get_ports phy_rd_*]]
  set by_channel {}
  foreach {group ports} $groups {
    set worst 1e9
    set failing 0
    foreach port $ports {
      if { [get_property $port direction] eq "input" } {
        set path [find_timing_paths -from $port -path_delay max]
      } else {
        set path [find_timing_paths -to $port -path_delay max]
      }
      set slack [get_property $path slack]
      if { $slack eq "" } {
        continue
      }
      set worst [expr { min($worst, $slack) }]
      if { $slack < 0 } {
        incr failing
      }
      regexp {^(\w+)\[(\d+)\]$} [get_full_name $port] -> bus bit
      set width [expr { [string match *data $bus] ? 512 : 2 }]
      set channel [expr { $bit / $width }]
      if { ![dict exists $by_channel $channel] || [dict get $by_channel $channel] > $slack } {
        dict set by_channel $channel $slack
      }
    }
    note $out [format "  %-22s worst %8.1f ps, %d of %d ports failing" \
      $group $worst $failing [llength $ports]]
  }
  foreach channel [lsort -integer [dict keys $by_channel]] {
    note $out [format "  channel %d worst %8.1f ps" $channel [dict get $by_channel $channel]]
  }
  close $out
}
phy_summary $report "placement parasitics"

# Route globally for congestion and layer-aware parasitics
set_global_routing_layer_adjustment M2-M7 0.25
set_routing_layers -signal M2-M7
global_route -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/3_7_congestion.rpt \
  -verbose
estimate_parasitics -global_routing
phy_summary $report "global route parasitics"
report_checks -path_delay max -to $phy_outputs -group_path_count 1 -digits 1 >> $report

# Write the placed DEF
write_def $::env(RESULTS_DIR)/3_place.def
puts "report_place: wrote $report and 3_place.def"
