# Routed timing of sampled view arcs

set started [clock seconds]
proc elapsed {} { expr {[clock seconds] - $::started} }

# Read the corner's cells, the routed netlist and its parasitics
foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
}
read_verilog $::env(CHECK_NETLIST)
link_design $::env(CHECK_TOP)
read_spef $::env(CHECK_SPEF)
puts "lib_check_sta: $::env(CHECK_TOP) read after [elapsed] s"

# Read the constraints that the views were written from
# Without the tree flag the budgets take no reference pin, so that the port
# delays below can replace them.
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]

# Drop what a timing model leaves to its user
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold 0 [all_clocks]
set_load 0 [all_outputs]

# Read the sampled arcs: port, kind (setup, hold, late, early) and clock
set arcs {}
set channel [open $::env(CHECK_ARCS)]
while {[gets $channel line] >= 0} {
    if {[llength $line] == 3} {
        lappend arcs $line
    }
}
close $channel

# Launch inputs and capture outputs at their clock port's edge
foreach arc $arcs {
    lassign $arc port kind clock
    if {$kind in {setup hold}} {
        set_input_delay 0 -clock $clock [get_ports $port]
    } else {
        set_output_delay 0 -clock $clock [get_ports $port]
    }
}

# Worst slack of one arc and edge, or empty when no path is constrained
proc arc_slack {port kind edge} {
    set side [expr {$kind in {setup late} ? "max" : "min"}]
    set way [expr {$kind in {setup hold} ? "from" : "to"}]
    set ends [find_timing_paths -${edge}_$way [get_ports $port] -path_delay $side \
        -group_path_count 1 -endpoint_path_count 1]
    if {![llength $ends]} {
        return ""
    }
    return [get_property [lindex $ends 0] slack]
}

# Measure one kind of arc at each clock and data slew
# A setup margin is the period less the slack, a hold margin the negative
# slack, a late delay the period less the slack and an early delay the hold
# slack against an output delay of 0.
proc measure {kinds} {
    foreach point $::env(CHECK_SLEWS) {
        lassign [split $point :] clock_slew data_slew
        foreach arc $::arcs {
            lassign $arc port kind clock
            set_input_transition $clock_slew [get_ports $clock]
            if {$kind in {setup hold}} {
                set_input_transition $data_slew [get_ports $port]
            }
        }
        foreach arc $::arcs {
            lassign $arc port kind clock
            if {$kind ni $kinds} {
                continue
            }
            set period [get_property [get_clocks $clock] period]
            foreach edge {rise fall} {
                set slack [arc_slack $port $kind $edge]
                if {$slack eq ""} {
                    puts "lib_check_sta: $port $kind $edge $clock_slew $data_slew none"
                    continue
                }
                switch $kind {
                    setup - late { set value [expr {$period - $slack}] }
                    hold { set value [expr {-$slack}] }
                    early { set value $slack }
                }
                puts [format "lib_check_sta: %s %s %s %s %s %.3f" \
                    $port $kind $edge $clock_slew $data_slew $value]
            }
        }
    }
}

# Measure setup and hold with the block's derates, delays without
# The top's derates reach a model's delays but never its checks, so a check
# arc must hold the block's own variation and a delay arc none of it.
measure {setup hold}
unset_timing_derate
measure {late early}
puts "lib_check_sta: [llength $arcs] arcs measured after [elapsed] s"
