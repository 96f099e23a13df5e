# Timing ECO on the routed top

# Margins
#   Sign-off's extraction read the last misses about 11 ps worse than the
#   flow's (setup -11.4 ps at SS where the flow read 0.0 after a repair to
#   5 ps), so setup is repaired, and hold buffers trimmed, to 20 ps. A
#   trimmed endpoint keeps 4 ps of hold, since sign-off read hold about
#   2 ps below the flow.
set ::setup_margin 20
set ::hold_margin 2
set ::trim_hold_margin 4

# Load the routed database
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc
set block [ord::get_db_block]

# Rename nets that carry a port's name without its port
#   The chains leave each partition's scan_out for a lockup latch, and the
#   port moves to the chain's last flop. The partition's net kept the port's
#   name once placement had taken out the buffers between them, so the
#   written netlist joined it to the port: two drivers on each scan_out, and
#   a false difference in sign-off's equivalence. The layout is unchanged.
set renamed 0
foreach net [$block getNets] {
  set bterm [$block findBTerm [$net getName]]
  if { $bterm ne "NULL" && [$bterm getNet] ne $net } {
    $net rename "[$net getName]_inner"
    incr renamed
  }
}
puts "eco: $renamed nets renamed off their port's name"

# Extract as sign-off does, then read the constraints again on it
#   The extraction runs in OpenROAD on the written DEF (extract.tcl). The
#   SPEF is read a second time because a load set in the SDC is timed
#   wrongly until then.
proc read_extraction { name } {
  set ::env(EXTRACT_DEF) $::env(RESULTS_DIR)/$name.def
  set ::env(EXTRACT_SPEF) $::env(RESULTS_DIR)/$name.spef
  set ::env(EXTRACT_LEFS) [concat [glob $::env(PLATFORM_DIR)/lef/asap7sc7p5t_*.lef] $::env(ADDITIONAL_LEFS)]
  set ::env(EXTRACT_VIA_RC) $::env(PLATFORM_DIR)/setRC.tcl
  write_def $::env(EXTRACT_DEF)
  exec openroad -no_init -no_splash -exit -threads $::env(NUM_CORES) $::env(TOP_FLOW_DIR)extract.tcl \
    > $::env(LOG_DIR)/$name.extract.log 2>@1
  file delete $::env(EXTRACT_DEF)
  foreach pass {1 2} {
    foreach corner $::env(CORNERS) {
      read_spef -corner $corner $::env(RESULTS_DIR)/$name.spef
    }
    if { $pass == 1 } {
      set ::clock_tree_built 1
      read_sdc $::env(TOP_CONSTRAINTS)
      set_propagated_clock [all_clocks]
    }
  }
  add_column3_margin
  report_worst_slack -max -digits 1
  report_tns -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -min -digits 1
}

# Extra setup margin on the register bus's far column
#   The register bus runs from the spine's middle to each column's address
#   and write-data registers; column 3's wires are the longest. On the
#   layout of commit e1acbb3, sign-off's extraction read the worst of them
#   (part_addr[2] to column 3's addr_q[2]) 71.9 ps slower than the flow's
#   extraction did, timed in one session (+61.2 against -10.7 ps): its net
#   capacitances were 11 to 15% higher and its clock arrivals 31 to 50 ps
#   later. Other nets differ far less, or the other way (a median of 0.87 of
#   the flow's capacitance), so no single scale fits. The capture registers
#   of column 3's register bus therefore get 70 ps more setup uncertainty in
#   this session only, so that repair reaches sign-off's view of them. The
#   write enable's register counts among them: on the sixth layout sign-off
#   read part_we to column 3's we_q at -4.4 ps, the only setup miss, while
#   the address and write-data registers met.
set ::column3_uncertainty_ps [expr { 27 + 70 }]
proc add_column3_margin {} {
  set pins [get_pins -quiet {g_column\[3\].addr_q*/CLK g_column\[3\].wdata_q*/CLK g_column\[3\].we_q*/CLK}]
  if { [llength $pins] == 0 } {
    utl::error FLW 33 "eco: no register-bus capture register of column 3 found"
  }
  set_clock_uncertainty -setup $::column3_uncertainty_ps $pins
  puts "eco: [llength $pins] column 3 register-bus captures timed with $::column3_uncertainty_ps ps of setup uncertainty"
}

