# Port buffers

# Add a BUFx4 between each switching port and the logic that it meets,
# placed at the port, with the port's net kept on the port's side.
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
    set y [expr { max([$core yMin] + $dbu, min([$core yMax] - $dbu, ([$box yMin] + [$box yMax]) / 2)) }]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
  }
  puts "eco: $count port buffers added"
}
