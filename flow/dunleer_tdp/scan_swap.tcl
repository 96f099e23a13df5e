# Scan flop swap

# Rebuild each DFFHQN as the SDFH of the same drive and flavor
#   Both drive QN, so the function is unchanged. SE joins scan_en now, and SI
#   is wired when the chains are stitched after global placement.
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
if { $scan_enable eq "NULL" } {
  utl::error FLW 50 "scan_swap: scan_en has no net"
}
set swapped 0
foreach inst [$block getInsts] {
  if { ![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive flavor] } {
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor]
  if { $scan_master eq "NULL" } {
    utl::error FLW 51 "scan_swap: no SDFHx${drive}_ASAP7_75t_$flavor"
  }
  set name [$inst getName]
  set nets {}
  foreach term {CLK D QN} {
    dict set nets $term [[$inst findITerm $term] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {term net} $nets {
    if { $net ne "NULL" } {
      [$scan_inst findITerm $term] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan_swap: $swapped flops swapped to SDFH"

# Check that no plain flop is left
foreach inst [$block getInsts] {
  if { [string match DFF* [[$inst getMaster] getName]] } {
    utl::error FLW 52 "scan_swap: [$inst getName] stays a [[$inst getMaster] getName]"
  }
}
