# Hand-off views of the routed top

# Load one corner only
# With several corners in one session, the fast view would take the slow
# clock-to-output delays, so each corner is written in a session of its own.
set corner $::env(VIEW_CORNER)
set design $::env(DESIGN_NAME)
set views $::env(VIEWS_DIR)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty $lib
}
read_db $::env(RESULTS_DIR)/6_final.odb
puts "write_views: $corner: $design read"

# Drop the port drivers from the functional constraints
# write_timing_model would count a driving cell into every arc, and the die
# brings its own drivers. Continued lines are joined first, so that a driver
# command is dropped whole.
set channel [open $::env(SDC_FILE)]
set text [string map [list "\\\n" " "] [read $channel]]
close $channel
set kept {}
set dropped 0
foreach line [split $text "\n"] {
    if {[regexp {^\s*set_driving_cell\M} $line]} {
        incr dropped
        continue
    }
    lappend kept $line
}
set views_sdc $views/$design.views.sdc
set channel [open $views_sdc w]
puts $channel [join $kept "\n"]
close $channel
puts "write_views: $corner: $views_sdc from $::env(SDC_FILE), $dropped driver commands dropped"

# Constrain as after the clock tree, on the routed parasitics
set ::clock_tree_built 1
read_sdc $views_sdc
set_propagated_clock [all_clocks]
read_spef $::env(RESULTS_DIR)/6_final.spef

# Write the timing model and, once, the abstract
write_timing_model -library_name ${design}_$corner -cell_name $design $views/${design}_$corner.lib
puts "write_views: $views/${design}_$corner.lib"
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/$design.lef
    puts "write_views: $views/$design.lef"
}
