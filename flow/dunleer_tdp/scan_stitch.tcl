# Scan chains by location

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chains $::env(SCAN_CHAINS)
set lockup_master [[ord::get_db] findMaster $::env(SCAN_LOCKUP_CELL)]
if { $lockup_master eq "NULL" } {
  utl::error FLW 60 "scan_stitch: no $::env(SCAN_LOCKUP_CELL)"
}

proc center { object } {
  set box [$object getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc distance { a b } {
  return [expr { abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1]) }]
}

# Trace a clock net back to its port through buffers and clock gates
proc clock_port { net } {
  for {set depth 0} {$depth < 32} {incr depth} {
    if { $net eq "NULL" } {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if { [string match ICG* $master] } {
      set net [[$inst findITerm CLK] getNet]
    } elseif { [regexp {^(BUF|CKBUF|HB)} $master] } {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Sort the top's scan flops by clock
set core_flops {}
set ring_flops {}
foreach inst [$block getInsts] {
  if { ![string match SDFH* [[$inst getMaster] getName]] } {
    continue
  }
  set clock [clock_port [[$inst findITerm CLK] getNet]]
  if { $clock eq "ck_core" } {
    lappend core_flops [list $inst {*}[center $inst]]
  } elseif { $clock eq "ck_ring" } {
    lappend ring_flops [list $inst {*}[center $inst]]
  } else {
    utl::error FLW 61 "scan_stitch: [$inst getName] is clocked from '$clock'"
  }
}
puts "scan_stitch: [llength $core_flops] ck_core flops, [llength $ring_flops] ck_ring flops"

# Find where each chain leaves its partition
#   Chain j passes partition chains 4 (j mod 4) to 4 (j mod 4) + 3 of channel
#   j / 4 (RTL), and the last of these drives scan_out[j] so far.
set partitions {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "tdp_channel"
       && [regexp {g_channel\\?\[(\d+)\\?\]} [$inst getName] -> channel] } {
    dict set partitions $channel $inst
  }
}
set starts {}
set partition_pins {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set partition [dict get $partitions [expr { $chain / 4 }]]
  set pin [$partition findITerm "scan_out\[[expr { 4 * ($chain % 4) + 3 }]\]"]
  if { $pin eq "NULL" } {
    utl::error FLW 62 "scan_stitch: [$partition getName] has no scan_out pin for chain $chain"
  }
  dict set starts $chain [center $pin]
  dict set partition_pins $chain $pin
}

# Share the ck_core flops among chains 0 to 30, chain 31 takes the ck_ring flops
#   North partitions take flops from the north of the spine and south ones
#   from the south, each row's chains by the x of their partition pin, so
#   that every chain starts near its partition.
set core_chains [expr { $chains - 1 }]
set north_chains {}
set south_chains {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
  if { $chain < 16 } {
    lappend north_chains [list $chain {*}[dict get $starts $chain]]
  } else {
    lappend south_chains [list $chain {*}[dict get $starts $chain]]
  }
}
set per_chain [expr { double([llength $core_flops]) / $core_chains }]
set north_count [expr { round($per_chain * [llength $north_chains]) }]
set by_y [lsort -integer -decreasing -index 2 $core_flops]
set groups [list \
  [lsort -integer -index 1 $north_chains] [lrange $by_y 0 [expr { $north_count - 1 }]] \
  [lsort -integer -index 1 $south_chains] [lrange $by_y $north_count end]]
set members {}
foreach {row_chains row_flops} $groups {
  set row_flops [lsort -integer -index 1 $row_flops]
  set count [llength $row_chains]
  set total [llength $row_flops]
  for {set k 0} {$k < $count} {incr k} {
    set first [expr { round($k * double($total) / $count) }]
    set last [expr { round(($k + 1) * double($total) / $count) - 1 }]
    dict set members [lindex $row_chains $k 0] [lrange $row_flops $first $last]
  }
}
dict set members [expr { $chains - 1 }] $ring_flops

# Order a chain's flops in a snake from the end nearer its start
#   The snake runs along the longer side of the flops' bounding box in bands
#   of 10 um across it.
proc snake { flops start } {
  set xs [lmap flop $flops { lindex $flop 1 }]
  set ys [lmap flop $flops { lindex $flop 2 }]
  set along_x [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
    >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
  set band [expr { 10 * [[ord::get_db_block] getDbUnitsPerMicron] }]
  set keyed {}
  foreach flop $flops {
    lassign $flop inst x y
    if { $along_x } {
      set row [expr { $y / $band }]
      set along $x
    } else {
      set row [expr { $x / $band }]
      set along $y
    }
    lappend keyed [list $inst $row [expr { $row % 2 ? -$along : $along }] $x $y]
  }
  set keyed [lsort -integer -index 1 [lsort -integer -index 2 $keyed]]
  set first [lrange [lindex $keyed 0] 3 4]
  set last [lrange [lindex $keyed end] 3 4]
  if { [distance $last $start] < [distance $first $start] } {
    set keyed [lreverse $keyed]
  }
  return [lmap item $keyed { lindex $item 0 }]
}

# Keep a synchronizer's first stage off the end of a chain
#   Its output would then leave through a port, which the crossing check
#   takes for a second path out of the synchronizer.
proc first_stage { inst } {
  return [string match {*u_sync.stage1*} [$inst getName]]
}

# Connect a pin, also to a planned PHY wire that is held against repair
proc connect_held { iterm net } {
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $held
}

proc new_net { block name } {
  set net [odb::dbNet_create $block $name]
  if { $net eq "NULL" } {
    utl::error FLW 64 "scan_stitch: cannot create net $name"
  }
  return $net
}

# Stitch each chain: partition, lockup latch, top flops, scan_out
#   The latch, open while ck_core is low, holds the partition's bit for half
#   a cycle, since the partition's flops and the top's sit on different trees.
#   It stands beside the chain's first top flop, near the partition. Chain
#   31 runs from the far east channel to the ring node at the west end, so
#   its latch stands a third of the way, and the wire after it is bounded by
#   the crossing's one core period.
set ck_core [[$block findBTerm ck_core] getNet]

# Begin each chain at the top flop nearest its partition
#   The functional mode times the scan links at the full clock too. Most top
#   flops stand at the spine's two ends, so a chain of a middle channel
#   would reach its first flop from the partition over up to 1,300 um
#   through the latch, which missed by 82 ps in the first layout with spine
#   repeaters. The nearest flop, most often a spine stage beside the
#   partition's pins, takes the latch's short hop instead, and the long hop
#   after it runs between two flops of one tree, with repeaters.
set nearest {}
set taken {}
for {set chain 0} {$chain < $chains - 1} {incr chain} {
  set start [dict get $starts $chain]
  set best ""
  set best_distance 0
  foreach flop $core_flops {
    set inst [lindex $flop 0]
    if { [dict exists $taken $inst] || [first_stage $inst] } {
      continue
    }
    set gap [distance [lrange $flop 1 2] $start]
    if { $best eq "" || $gap < $best_distance } {
      set best $inst
      set best_distance $gap
    }
  }
  dict set taken $best 1
  dict set nearest $chain $best
}
for {set chain 0} {$chain < $chains - 1} {incr chain} {
  dict set members $chain [lmap flop [dict get $members $chain] {
    expr { [dict exists $taken [lindex $flop 0]] ? [continue] : $flop }
  }]
}

set ::lockup_nets {}
set lengths {}
set new_links 0
set new_taps 0
set tap_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
for {set chain 0} {$chain < $chains} {incr chain} {
  set start [dict get $starts $chain]
  set order [snake [dict get $members $chain] $start]
  if { [dict exists $nearest $chain] } {
    set order [concat [list [dict get $nearest $chain]] $order]
  }
  if { [first_stage [lindex $order end]] } {
    set order [concat [lrange $order 0 end-2] [lindex $order end] [lindex $order end-1]]
  }
  if { [first_stage [lindex $order end]] } {
    utl::error FLW 65 "scan_stitch: chain $chain still ends on [[lindex $order end] getName]"
  }

  # Free scan_out of its partition pin and of the repeaters between them
  #   Timing-driven placement may have put buffers or inverter pairs there.
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set pin [dict get $partition_pins $chain]
  set net [$scan_out getNet]
  set repeaters {}
  set inverters 0
  while { $net ne [$pin getNet] } {
    set driver [$net getFirstOutput]
    set master [expr { $driver eq "NULL" ? "none" : [[[$driver getInst] getMaster] getName] }]
    set expected [expr { [llength $repeaters] == 0 ? 1 : 2 }]
    if { [llength [$net getITerms]] != $expected || ![regexp {^(BUF|HB|INV)} $master] } {
      utl::error FLW 63 "scan_stitch: scan_out\[$chain\] is driven by $master, not by [[$pin getInst] getName]"
    }
    if { [string match INV* $master] } {
      incr inverters
    }
    lappend repeaters [$driver getInst]
    set net [[[$driver getInst] findITerm A] getNet]
  }
  if { $inverters % 2 } {
    utl::error FLW 66 "scan_stitch: scan_out\[$chain\] is the complement of its partition pin"
  }
  $scan_out disconnect
  foreach repeater $repeaters {
    set output [[$repeater findITerm Y] getNet]
    odb::dbInst_destroy $repeater
    if { [llength [$output getITerms]] == 0 && [llength [$output getBTerms]] == 0 } {
      odb::dbNet_destroy $output
    }
  }
  set partition_net [$pin getNet]

  # Place the lockup latch
  set latch [odb::dbInst_create $block $lockup_master "scan_lockup_$chain"]
  if { $chain == $chains - 1 } {
    lassign [center [lindex $order 0]] x1 y1
    lassign $start x0 y0
    set location [list [expr { round($x0 + ($x1 - $x0) / 3.0) }] [expr { round(($y0 + $y1) / 2.0) }]]
  } else {
    set location [center [lindex $order 0]]
  }
  $latch setLocation {*}$location
  $latch setPlacementStatus PLACED
  connect_held [$latch findITerm D] $partition_net
  lappend ::lockup_nets [$partition_net getName]
  [$latch findITerm CLK] connect $ck_core
  set net [new_net $block "scan_lockup_${chain}_q"]
  [$latch findITerm Q] connect $net

  # Link the flops, then the port
  #   A flop that drives a held wire (a PHY or spine wire with planned
  #   repeaters) reaches its next flop through a buffer of its own, so that
  #   the repairs can buffer a far scan wire and pad a near one for hold:
  #   with near flops joined straight to the held wire, hold repair could
  #   not reach eight scan inputs in the first layout with spine repeaters.
  set previous ""
  foreach inst $order {
    if { $previous ne "" && [$net isDoNotTouch] } {
      set tap [odb::dbInst_create $block $tap_master "scan_tap_[incr new_taps]"]
      $tap setLocation {*}[center $previous]
      $tap setPlacementStatus PLACED
      connect_held [$tap findITerm A] $net
      set net [new_net $block "scan_tap_${new_taps}_y"]
      [$tap findITerm Y] connect $net
    }
    connect_held [$inst findITerm SI] $net
    set output [$inst findITerm QN]
    set net [$output getNet]
    if { $net eq "NULL" } {
      set net [new_net $block "scan_link_[incr new_links]"]
      $output connect $net
    }
    set previous $inst
  }
  if { [$net isDoNotTouch] } {
    set tap [odb::dbInst_create $block $tap_master "scan_tap_[incr new_taps]"]
    $tap setLocation {*}[center $previous]
    $tap setPlacementStatus PLACED
    connect_held [$tap findITerm A] $net
    set net [new_net $block "scan_tap_${new_taps}_y"]
    [$tap findITerm Y] connect $net
  }
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  $scan_out connect $net
  $net setDoNotTouch $held
  lappend lengths [llength $order]
  puts "scan_stitch: chain $chain from channel [expr { $chain / 4 }], lockup latch, [llength $order] top flops, last [[lindex $order end] getName]"
}
puts "scan_stitch: $new_taps scan taps on held wires"
puts "scan_stitch: $chains chains with [tcl::mathfunc::min {*}[lrange $lengths 0 end-1]] to [tcl::mathfunc::max {*}[lrange $lengths 0 end-1]] ck_core flops and [lindex $lengths end] ck_ring flops"
