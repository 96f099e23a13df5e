# Flat timing across the hierarchy

set label "$::env(FLAT_MODE) $::env(FLAT_CORNER)"
set side [expr {$::env(FLAT_CHECK) eq "setup" ? "max" : "min"}]
set started [clock seconds]
proc elapsed {} { expr {[clock seconds] - $::started} }

if {[catch {
    # Read the corner's cells and macros
    foreach lib $::env(FLAT_LIBS) {
        read_liberty $lib
    }
    puts "flat_timing: $label: [llength $::env(FLAT_LIBS)] libraries read after [elapsed] s"

    # Read every level's final netlist and link the top
    foreach netlist $::env(FLAT_NETLISTS) {
        read_verilog $netlist
    }
    link_design $::env(FLAT_TOP)
    puts "flat_timing: $label: $::env(FLAT_TOP) linked after [elapsed] s"

    # Read the parasitics, each partition copy's under its instance
    # An entry is FILE for the top's own nets or INSTANCE=FILE for a copy.
    foreach entry $::env(FLAT_SPEF) {
        if {[regexp {^([^=]+)=(.+)$} $entry -> instance spef]} {
            read_spef -path $instance $spef
        } else {
            set instance $::env(FLAT_TOP)
            read_spef $entry
        }
        puts "flat_timing: $label: parasitics of $instance read after [elapsed] s"
    }

    # Constrain as after the clock tree
    set ::clock_tree_built 1
    read_sdc $::env(FLAT_SDC)
    set_propagated_clock [all_clocks]

    # Report the worst path and its slack
    report_parasitic_annotation
    report_checks -path_delay $side -format full_clock_expanded -digits 1 -fields {fanout cap slew}
    report_checks -path_delay $side -group_path_count 20 -endpoint_path_count 1 -format end -digits 1
    set slack [worst_slack -$side]
} message]} {
    puts "flat_timing: $label: FAIL, $message"
    exit 1
}

# A design with no constrained path has no slack to judge
if {$slack eq "" || abs($slack) > 1e20} {
    puts "flat_timing: $label: FAIL, no constrained path"
    exit 1
}
set verdict [expr {$slack < 0 ? "FAIL" : "pass"}]
puts [format "flat_timing: %s %s worst slack %.1f ps after %d s %s" $label $::env(FLAT_CHECK) $slack [elapsed] $verdict]
exit [expr {$slack < 0}]