read_extraction 5_4_eco_before

# Note each instance's cell and place
proc cell_states { block } {
  set states [dict create]
  foreach inst [$block getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $states
}

# Put a buffer between every port and the logic behind it
#   Sign-off wants a buffer at each port that switches. The PHY stage flops
#   drive the read ports straight, and the placement added no port buffers,
#   so they are added here, each at its port.
source [file join [file dirname [info script]] .. port_buffers.tcl]

# Take back hold buffers that cost setup
#   Hold repair pads each PHY input for the fast corner, where a buffer
#   delays 2.4 times less than at the slow corner, and from a few rounds
#   it can leave more than the window needs: in the first layout with spine
#   repeaters, ten buffers on a channel 7 input left hold 193 ps to spare at
#   SS and setup 30 ps short. Setup repair does not remove hold buffers. So,
#   on each path short of the setup margin, the hold buffers are taken out one by
#   one from the register end while hold at the endpoint stays within its
#   margin at every corner; the last one that would break it goes back.
#   The nets that join again are routed again.
set ::trimmed_nets {}
proc trim_hold_buffers { hold_margin } {
  set block [ord::get_db_block]
  set removed 0
  set restored 0
  foreach path [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 -slack_max $::setup_margin] {
    set endpoint [get_property $path endpoint]
    set buffers {}
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set inst [get_cells -quiet -of_objects $pin]
      if { $inst ne "" && [string match hold* [get_full_name $inst]]
           && [get_property $pin direction] eq "input" } {
        lappend buffers [get_full_name $inst]
      }
    }
    foreach name [lreverse $buffers] {
      if { [get_property $endpoint slack_max] >= $::setup_margin } {
        break
      }
      set inst [$block findInst $name]
      set in_net [[$inst findITerm A] getNet]
      set out_net [[$inst findITerm Y] getNet]
      if { [llength [$out_net getITerms]] != 2 || [llength [$out_net getBTerms]] != 0 } {
        break
      }
      set load ""
      foreach iterm [$out_net getITerms] {
        if { [$iterm getInst] ne $inst } {
          set load $iterm
        }
      }
      set master [[$inst getMaster] getName]
      set location [lmap v [$inst getLocation] { expr { $v / double([$block getDbUnitsPerMicron]) } }]
      remove_buffers $name
      set net [$load getNet]
      if { [get_property $endpoint slack_min] < $hold_margin } {
        insert_buffer -net [$net getName] -buffer_cell $master -location $location \
          -buffer_name "${name}_back" -net_name "${name}_back_net"
        lappend ::trimmed_nets [$net getName]
        incr restored
        break
      }
      lappend ::trimmed_nets [$net getName]
      incr removed
    }
  }
  puts "eco: $removed hold buffers taken out of paths that miss setup, $restored put back"
}

