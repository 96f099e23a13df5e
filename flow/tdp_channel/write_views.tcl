# Hand-off views of the routed partition

# Load one corner only
# With several corners in one session, the fast view would take the slow
# clock-to-output delays, so each corner is written in a session of its own.
set corner $::env(VIEW_CORNER)
set lib_key [string toupper $corner]_LIB_FILES
foreach lib $::env($lib_key) {
    read_liberty $lib
}
read_db $::env(RESULTS_DIR)/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(RESULTS_DIR)/6_final.spef

# Write the timing model and, once, the abstract, netlist and parasitics
set views $::env(VIEWS_DIR)
write_timing_model -library_name tdp_channel_$corner -cell_name tdp_channel $views/tdp_channel_$corner.lib
puts "write_views: $views/tdp_channel_$corner.lib"
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/tdp_channel.lef
    write_verilog $views/tdp_channel.v
    file copy -force $::env(RESULTS_DIR)/6_final.spef $views/tdp_channel.spef
    puts "write_views: $views/tdp_channel.lef, tdp_channel.v and tdp_channel.spef"
}
