# Top stage timing

# Load a stage's database and constraints
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(REPORT_STAGE).odb $::env(REPORT_STAGE).sdc
if { [string match 5_* $::env(REPORT_STAGE)] || [string match 6_* $::env(REPORT_STAGE)] } {
  # Extract the routed wires and read the constraints again on them
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef [file join $::env(OBJECTS_DIR) stage.spef]
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner [file join $::env(OBJECTS_DIR) stage.spef]
  }
} else {
  estimate_parasitics -placement
}
if { ![string match 3_* $::env(REPORT_STAGE)] } {
  set ::clock_tree_built 1
  read_sdc $::env(TOP_CONSTRAINTS)
  set_propagated_clock [all_clocks]
}

# Report setup and hold over both corners
proc stage_figure { label value } {
  puts [format "report_stage: %-34s %s" $label $value]
}
stage_figure "setup WNS (ps)" [format %.1f [sta::worst_slack -max]]
stage_figure "setup TNS (ps)" [format %.1f [sta::total_negative_slack -max]]
stage_figure "hold WNS (ps)" [format %.1f [sta::worst_slack -min]]
stage_figure "hold TNS (ps)" [format %.1f [sta::total_negative_slack -min]]

# Report the PHY paths of each channel
#   Ports meet the PHY stage at the spine ends, and the stage meets the
#   partitions over the spine wires.
proc worst_of { paths } {
  set worst ""
  foreach path $paths {
    set slack [get_property $path slack]
    if { $slack ne "" && ($worst eq "" || $slack < $worst) } {
      set worst $slack
    }
  }
  return [expr { $worst eq "" ? "none" : [format %.1f $worst] }]
}
for {set channel 0} {$channel < 8} {incr channel} {
  set partition "g_channel\\\[$channel\\\].u_channel"
  set to_partition [get_pins -quiet "$partition/phy_wr_*"]
  set from_partition [get_pins -quiet "$partition/phy_rd_* $partition/phy_wr_ready*"]
  stage_figure "channel $channel stage to partition" \
    [worst_of [find_timing_paths -through $to_partition -path_delay max -group_path_count 1 -endpoint_path_count 1]]
  stage_figure "channel $channel partition to stage" \
    [worst_of [find_timing_paths -through $from_partition -path_delay max -group_path_count 1 -endpoint_path_count 1]]
}
stage_figure "PHY input ports" \
  [worst_of [find_timing_paths -from [get_ports {phy_wr_data* phy_wr_valid*}] -path_delay max]]
stage_figure "PHY output ports" \
  [worst_of [find_timing_paths -to [get_ports {phy_wr_ready* phy_rd_*}] -path_delay max]]

# Show the worst paths and the limits
report_clock_skew -digits 1
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 1 -fields {fanout cap slew}
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 1 -fields {fanout cap slew}
report_checks -path_delay max -group_path_count 200 -endpoint_path_count 1 -format end -digits 1
report_checks -path_delay min -group_path_count 200 -endpoint_path_count 1 -format end -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

# Write every endpoint's slack for scripts/stage_margins.py
if { [info exists ::env(REPORT_ENDPOINTS)] } {
  report_checks -path_delay max -group_path_count 200000 -endpoint_path_count 1 -format end -digits 1 \
    > $::env(REPORT_ENDPOINTS)_setup.txt
  report_checks -path_delay min -group_path_count 200000 -endpoint_path_count 1 -format end -digits 1 \
    > $::env(REPORT_ENDPOINTS)_hold.txt
  puts "report_stage: endpoints in $::env(REPORT_ENDPOINTS)_setup.txt and _hold.txt"
}
