# Clock trunk balance

# Each group under the trunk gets its own tree from the tree builder, and
# the builder does not balance separate trees against each other. Delay
# buffers between a tap and a group's root bring every group up to the
# latest one at the slow corner, each about 17 ps. A buffer goes in only
# where it stays below that target, so the groups end within one step.

set block [ord::get_db_block]
set delay_cell BUFx12f_ASAP7_75t_L
set least_gap_ps 12.0

# Find the group root above a register clock pin
proc clock_group_of { iterm } {
  for { set depth 0 } { $depth < 24 } { incr depth } {
    set net [$iterm getNet]
    if { $net eq "NULL" } {
      return ""
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if { [$candidate isOutputSignal] } {
        set driver $candidate
      }
    }
    if { $driver eq "" } {
      return ""
    }
    set inst [$driver getInst]
    if { [lsearch -exact $::trunk_group_roots [$inst getName]] >= 0 } {
      return [$inst getName]
    }
    set iterm ""
    foreach candidate [$inst getITerms] {
      if { [$candidate isInputSignal] && [$candidate getNet] ne "NULL"
           && [[$candidate getMTerm] getName] in {A CLK} } {
        set iterm $candidate
        break
      }
    }
    if { $iterm eq "" } {
      return ""
    }
  }
  return ""
}

# Sort the register clock pins of ck_core by group once
#   A group that holds registers of the PHY and command ports is judged by
#   those alone, since port budgets count from their mean arrival and
#   sign-off holds them within 30 ps of it.
set port_cells [dict create]
set budget_inputs [get_ports -quiet {phy_* cmd_*} -filter "direction == input"]
set budget_outputs [get_ports -quiet {phy_* cmd_*} -filter "direction == output"]
foreach cell [concat [get_fanout -from $budget_inputs -endpoints_only -only_cells] \
                [get_fanin -to $budget_outputs -startpoints_only -only_cells]] {
  dict set port_cells [get_full_name $cell] 1
}
set group_pins [dict create]
set group_port_pins [dict create]
foreach pin [get_pins -hierarchical */CLK] {
  set inst [get_cells -of_objects $pin]
  if { ![get_property [get_lib_cells -of_objects $inst] is_sequential]
       || [string match ICG* [get_property $inst ref_name]] } {
    continue
  }
  set group [clock_group_of [sta::sta_to_db_pin $pin]]
  if { $group eq "" } {
    continue
  }
  dict lappend group_pins $group $pin
  if { [dict exists $port_cells [get_full_name $inst]] } {
    dict lappend group_port_pins $group $pin
  }
}
dict for {group pins} $group_port_pins {
  puts "clock_balance: $group judged by its [llength $pins] port registers"
  dict set group_pins $group $pins
}

# Mean slow-corner arrival of each group
proc clock_group_means { group_pins } {
  estimate_parasitics -placement
  set means [dict create]
  dict for {group pins} $group_pins {
    set sum 0.0
    foreach pin $pins {
      set sum [expr { $sum + [get_property $pin arrival_max_rise] }]
    }
    dict set means $group [expr { $sum / [llength $pins] }]
  }
  return $means
}

# Add delay buffers in front of the early groups
set added 0
for { set round 1 } { $round <= 8 } { incr round } {
  set means [clock_group_means $group_pins]
  if { $round == 1 } {
    set target [tcl::mathfunc::max {*}[dict values $means]]
  }
  set moved 0
  dict for {group mean} $means {
    puts [format "clock_balance: round %d, %s at %.1f ps, %d registers" $round $group $mean \
      [llength [dict get $group_pins $group]]]
    if { $target - $mean >= $least_gap_ps } {
      set name ${group}_delay_$round
      unset_dont_touch [get_cells $group]
      insert_buffer -load_pins [list $group/A] -buffer_cell $delay_cell \
        -buffer_name $name -net_name ${name}_net
      set_dont_touch [get_cells [list $group ${name}*]]
      incr added
      incr moved
    }
  }
  if { $moved == 0 } {
    break
  }
  detailed_placement
}
puts [format "clock_balance: %d delay buffers added, target %.1f ps" $added $target]