# Repair on the extraction, then route again what changed
#   Setup repair sizes and buffers but swaps no pins and removes no buffers,
#   so that every net it touches ends at a changed, moved or new cell. The
#   fill cells leave while the cells are legalized.
proc eco_round { block round } {
  set before [cell_states $block]
  remove_fillers
  global_route -start_incremental
  if { $round == 1 } {
    buffer_ports_at_logic $block
  }
  # Slew and load with a 10% margin, since sign-off's extraction loads some
  # nets more than the flow's (see above), and with the scan ports free: the
  # flow's SDC holds them by case analysis, so its timer propagated no slew
  # on their trees, where sign-off judges slew in every mode. On the sixth
  # layout sign-off read one scan_en leaf (a BUFx2 on 37 scan enables of
  # channel 5's port stage) at 331 ps against the 320 ps limit.
  set scan_ports [get_ports {scan_en scan_mode}]
  unset_case_analysis $scan_ports
  repair_design -slew_margin 10 -cap_margin 10 -verbose
  set_case_analysis 0 $scan_ports
  repair_timing -setup -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -setup_margin $::setup_margin -verbose
  repair_timing -hold -hold_margin $::hold_margin -verbose
  trim_hold_buffers $::trim_hold_margin
  detailed_placement
  filler_placement $::env(FILL_CELLS)
  check_placement

  # Unroute every net at a changed, moved or new cell
  set touched [dict create]
  dict for {name state} [cell_states $block] {
    if { [dict exists $before $name] && [dict get $before $name] eq $state } {
      continue
    }
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if { $net ne "NULL" && ![$net isSpecial] } {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach name $::trimmed_nets {
    set net [$block findNet $name]
    if { $net ne "NULL" } {
      dict set touched $name $net
    }
  }
  set ::trimmed_nets {}
  dict for {name net} $touched {
    set wire [$net getWire]
    if { $wire ne "NULL" } {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco: round $round, [dict size $touched] nets to route again"
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt \
    -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
  global_connect
  read_extraction 5_4_eco_$round
}

# Free the planned repeaters for the repair
#   They were held through placement, the tree and global routing so that
#   the resizer kept their even pitch. Routed, a few of them carry detours:
#   on one channel 1 PHY wire each 120 um step took 120 ps instead of 55.
#   Setup repair may now size those up or add to them; it removes none.
set freed 0
foreach net [$block getNets] {
  if { [$net isDoNotTouch] } {
    $net setDoNotTouch 0
    incr freed
  }
}
foreach inst [$block getInsts] {
  if { [$inst isDoNotTouch] } {
    $inst setDoNotTouch 0
  }
}
puts "eco: $freed held nets freed for the repair"

# Run rounds until setup and hold pass on the extraction
source $::env(TOP_FLOW_DIR)hold_cells.tcl
for {set round 1} {$round <= 2} {incr round} {
  if { $round > 1 && [sta::worst_slack -max] >= 0 && [sta::worst_slack -min] >= 0 } {
    break
  }
  eco_round $block $round
}

# Keep fill only next to the cells
#   The spine is about 5% cells, and filling all of it took 1.2 million
#   decap and filler cells, nine in ten of the top's instances. Fill stays
#   within a few microns of every cell and tap in its row, where the cells
#   draw their current, and the empty stretches of row between are left
#   empty. A fill run then ends in an open row, as rows end at the
#   partitions.
#   A cell's n-well reaches a tap only through the wells beside it, so
#   fill also stays on the stretch of row between each cell and the
#   nearer tap in that row: without it, LVS found n-wells with no tap.
set fill_reach_um 2.0
proc thin_fill { block reach_um } {
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr { round($reach_um * $dbu) }]
  set cells [dict create]
  set taps [dict create]
  set logic [dict create]
  set fills {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [$master getType] ne "CORE" && ![string match "CORE_*" [$master getType]] } {
      continue
    }
    set box [$inst getBBox]
    if { [regexp {^(DECAP|FILLER)} [$master getName]] } {
      lappend fills $inst
    } else {
      dict lappend cells [$box yMin] [list [$box xMin] [$box xMax]]
      if { [$master getName] eq $::env(TAP_CELL_NAME) } {
        dict lappend taps [$box yMin] [list [$box xMin] [$box xMax]]
      } else {
        dict lappend logic [$box yMin] [list [$box xMin] [$box xMax]]
      }
    }
  }
  dict for {row spans} $cells {
    dict set cells $row [lsort -integer -index 0 $spans]
  }
  # Stretches between each logic cell and the nearer tap of its row, merged
  # so that they don't overlap; fill on them is kept
  set stretched 0
  set tap_stretches [dict create]
  dict for {row spans} $logic {
    if { ![dict exists $taps $row] } {
      continue
    }
    set row_taps [lsort -integer -index 0 [dict get $taps $row]]
    set last [expr { [llength $row_taps] - 1 }]
    set stretches {}
    foreach span $spans {
      lassign $span x_min x_max
      # Last tap that starts at or left of the cell
      set low 0
      set high $last
      if { [lindex $row_taps 0 0] > $x_min } {
        set low -1
      } else {
        while { $low < $high } {
          set mid [expr { ($low + $high + 1) / 2 }]
          if { [lindex $row_taps $mid 0] <= $x_min } {
            set low $mid
          } else {
            set high [expr { $mid - 1 }]
          }
        }
      }
      set best {}
      set best_gap -1
      if { $low >= 0 } {
        set gap [expr { $x_min - [lindex $row_taps $low 1] }]
        set best [list [lindex $row_taps $low 1] $x_min]
        set best_gap $gap
      }
      if { $low + 1 <= $last } {
        set gap [expr { [lindex $row_taps [expr { $low + 1 }] 0] - $x_max }]
        if { $best_gap < 0 || $gap < $best_gap } {
          set best [list $x_max [lindex $row_taps [expr { $low + 1 }] 0]]
          set best_gap $gap
        }
      }
      if { $best_gap > 0 } {
        lappend stretches $best
      }
    }
    set merged {}
    foreach stretch [lsort -integer -index 0 $stretches] {
      lassign $stretch s_min s_max
      if { [llength $merged] > 0 && $s_min <= [lindex $merged end 1] } {
        lset merged end 1 [expr { max([lindex $merged end 1], $s_max) }]
      } else {
        lappend merged [list $s_min $s_max]
      }
    }
    incr stretched [llength $merged]
    dict set tap_stretches $row $merged
  }
  puts "eco: $stretched stretches of row between cells and their nearer taps keep their fill"
  set removed 0
  foreach inst $fills {
    set box [$inst getBBox]
    set row [$box yMin]
    set keep 0
    if { [dict exists $cells $row] } {
      set spans [dict get $cells $row]
      set low 0
      set high [expr { [llength $spans] - 1 }]
      while { $low < $high } {
        set mid [expr { ($low + $high + 1) / 2 }]
        if { [lindex $spans $mid 0] <= [$box xMin] } {
          set low $mid
        } else {
          set high [expr { $mid - 1 }]
        }
      }
      foreach index [list $low [expr { $low + 1 }]] {
        if { $index < 0 || $index >= [llength $spans] } {
          continue
        }
        lassign [lindex $spans $index] x_min x_max
        if { [$box xMax] >= $x_min - $reach && [$box xMin] <= $x_max + $reach } {
          set keep 1
        }
      }
    }
    if { !$keep && [dict exists $tap_stretches $row] } {
      set spans [dict get $tap_stretches $row]
      set low 0
      set high [expr { [llength $spans] - 1 }]
      while { $low < $high } {
        set mid [expr { ($low + $high + 1) / 2 }]
        if { [lindex $spans $mid 0] <= [$box xMin] } {
          set low $mid
        } else {
          set high [expr { $mid - 1 }]
        }
      }
      foreach index [list [expr { $low - 1 }] $low [expr { $low + 1 }]] {
        if { $index < 0 || $index >= [llength $spans] } {
          continue
        }
        lassign [lindex $spans $index] x_min x_max
        if { [$box xMax] > $x_min && [$box xMin] < $x_max } {
          set keep 1
        }
      }
    }
    if { !$keep } {
      odb::dbInst_destroy $inst
      incr removed
    }
  }
  puts "eco: [llength $fills] fill cells, $removed in open stretches of row taken out"
}
thin_fill $block $fill_reach_um
check_placement

# Report the result
report_checks -path_delay max -group_path_count 5 -format end -digits 1
report_checks -path_delay min -group_path_count 5 -format end -digits 1
write_db $::env(RESULTS_DIR)/5_route.odb
