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

# Swap buffers on late paths to LVT where hold is to spare
# The hold buffers placed on estimates before routing leave some write data
# inputs with over 10 ps of hold slack and no setup margin, and the repair
# swaps none of them. Clock buffers are left alone.
proc swap_spare_hold {setup_margin hold_spare} {
    set swapped 0
    foreach inst [get_cells *] {
        set master [get_property $inst ref_name]
        if {![regexp {^(BUFx\w+)_ASAP7_75t_R$} $master -> base]} {
            continue
        }
        set out [get_pins -of_objects $inst -filter "direction == output"]
        if {[sta::is_clock $out]} {
            continue
        }
        set setup [get_property $out slack_max]
        if {$setup >= $setup_margin || [get_property $out slack_min] < $hold_spare} {
            continue
        }
        replace_cell $inst ${base}_ASAP7_75t_L
        if {[get_property $out slack_min] < 0} {
            replace_cell $inst $master
        } else {
            incr swapped
        }
    }
    puts "eco: $swapped buffers swapped to LVT"
}

# Slack around a group of cells
# Each output pin counts the worst path through it, so the group's outputs
# stand for every path that a change of its cells can move.
proc local_slack {cells} {
    set setup inf
    set hold inf
    foreach pin [get_pins -of_objects $cells -filter "direction == output"] {
        set setup [expr {min($setup, [get_property $pin slack_max])}]
        set hold [expr {min($hold, [get_property $pin slack_min])}]
    }
    list $setup $hold
}

# Other sizes and flavours of a cell, from the libraries in use
proc cell_choices {cell} {
    set master [get_property $cell ref_name]
    if {![regexp {^([A-Z0-9]+)x\d+f?_ASAP7_75t_[RL]$} $master -> base]} {
        return $master
    }
    set names {}
    foreach lib_cell [get_lib_cells */${base}x*_ASAP7_75t_*] {
        set name [get_name $lib_cell]
        if {[regexp "^${base}x\\d+f?_ASAP7_75t_\[RL\]\$" $name] && ![get_property $lib_cell dont_use]} {
            lappend names $name
        }
    }
    lsort -unique $names
}

# Cells of the earliest path into a register pin, from the register back
# Each step takes the input with the least hold slack, up to a port or a register.
proc hold_path_cells {pin depth} {
    set register [get_cells -of_objects $pin]
    set cells [list $register]
    for {set step 0} {$step < $depth} {incr step} {
        set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
        if {$driver eq ""} {
            break
        }
        set cell [get_cells -of_objects $driver]
        if {[get_property [get_lib_cells -of_objects $cell] is_sequential]} {
            break
        }
        lappend cells $cell
        set pin {}
        set worst inf
        foreach input [get_pins -of_objects $cell -filter "direction == input"] {
            set slack [get_property $input slack_min]
            if {$slack < $worst} {
                set worst $slack
                set pin $input
            }
        }
        if {$pin eq ""} {
            break
        }
    }
    return $cells
}

# Resize the cells of each path that still misses hold
# Hold buffers cost the write FIFO's tail select and count about twice their
# hold gain in setup, which they cannot spare, while the register's own size
# and flavour move its hold time by up to 6 ps. The register and the cells
# before it are tried in turn, each keeping the choice with the best of setup
# above the margin and hold over the whole group. Of the choices within 0.2 ps
# of the best, the smallest is kept, so that no input buffer grows for nothing.
proc resize_hold_ends {setup_margin depth} {
    foreach path_end [find_timing_paths -path_delay min -group_path_count 100 -endpoint_path_count 1 -slack_max 0] {
        set pin [$path_end pin]
        if {[$pin is_top_level_port]} {
            continue
        }
        set cells [hold_path_cells $pin $depth]
        foreach cell $cells {
            set tried {}
            foreach master [cell_choices $cell] {
                replace_cell $cell $master
                lassign [local_slack $cells] setup hold
                set area [get_property [lindex [get_lib_cells */$master] 0] area]
                lappend tried [list [expr {min($setup - $setup_margin, $hold)}] $area $master]
            }
            set top [lindex [lsort -real -decreasing -index 0 $tried] 0 0]
            set near {}
            foreach choice $tried {
                if {[lindex $choice 0] >= $top - 0.2} {
                    lappend near $choice
                }
            }
            replace_cell $cell [lindex [lsort -real -index 1 $near] 0 2]
        }
        lassign [local_slack $cells] setup hold
        puts [format "eco: %s through %s, setup %.1f, hold %.1f ps" [get_full_name $pin] \
            [join [lmap cell $cells {get_property $cell ref_name}] ", "] $setup $hold]
    }
}

