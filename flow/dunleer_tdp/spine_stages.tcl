# Spine stage placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set spine_low [expr { round($::env(TOP_SPINE_LOW) * $dbu) }]
set spine_high [expr { round($::env(TOP_SPINE_HIGH) * $dbu) }]

# Find the middle of each partition's control pins
#   The slot, register, lane-test, error and reset pins meet the last spine
#   stage, whose path into the partition has only the partition's small
#   budget to spend.
set spots {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne "tdp_channel"
       || ![regexp {g_channel\\?\[(\d+)\\?\]} [$inst getName] -> channel] } {
    continue
  }
  set sum 0
  set count 0
  foreach iterm [$inst getITerms] {
    if { [regexp {^(slot_|reg_|lt_|err_|rst_n)} [[$iterm getMTerm] getName]] } {
      set box [$iterm getBBox]
      incr sum [expr { ([$box xMin] + [$box xMax]) / 2 }]
      incr count
    }
  }
  set north [expr { [[$inst getBBox] yMin] >= $spine_high }]
  set y [expr { $north ? $spine_high - 5 * $dbu : $spine_low + 5 * $dbu }]
  dict set spots $channel [list [expr { $sum / $count }] $y]
}

# Move the last stages beside their partition's pins, with the gates behind
# them
#   Regions would keep every other cell out of their rows, the PHY repeaters
#   too, so these registers are only moved here and legalized with the rest.
#   The registers that capture the partition's outputs stay where global
#   placement put them, between the partition and the error log. The column
#   registers stand 150 um short of their partitions, between the register
#   bus at the west end and the partitions' small input budget.
proc move_with_gates { inst x y } {
  $inst setLocation $x $y
  set level [list $inst]
  set moved 1
  for {set depth 0} {$depth < 2} {incr depth} {
    set next {}
    foreach cell $level {
      foreach iterm [$cell getITerms] {
        if { ![$iterm isOutputSignal] || [$iterm getNet] eq "NULL" } {
          continue
        }
        foreach load [[$iterm getNet] getITerms] {
          set gate [$load getInst]
          set master [$gate getMaster]
          if { [$load isInputSignal] && [$master getType] eq "CORE"
               && ![regexp {^(SDF|DFF|DLL|ICG)} [$master getName]] } {
            $gate setLocation $x $y
            lappend next $gate
            incr moved
          }
        }
      }
    }
    set level $next
  }
  return $moved
}

# The partition pin that a register drives, through at most two gates
#   Each bit of a last stage stands beside its own pin: the two PCs' slot pins
#   lie 176 um apart, and the middle of all control pins is near neither.
proc driven_pin { inst } {
  set level [list $inst]
  for {set depth 0} {$depth < 3} {incr depth} {
    set next {}
    foreach cell $level {
      foreach iterm [$cell getITerms] {
        if { ![$iterm isOutputSignal] || [$iterm getNet] eq "NULL" } {
          continue
        }
        foreach load [[$iterm getNet] getITerms] {
          set gate [$load getInst]
          set master [[$gate getMaster] getName]
          if { ![$load isInputSignal] } {
            continue
          }
          if { $master eq "tdp_channel" } {
            return $load
          }
          if { [[$gate getMaster] getType] eq "CORE" && ![regexp {^(SDF|DFF|DLL|ICG)} $master] } {
            lappend next $gate
          }
        }
      }
    }
    set level $next
  }
  return ""
}

# The gate that drives a register's input alone, such as its reset gating
#   It moves with the register: left behind, it made the wire from the
#   earlier stage run to it and back, 480 um in one case.
proc input_gate { inst } {
  set net [[$inst findITerm D] getNet]
  if { $net eq "NULL" } {
    return ""
  }
  set driver [$net getFirstOutput]
  if { $driver eq "NULL" || [llength [$net getITerms]] != 2 } {
    return ""
  }
  set gate [$driver getInst]
  if { [[$gate getMaster] getType] ne "CORE" || [regexp {^(SDF|DFF|DLL|ICG)} [[$gate getMaster] getName]] } {
    return ""
  }
  return $gate
}

