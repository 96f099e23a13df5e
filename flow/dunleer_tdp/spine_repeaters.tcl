# Spine wire repeaters
#   Sourced after phy_repeaters.tcl, whose procedures it uses.
#
#   The slot controls, read reports, register bus and resets cross the spine
#   in one cycle each, up to 1,250 um from the top logic at the west end to
#   the far column. The resizer's chains of small buffers cost 0.6 to 0.8
#   ps/um on those wires in the routed layout, and the strong repeaters of
#   the PHY wires 0.42 ps/um. So every long wire whose loads lie together
#   gets the same repeaters at the same pitch along its path, held against
#   repair. Wires whose loads are spread, such as the reset tree, stay with
#   the resizer.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::spine_low $::env(TOP_SPINE_LOW)
set ::spine_high $::env(TOP_SPINE_HIGH)

# Shortest wire that gets repeaters, and the largest spread of its loads, in um
set spine_min_length 150.0
set spine_max_spread 40.0

proc in_spine { point } {
  set y [lindex $point 1]
  return [expr { $y >= $::spine_low && $y <= $::spine_high }]
}

# In the scan pass, after the chains are stitched, only scan wires are
# taken: those from a partition's scan_out to its lockup latch
# (scan_stitch.tcl lists them), since the latch stands beside the chain's
# first top flop, up to 1,300 um from the partition; and long hops from one
# flop to the next. The functional mode times them at the full clock.
if { ![info exists spine_repeater_pass] } {
  set spine_repeater_pass logic
}

# The logic wires get the trunks' repeater, the scan wires the PHY wires' one
set spine_cell [expr { $spine_repeater_pass eq "logic" ? $::env(SPINE_REPEATER_CELL) : $repeater_cell }]

set candidates {}
foreach net [$block getNets] {
  if { $spine_repeater_pass eq "scan" } {
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" || [$net isDoNotTouch] || [llength [$net getBTerms]] > 0 } {
      continue
    }
    set loads [lsearch -all -inline -not -exact [$net getITerms] $driver]
    if { [$net getName] in $::lockup_nets } {
      if { [llength $loads] != 1 } {
        utl::error FLW 69 "spine_repeaters: lockup wire [$net getName] has [llength $loads] loads"
      }
    } elseif { [llength $loads] != 1 || [[[lindex $loads 0] getMTerm] getName] ne "SI" } {
      continue
    }
    set from [terminal_center $driver]
    set to [terminal_center [lindex $loads 0]]
    set length [expr { abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1]) }]
    if { $length >= $spine_min_length } {
      lappend candidates [list $net $driver $from $to $length]
    }
    continue
  }
  if { [$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]
       || [llength [$net getBTerms]] > 0 } {
    continue
  }
  set driver ""
  set loads {}
  set skip 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    set pin_name [[$iterm getMTerm] getName]
    if { [$iterm isOutputSignal] } {
      if { $driver ne "" || [string match TIE* [$master getName]] } {
        set skip 1
      }
      set driver $iterm
    } elseif { [$iterm isInputSignal] } {
      # Clock pins, and scan pins that the chains rewire later, are left out
      if { [[$iterm getMTerm] getSigType] eq "CLOCK"
           || [regexp {^(SI|SE|scan_|ck_)} $pin_name] } {
        set skip 1
      }
      lappend loads $iterm
    }
  }
  if { $skip || $driver eq "" || [llength $loads] == 0 } {
    continue
  }
  if { [string match scan_* [[$driver getMTerm] getName]] } {
    continue
  }
  set from [terminal_center $driver]
  set xs {}
  set ys {}
  foreach load $loads {
    lassign [terminal_center $load] x y
    lappend xs $x
    lappend ys $y
  }
  set spread [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                     + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
  if { $spread > $spine_max_spread } {
    continue
  }
  set to [list [expr { [tcl::mathfunc::max {*}$xs] / 2.0 + [tcl::mathfunc::min {*}$xs] / 2.0 }] \
    [expr { [tcl::mathfunc::max {*}$ys] / 2.0 + [tcl::mathfunc::min {*}$ys] / 2.0 }]]
  set length [expr { abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1]) }]
  if { $length < $spine_min_length } {
    continue
  }
  lappend candidates [list $net $driver $from $to $length]
}

# Insert the repeaters from driver to loads
#   A wire leaves a partition pin along y to its track in the spine, and
#   runs along x before it turns to a partition. The driver, a register or
#   a small gate, meets a first repeater right beside it, since it cannot
#   drive a pitch of wire within the slew limit.
set inserted 0
set index 0
set total_length 0.0
foreach candidate $candidates {
  lassign $candidate net driver from to length
  set first_axis [expr { [in_spine $from] ? "x" : "y" }]
  set total_length [expr { $total_length + $length }]
  set start 0.0
  set distances {}
  set start [expr { min($repeater_lead, $length / 2) }]
  lappend distances $start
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
    set name "spine_${spine_repeater_pass}_repeater_${index}_[incr k]_"
    insert_buffer -net [$current getName] -buffer_cell $spine_cell -location $point \
      -buffer_name $name -net_name "${name}net"
    # The name gets a number appended
    set repeater ""
    foreach iterm [$current getITerms] {
      if { [string match "${name}*" [[$iterm getInst] getName]] } {
        set repeater [$iterm getInst]
      }
    }
    if { $repeater eq "" } {
      utl::error FLW 67 "spine_repeaters: $name was not inserted on [$current getName]"
    }
    set current [[$repeater findITerm Y] getNet]
    lappend repeaters $repeater
    incr inserted
  }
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
puts [format "spine_repeaters: %s pass, %d %s on %d spine wires of %.0f um in all, about %s um apart" \
  $spine_repeater_pass $inserted $spine_cell $index $total_length $repeater_pitch]
