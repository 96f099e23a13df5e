# Timing ECO on the routed top

# Load the routed database
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc
set block [ord::get_db_block]

# Extract, then read the constraints again on the extraction
#   The SPEF is read a second time because a load set in the SDC is timed
#   wrongly until then.
proc read_extraction { name } {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/$name.spef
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
  report_worst_slack -max -digits 1
  report_tns -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -min -digits 1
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
proc buffer_ports_at_logic { block } {
  set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set count 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if { $net eq "NULL" || [$net getSigType] ne "SIGNAL" } {
      continue
    }
    set logic 0
    foreach iterm [$net getITerms] {
      set cell [[$iterm getInst] getMaster]
      if { [$cell getType] eq "CORE" && ![regexp {^(BUF|HB)} [$cell getName]] } {
        if { [$bterm getIoType] eq "INPUT" || [$iterm isOutputSignal] } {
          set logic 1
        }
      }
    }
    if { !$logic } {
      continue
    }
    # Keep the port on its own net, which the netlist names after it, and
    # move the logic to a new net behind the buffer
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    set name "port_buffer_[incr count]"
    set buffer [odb::dbInst_create $block $master $name]
    set logic_net [odb::dbNet_create $block "${name}_net"]
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $logic_net
    }
    if { [$bterm getIoType] eq "INPUT" } {
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $logic_net
    } else {
      [$buffer findITerm A] connect $logic_net
      [$buffer findITerm Y] connect $net
    }
    $logic_net setDoNotTouch $held
    set box [$bterm getBBox]
    set x [expr { max([$core xMin] + 2 * $dbu, min([$core xMax] - 4 * $dbu, ([$box xMin] + [$box xMax]) / 2)) }]
    set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
  }
  puts "eco: $count port buffers added"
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
  repair_timing -setup -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -setup_margin 5 -verbose
  repair_timing -hold -hold_margin 2 -verbose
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

# Run rounds until setup and hold pass on the extraction
set_dont_use $::env(DONT_USE_CELLS)
for {set round 1} {$round <= 2} {incr round} {
  if { $round > 1 && [sta::worst_slack -max] >= 0 && [sta::worst_slack -min] >= 0 } {
    break
  }
  eco_round $block $round
}

# Report the result
report_checks -path_delay max -group_path_count 5 -format end -digits 1
report_checks -path_delay min -group_path_count 5 -format end -digits 1
write_db $::env(RESULTS_DIR)/5_route.odb
