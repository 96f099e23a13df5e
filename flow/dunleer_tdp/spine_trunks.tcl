# Spine trunks for wires with spread loads
#   Sourced after phy_repeaters.tcl, whose procedures it uses, and before
#   spine_repeaters.tcl.
#
#   A wire whose loads lie apart along the spine, such as the core reset from
#   the die's centre to every column, or a column register's address to its
#   north and south partitions, was left to the resizer. It hung the loads on
#   one net and built chains of small buffers 30 to 40 um apart along it, at
#   0.8 to 1 ps/um: the fifteenth layout's worst setup paths (core reset to
#   column 3's stages through 25 such buffers, -53.2 ps; column 3's address
#   to channel 7's pin, -34.4 ps; the reset gating of channel 3's read valid,
#   -42.2 ps) all ran through such chains. Here each such wire gets a trunk:
#   its far loads are gathered into taps, one buffer for each stretch of the
#   trunk and half of the spine, standing on the trunk's line; and held
#   repeaters at the spine's pitch carry the wire from its driver past the
#   taps, east and west. Only the taps' own nets are left to the resizer.

set block [ord::get_db_block]
set trunk_cell $::env(SPINE_REPEATER_CELL)
set trunk_pitch $::env(PHY_REPEATER_PITCH)
set trunk_lead 2.0
set spine_middle [expr { ($::env(TOP_SPINE_LOW) + $::env(TOP_SPINE_HIGH)) / 2.0 }]

# A wire gets a trunk when a load lies at least this far from its driver and
# its loads spread more than the spine repeaters take (in um)
set trunk_min_length 150.0
set trunk_min_spread 40.0
# Loads within half a tap's stretch of the driver stay on the driver's net
set tap_stretch 60.0

proc trunk_y { y } {
  set low [expr { $::env(TOP_SPINE_LOW) + 5.0 }]
  set high [expr { $::env(TOP_SPINE_HIGH) - 5.0 }]
  return [expr { min(max($y, $low), $high) }]
}

# Find the wires
set wires {}
foreach net [$block getNets] {
  if { [$net getSigType] ne "SIGNAL" || [$net isDoNotTouch] || [llength [$net getBTerms]] > 0 } {
    continue
  }
  set driver ""
  set loads {}
  set skip 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if { [$iterm isOutputSignal] } {
      # A partition's outputs are the PHY repeaters' wires
      if { $driver ne "" || [string match TIE* [$master getName]] || [$master getName] eq "tdp_channel" } {
        set skip 1
      }
      set driver $iterm
    } elseif { [$iterm isInputSignal] } {
      # Clock pins, and scan pins that the chains rewire later, are left out
      if { [[$iterm getMTerm] getSigType] eq "CLOCK"
           || [regexp {^(SI|SE|scan_|ck_)} [[$iterm getMTerm] getName]] } {
        set skip 1
      }
      lappend loads $iterm
    }
  }
  if { $skip || $driver eq "" || [llength $loads] < 2 } {
    continue
  }
  lassign [terminal_center $driver] driver_x driver_y
  set far 0.0
  set xs {}
  set ys {}
  foreach load $loads {
    lassign [terminal_center $load] x y
    lappend xs $x
    lappend ys $y
    set far [expr { max($far, abs($x - $driver_x) + abs($y - $driver_y)) }]
  }
  set spread [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                     + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
  if { $far >= $trunk_min_length && $spread > $trunk_min_spread } {
    lappend wires [list $net $driver_x $driver_y $loads]
  }
}

# Hold a trunk repeater and the nets on its pins
proc hold_repeater { inst } {
  set_dont_touch [get_cells [$inst getName]]
  foreach iterm [$inst getITerms] {
    if { ([$iterm isInputSignal] || [$iterm isOutputSignal]) && [$iterm getNet] ne "NULL" } {
      set_dont_touch [get_nets [[$iterm getNet] getName]]
    }
  }
}

# The instance that insert_buffer made
proc inserted_inst { buffer } {
  return [sta::sta_to_db_inst $buffer]
}

set wire_index 0
set tap_count 0
set repeater_count 0
foreach wire $wires {
  lassign $wire net driver_x driver_y loads
  set line_y [trunk_y $driver_y]
  incr wire_index

  # Gather the far loads into taps by side, stretch and half of the spine
  set groups [dict create]
  foreach load $loads {
    lassign [terminal_center $load] x y
    set offset [expr { $x - $driver_x }]
    if { abs($offset) < $tap_stretch / 2 && abs($y - $driver_y) < $tap_stretch } {
      continue
    }
    set side [expr { $offset >= 0 ? "east" : "west" }]
    set stretch [expr { int(abs($offset) / $tap_stretch) }]
    set half [expr { $y >= $spine_middle ? "north" : "south" }]
    dict lappend groups [list $side $stretch $half] $load
  }

  # A tap buffer on the trunk's line above each group's middle
  set taps [dict create east {} west {}]
  set tap_index 0
  dict for {key group} $groups {
    set sum_x 0.0
    foreach load $group {
      set sum_x [expr { $sum_x + [lindex [terminal_center $load] 0] }]
    }
    set tap_x [expr { $sum_x / [llength $group] }]
    set pins {}
    foreach load $group {
      lappend pins [sta::db_to_sta_pin $load]
    }
    set name "spine_trunk_${wire_index}_tap_[incr tap_index]_"
    set tap [inserted_inst [insert_buffer -load_pins $pins -buffer_cell $trunk_cell \
      -location [list $tap_x $line_y] -buffer_name $name -net_name "${name}net"]]
    dict lappend taps [lindex $key 0] [list [expr { abs($tap_x - $driver_x) }] [$tap findITerm A]]
    incr tap_count
  }

  # Repeaters from the driver past the taps, on each side, held once all stand
  set repeaters {}
  foreach side {east west} {
    set side_taps [lsort -real -index 0 [dict get $taps $side]]
    if { [llength $side_taps] == 0 } {
      continue
    }
    set sign [expr { $side eq "east" ? 1 : -1 }]
    set distance $trunk_lead
    set k 0
    while 1 {
      set beyond {}
      foreach entry $side_taps {
        if { [lindex $entry 0] > $distance } {
          lappend beyond [sta::db_to_sta_pin [lindex $entry 1]]
        }
      }
      if { [llength $beyond] == 0 } {
        break
      }
      set name "spine_trunk_${wire_index}_${side}_[incr k]_"
      set repeater [inserted_inst [insert_buffer -load_pins $beyond -buffer_cell $trunk_cell \
        -location [list [expr { $driver_x + $sign * $distance }] $line_y] -buffer_name $name \
        -net_name "${name}net"]]
      lappend repeaters $repeater
      incr repeater_count
      set distance [expr { $distance + $trunk_pitch }]
    }
  }
  foreach repeater $repeaters {
    hold_repeater $repeater
  }
}
puts [format "spine_trunks: %d wires with spread loads, %d taps, %d held %s repeaters about %s um apart" \
  [llength $wires] $tap_count $repeater_count $trunk_cell $trunk_pitch]
