# PHY wire repeaters

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set repeater_cell $::env(PHY_REPEATER_CELL)
set repeater_pitch $::env(PHY_REPEATER_PITCH)
set repeater_lead 2.0

proc terminal_center { terminal } {
  set box [$terminal getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }] \
    [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]]
}

# Point at a distance along the path, first along the given axis
#   Wires leave a partition pin along y to their port's track and reach the
#   partition along y, so the spine part of every path is along x.
proc path_point { from to distance first_axis } {
  lassign $from x0 y0
  lassign $to x1 y1
  if { $first_axis eq "x" } {
    set first [expr { abs($x1 - $x0) }]
    if { $distance <= $first } {
      return [list [expr { $x0 + ($x1 > $x0 ? 1 : -1) * $distance }] $y0]
    }
    return [list $x1 [expr { $y0 + ($y1 > $y0 ? 1 : -1) * ($distance - $first) }]]
  }
  set first [expr { abs($y1 - $y0) }]
  if { $distance <= $first } {
    return [list $x0 [expr { $y0 + ($y1 > $y0 ? 1 : -1) * $distance }]]
  }
  return [list [expr { $x0 + ($x1 > $x0 ? 1 : -1) * ($distance - $first) }] $y1]
}

# Find the PHY nets at the partitions
set wires {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne "tdp_channel" } {
    continue
  }
  foreach iterm [$inst getITerms] {
    if { [string match phy_* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL" } {
      lappend wires $iterm
    }
  }
}

# Remove the chains that timing-driven placement left on the PHY wires
#   Those chains of small cells are slower per um than strong buffers at
#   an even pitch along the wire's path. Each wire is joined straight from its
#   partition pin to its PHY stage flop again, then planned below. Inverters
#   stay, since taking one out would flip the bit.
proc strip_chain { partition_pin } {
  set drives [$partition_pin isOutputSignal]
  set previous [[$partition_pin getInst] getName]
  set net [$partition_pin getNet]
  set chain {}
  while { [llength [$net getBTerms]] == 0 } {
    set others [lmap iterm [$net getITerms] {
      expr { [[$iterm getInst] getName] eq $previous ? [continue] : $iterm }
    }]
    if { [llength $others] != 1 } {
      break
    }
    set inst [[lindex $others 0] getInst]
    if { ![regexp {^(BUF|HB)} [[$inst getMaster] getName]] } {
      break
    }
    lappend chain $inst
    set previous [$inst getName]
    foreach iterm [$inst getITerms] {
      if { $drives ? [$iterm isOutputSignal] : [$iterm isInputSignal] } {
        set net [$iterm getNet]
      }
    }
  }
  if { [llength $chain] == 0 } {
    return 0
  }
  set old_net [$partition_pin getNet]
  $partition_pin disconnect
  foreach inst $chain {
    odb::dbInst_destroy $inst
  }
  $partition_pin connect $net
  if { [llength [$old_net getITerms]] == 0 && [llength [$old_net getBTerms]] == 0 } {
    odb::dbNet_destroy $old_net
  }
  return [llength $chain]
}
set stripped 0
foreach partition_pin $wires {
  incr stripped [strip_chain $partition_pin]
}
foreach net [$block getNets] {
  if { [$net getSigType] eq "SIGNAL" && [llength [$net getITerms]] == 0
       && [llength [$net getBTerms]] == 0 } {
    odb::dbNet_destroy $net
  }
}
puts "phy_repeaters: removed $stripped cells from the PHY wires"

# Insert the repeaters from driver to load
#   Wires with more than one load, such as the read valid that the top also
#   registers, are left to the resizer.
set inserted 0
set index 0
set total_length 0.0
foreach partition_pin $wires {
  set net [$partition_pin getNet]
  set others [concat [lsearch -all -inline -not -exact [$net getITerms] $partition_pin] [$net getBTerms]]
  if { [llength $others] != 1 } {
    continue
  }
  set other [lindex $others 0]
  if { [$partition_pin isOutputSignal] } {
    set from [terminal_center $partition_pin]
    set to [terminal_center $other]
    set first_axis y
  } else {
    set from [terminal_center $other]
    set to [terminal_center $partition_pin]
    set first_axis x
  }
  set length [expr { abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1]) }]
  set total_length [expr { $total_length + $length }]

  # Space the repeaters evenly along the path
  #   A PHY stage flop is too weak for a whole pitch of wire, so a wire that
  #   it drives gets its first repeater right beside it.
  set start 0.0
  set distances {}
  if { ![$partition_pin isOutputSignal] } {
    set start [expr { min($repeater_lead, $length / 2) }]
    lappend distances $start
  }
  set count [expr { int(ceil(($length - $start) / $repeater_pitch)) - 1 }]
  set step [expr { ($length - $start) / ($count + 1) }]
  for {set k 1} {$k <= $count} {incr k} {
    lappend distances [expr { $start + $k * $step }]
  }
  set current $net
  set repeaters {}
  set k 0
  foreach distance $distances {
    set point [path_point $from $to $distance $first_axis]
    set name "phy_repeater_${index}_[incr k]"
    insert_buffer -net [$current getName] -buffer_cell $repeater_cell -location $point \
      -buffer_name $name -net_name "${name}_net"
    set repeater ""
    foreach iterm [$current getITerms] {
      if { [string match "${name}*" [[$iterm getInst] getName]] } {
        set repeater [$iterm getInst]
      }
    }
    foreach iterm [$repeater getITerms] {
      if { [$iterm isOutputSignal] } {
        set current [$iterm getNet]
      }
    }
    lappend repeaters $repeater
    incr inserted
  }

  # Keep the chain as planned through the later repairs
  foreach repeater $repeaters {
    set_dont_touch [get_cells [$repeater getName]]
    foreach iterm [$repeater getITerms] {
      if { [$iterm isInputSignal] || [$iterm isOutputSignal] } {
        set_dont_touch [get_nets [[$iterm getNet] getName]]
      }
    }
  }
  incr index
}
puts [format "phy_repeaters: %d %s on %d partition PHY wires of %.0f um in all, about %s um apart" \
  $inserted $repeater_cell $index $total_length $repeater_pitch]