set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![string match SDF* [[$inst getMaster] getName]] } {
    continue
  }
  if { [regexp {^g_channel\\?\[(\d+)\\?\]\.(\w+)} $name -> channel register] } {
    if { ![regexp {_stage\\?\[1\\?\]} $name] && $register ni {sel_q reset_q} } {
      continue
    }
    lassign [dict get $spots $channel] x y
    set pin [driven_pin $inst]
    if { $pin ne "" && $register ni {sel_q reset_q} } {
      set box [$pin getBBox]
      set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
    }
    if { $register in {sel_q reset_q} } {
      # Their inputs come from the west end in one cycle, so they stand short
      # of the partition, where both paths fit.
      set x [expr { $x - 250 * $dbu }]
    }
  } elseif { [regexp {^g_column\\?\[(\d+)\\?\]\.} $name -> column] } {
    lassign [dict get $spots $column] x_north
    lassign [dict get $spots [expr { $column + 4 }]] x_south
    set x [expr { ($x_north + $x_south) / 2 - 150 * $dbu }]
    set y [expr { ($spine_low + $spine_high) / 2 + 25 * $dbu }]
  } else {
    continue
  }
  set x [expr { max($x, 30 * $dbu) }]
  incr moved [move_with_gates $inst $x $y]
  set gate [input_gate $inst]
  if { $gate ne "" } {
    $gate setLocation $x $y
    incr moved
  }
}
puts "spine_stages: $moved registers and gates moved beside their partitions"

# Place the read-report registers part way toward their partitions
#   rd_valid_q, ce_q, ue_q and par_q take a partition's report (up to 410 ps
#   after the partition's clock pin) and feed the slot sequencer and the error
#   counters, whose increment takes some 450 ps of logic. Global placement
#   puts them beside the sequencer at the west end, which left the whole
#   spine in the partition's half: in the first layout with spine repeaters,
#   channel 7's ue_q missed by 145 ps there while its counter path met. A
#   register 30% of the way from the sequencer to its pin splits the wire so
#   that both halves meet: at 35% the counters of channel 7 missed by 33 ps
#   with 75 ps to spare on the partition side, and at 25% the partition side
#   of channel 3 missed by 95 ps. The gate before each register, the reset
#   gating of its input, moves with it.
set report_share 0.3
set sum_x 0
set sum_y 0
set count 0
foreach inst [$block getInsts] {
  if { [string match u_slot_seq* [$inst getName]] && [[$inst getMaster] getType] eq "CORE" } {
    lassign [$inst getLocation] x y
    incr sum_x $x
    incr sum_y $y
    incr count
  }
}
set sink_x [expr { $sum_x / $count }]
set sink_y [expr { $sum_y / $count }]

# The partition pin behind a register's input, through at most three gates,
# and the gate that drives the input alone
proc driving_pin { inst } {
  set level [list $inst]
  for {set depth 0} {$depth < 4} {incr depth} {
    set next {}
    foreach cell $level {
      foreach iterm [$cell getITerms] {
        if { ![$iterm isInputSignal] || [$iterm getNet] eq "NULL"
             || [[$iterm getMTerm] getName] in {CLK SE SI} } {
          continue
        }
        set driver [[$iterm getNet] getFirstOutput]
        if { $driver eq "NULL" } {
          continue
        }
        set gate [$driver getInst]
        set master [[$gate getMaster] getName]
        if { $master eq "tdp_channel" } {
          return $driver
        }
        if { [[$gate getMaster] getType] eq "CORE" && ![regexp {^(SDF|DFF|DLL|ICG)} $master] } {
          lappend next $gate
        }
      }
    }
    set level $next
  }
  return ""
}

set reports 0
foreach inst [$block getInsts] {
  if { ![string match SDF* [[$inst getMaster] getName]]
       || ![regexp {^g_channel\\?\[\d+\\?\]\.(rd_valid_q|ce_q|ue_q|par_q)} [$inst getName]] } {
    continue
  }
  set pin [driving_pin $inst]
  if { $pin eq "" } {
    utl::error FLW 68 "spine_stages: no partition pin drives [$inst getName]"
  }
  set box [$pin getBBox]
  set pin_x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set pin_y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  set x [expr { round($sink_x + $report_share * ($pin_x - $sink_x)) }]
  set y [expr { round($sink_y + $report_share * ($pin_y - $sink_y)) }]
  set y [expr { min(max($y, $spine_low + 5 * $dbu), $spine_high - 5 * $dbu) }]
  $inst setLocation $x $y
  set gate [input_gate $inst]
  if { $gate ne "" } {
    $gate setLocation $x $y
  }
  incr reports
}
puts "spine_stages: $reports read-report registers placed [expr { round(100 * $report_share) }]% of the way from the slot sequencer to their pins"
