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
  incr moved [move_with_gates $inst [expr { max($x, 30 * $dbu) }] $y]
}
puts "spine_stages: $moved registers and gates moved beside their partitions"
