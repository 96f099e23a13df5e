# Clock tree completion and repair

# Follow a clock net up through tree buffers to the clock port
# A leaf behind a clock gate would gate the macro's clock too.
proc on_ungated_tree {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        if {[llength [$net getBTerms]] > 0} {
            return 1
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            return 0
        }
        set net [[[$driver getInst] findITerm A] getNet]
        if {$net eq "NULL"} {
            return 0
        }
    }
    return 0
}

# Collect the leaves of the ungated register tree
set block [ord::get_db_block]
set leaves {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        continue
    }
    set flops 0
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "CLK" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
            incr flops
        }
    }
    if {$flops > 0 && [on_ungated_tree $net]} {
        lappend leaves [list $net {*}[$driver getAvgXY]]
    }
}
if {![llength $leaves]} {
    utl::error FLW 31 "post_cts: no leaf nets on the register tree"
}

# Join each macro clock pin to the nearest leaf
foreach entry $::macro_clock_pins {
    lassign $entry inst_name pin
    set iterm [[$block findInst $inst_name] findITerm $pin]
    lassign [$iterm getAvgXY] ok x y
    set best {}
    foreach leaf $leaves {
        lassign $leaf net ok_leaf leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$best eq "" || $distance < [lindex $best 1]} {
            set best [list $net $distance]
        }
    }
    lassign $best net distance
    $iterm connect $net
    puts [format "post_cts: %s/%s on %s, %.1f um from its driver" $inst_name $pin [$net getName] \
        [expr {$distance / double([$block getDbUnitsPerMicron])}]]
}

# Read the constraints again with the tree built
# Port budgets then count from the mean arrival at the registers.
set ::clock_tree_built 1
read_sdc $::env(CHANNEL_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Repair setup and hold at both corners
repair_timing -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN) -repair_tns 100 -verbose
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
