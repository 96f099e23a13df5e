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
    #   The SDC's port budgets count from the mean clock arrival of the
    #   registers that the level's own timing sees. In the level's sign-off
    #   each partition copy is one timing view, so its registers are not
    #   among them; here they are flat, and would move the mean by some
    #   50 ps towards the partitions' latency. While the SDC is read, the
    #   register list leaves out the registers inside each partition copy,
    #   so that the budgets count from the same reference as the level's.
    set ::flat_copies {}
    foreach entry $::env(FLAT_SPEF) {
        if {[regexp {^([^=]+)=} $entry -> instance]} { lappend ::flat_copies "$instance/" }
    }
    set ::flat_left_out 0
    rename ::sta::all_registers ::sta::flat_all_registers
    proc ::sta::all_registers {args} {
        set found [uplevel 1 [list ::sta::flat_all_registers {*}$args]]
        if {![llength $::flat_copies]} { return $found }
        set kept {}
        foreach object $found {
            set name [sta::get_full_name $object]
            set inside 0
            foreach prefix $::flat_copies {
                if {[string first $prefix $name] == 0} { set inside 1; break }
            }
            if {$inside} { incr ::flat_left_out } else { lappend kept $object }
        }
        return $kept
    }
    set ::clock_tree_built 1
    read_sdc $::env(FLAT_SDC)
    rename ::sta::all_registers {}
    rename ::sta::flat_all_registers ::sta::all_registers
    puts "flat_timing: $label: budgets count from the level's own registers,\
        [llength $::flat_copies] partition copies and $::flat_left_out register pins left out"
    foreach {key pin} [array get ::clock_arrival::chosen] {
        puts "flat_timing: $label: reference of [lindex [split $key ,] 0]: [sta::get_full_name $pin]"
    }
    set_propagated_clock [all_clocks]

    # Links between clocks that the mode must time as synchronous
    #   An entry FROM:TO needs at least one path of this check from clock
    #   FROM to clock TO, which a false path or a crossing's exception would
    #   remove.
    if {[info exists ::env(FLAT_CLOCK_LINKS)]} {
        foreach link $::env(FLAT_CLOCK_LINKS) {
            lassign [split $link :] from to
            set paths [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $side \
                -group_path_count 1000 -endpoint_path_count 1]
            if {![llength $paths]} {
                error "no $::env(FLAT_CHECK) path from $from to $to is timed"
            }
            set worst ""
            foreach path $paths {
                set path_slack [get_property $path slack]
                if {$worst eq "" || $path_slack < $worst} { set worst $path_slack }
            }
            puts [format "flat_timing: %s: %d %s paths from %s to %s, worst slack %.1f ps" $label [llength $paths] \
                $::env(FLAT_CHECK) $from $to $worst]
        }
    }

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
