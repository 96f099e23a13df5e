# Core reset register region

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# Collect the reset register, its first two levels of gates and the
# inverter tree that synthesis built behind them
#   One register resets every core flop of the top, from the PHY stage at the
#   west end to the one at the east end, in one cycle. Standing at the die's
#   centre with the trunk of its tree, it reaches both ends in under a period.
set register [$block findInst {top_reset_q$_SDFF_PP1_}]
if { $register eq "NULL" } {
  utl::error FLW 80 "reset_region: no top_reset_q register"
}
proc is_gate { inst } {
  set master [$inst getMaster]
  return [expr { [$master getType] eq "CORE" && ![regexp {^(DFF|SDF|DLL|DHL|ICG)} [$master getName]] }]
}
set members [list $register]
set level [list $register]
for {set depth 0} {[llength $level] > 0} {incr depth} {
  set next {}
  foreach inst $level {
    foreach iterm [$inst getITerms] {
      if { ![$iterm isOutputSignal] || [$iterm getNet] eq "NULL" } {
        continue
      }
      foreach load [[$iterm getNet] getITerms] {
        set gate [$load getInst]
        if { ![$load isInputSignal] || ![is_gate $gate] || [lsearch -exact $members $gate] >= 0 } {
          continue
        }
        if { $depth < 2 || [regexp {^(INV|BUF|HB)} [[$gate getMaster] getName]] } {
          lappend next $gate
          lappend members $gate
        }
      }
    }
  }
  set level $next
}

# Fence them in a small box at the centre of the spine
foreach group [$block getGroups] {
  foreach inst $members {
    if { [lsearch -exact [$group getInsts] $inst] >= 0 } {
      $group removeInst $inst
    }
  }
}
set half [expr { 10 * $dbu }]
set x [expr { ([$die xMin] + [$die xMax]) / 2 }]
set y [expr { round(($::env(TOP_SPINE_LOW) + $::env(TOP_SPINE_HIGH)) / 2 * $dbu) }]
set region [odb::dbRegion_create $block core_reset]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [expr { $x - $half }] [expr { $y - $half }] [expr { $x + $half }] [expr { $y + $half }]
set group [odb::dbGroup_create $region core_reset]
foreach inst $members {
  $group addInst $inst
}
puts "reset_region: [llength $members] cells at the die's centre"
