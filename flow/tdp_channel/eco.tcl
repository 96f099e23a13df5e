# Timing ECO on the routed partition

# Load the routed database and extract it
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Extract, then read the constraints again on the extraction
# Port budgets count from the register nearest the mean clock arrival, which
# the routed clock wires move, so the SDC picks it afresh as sign-off does. The
# SPEF is read once more because a load set in the SDC is timed wrongly until then.
proc read_extraction {name} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::env(RESULTS_DIR)/$name.spef
    foreach pass {1 2} {
        foreach corner $::env(CORNERS) {
            read_spef -corner $corner $::env(RESULTS_DIR)/$name.spef
        }
        if {$pass == 1} {
            set ::clock_tree_built 1
            read_sdc $::env(CHANNEL_SDC)
            set_propagated_clock [all_clocks]
        }
    }
    report_worst_slack -max -digits 1
    report_tns -max -digits 1
    report_worst_slack -min -digits 1
    report_tns -min -digits 1
}
read_extraction 5_4_eco_before

# Note where each instance stands and what it is
proc cell_states {block} {
    set states [dict create]
    foreach inst [$block getInsts] {
        dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
    return $states
}

# Repair on the extraction, then route again what changed
# Setup aims at 10 ps and hold at 0 ps, because on the PHY input paths this
# extraction reads setup about 3 ps better and hold about 5 ps worse than
# sign-off does.
# Setup repair first swaps threshold voltages alone, then may size and buffer,
# but never swaps pins or removes buffers, so that every net it touches
# belongs to a changed, moved or new cell. The fill
# cells leave while the cells are legalized and return afterwards.
proc eco_round {block round} {
    set before [cell_states $block]
    remove_fillers
    global_route -start_incremental
    repair_timing -setup -sequence vt_swap -skip_pin_swap -skip_gate_cloning -skip_buffer_removal \
        -setup_margin 10 -verbose
    repair_timing -setup -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -setup_margin 10 -verbose
    repair_timing -hold -hold_margin 0 -verbose
    detailed_placement
    filler_placement $::env(FILL_CELLS)
    check_placement

    # Unroute every net at a changed, moved or new cell
    set touched [dict create]
    dict for {name state} [cell_states $block] {
        if {[dict exists $before $name] && [dict get $before $name] eq $state} {
            continue
        }
        foreach iterm [[$block findInst $name] getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set touched [$net getName] $net
            }
        }
    }
    dict for {name net} $touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    puts "eco: round $round, [dict size $touched] nets routed again"
    global_route -end_incremental
    detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -droute_end_iter 64 -verbose 1
    global_connect
    read_extraction 5_4_eco_$round
}

# Run rounds until setup and hold pass on the extraction
# The platform bars the scan flops so that only the scan swap brings them in.
# Here they may change size and threshold, which keeps their function, since
# the PHY output paths start at a flop's QN.
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells {*/SDFHx*}]
for {set round 1} {$round <= 3} {incr round} {
    if {[sta::worst_slack -max] >= 0 && [sta::worst_slack -min] >= 0} {
        break
    }
    eco_round $block $round
}

# Report the result
report_checks -path_delay max -group_path_count 5 -format end -digits 1
report_checks -path_delay min -group_path_count 5 -format end -digits 1
write_db $::env(RESULTS_DIR)/5_route.odb