# Delay only the port's leg of each port path that still misses hold
# The write FIFO's tail select and count registers are clocked up to 20 ps
# after the port reference register at FF and up to 35 ps before it at SS,
# and the gates ahead of them also carry register paths with no setup to
# spare. A buffer therefore goes between the port's input buffer and the
# first gate of the path, where only port paths pass, and keeps the size and
# flavour with the best of setup above the margin and hold. A pad that helps
# neither is taken out again.
proc pad_port_hold {setup_margin} {
    set loads {}
    foreach path_end [find_timing_paths -path_delay min -group_path_count 100 -endpoint_path_count 1 -slack_max 0] {
        set pins [[$path_end path] pins]
        if {[llength $pins] >= 4 && [[lindex $pins end] is_top_level_port]} {
            lappend loads [get_full_name [lindex $pins end-3]]
        }
    }
    foreach name [lsort -unique $loads] {
        set load [get_pins $name]
        set before [expr {min([get_property $load slack_max] - $setup_margin, [get_property $load slack_min])}]
        set buffer [insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins $load -buffer_name hold_pad]
        set out [get_pins -of_objects $buffer -filter "direction == output"]
        set tried {}
        foreach master {BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R} {
            replace_cell $buffer $master
            set setup [get_property $out slack_max]
            set hold [get_property $out slack_min]
            lappend tried [list [expr {min($setup - $setup_margin, $hold)}] $master $setup $hold]
        }
        lassign [lindex [lsort -real -decreasing -index 0 $tried] 0] score master setup hold
        if {$score <= $before} {
            set buffer_name [get_full_name $buffer]
            remove_buffers [list $buffer_name]
            puts [format "eco: %s not delayed, best %s gives setup %.1f, hold %.1f ps" $name $master $setup $hold]
            continue
        }
        replace_cell $buffer $master
        puts [format "eco: %s delayed by %s, setup %.1f, hold %.1f ps" $name $master $setup $hold]
    }
}

# Put a buffer between each port and the logic behind it
source [file join [file dirname [info script]] .. port_buffers.tcl]

# Repair on the extraction, then route again what changed
# Setup aims at 10 ps and hold at 0 ps, because on the PHY input paths this
# extraction and sign-off differ by up to 3 ps in setup and 5 ps in hold. The
# paths resized for hold keep 4 ps of setup, as their two readings agree within
# 2 ps.
# Setup repair first swaps threshold voltages alone, then may size and buffer,
# but never swaps pins or removes buffers, so that every net it touches
# belongs to a changed, moved or new cell. The fill
# cells leave while the cells are legalized and return afterwards.
proc eco_round {block round} {
    set before [cell_states $block]
    remove_fillers
    global_route -start_incremental
    if {$round == 1} {
        buffer_ports_at_logic $block
    }
    repair_timing -setup -sequence vt_swap -skip_pin_swap -skip_gate_cloning -skip_buffer_removal \
        -setup_margin 10 -verbose
    repair_timing -setup -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -setup_margin 10 -verbose
    repair_timing -hold -hold_margin 0 -verbose
    swap_spare_hold 10 10
    resize_hold_ends 4 4
    pad_port_hold 4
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
