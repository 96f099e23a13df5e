# Scan flop swap

# Replace each DFFHQN by the SDFH of the same drive and flavor
# The instance is rebuilt because the scan twin has two more pins. Both cells
# drive QN, so the function is unchanged. SE goes to scan_en now, SI at stitching.
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive flavor]} {
        continue
    }
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor]
    if {$scan_master eq "NULL" || $scan_master eq ""} {
        utl::error FLW 10 "scan_swap: no SDFHx${drive}_ASAP7_75t_$flavor"
    }
    set name [$inst getName]
    set nets {}
    foreach term {CLK D QN} {
        dict set nets $term [[$inst findITerm $term] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {term net} $nets {
        if {$net ne "NULL"} {
            [$scan_inst findITerm $term] connect $net
        }
    }
    [$scan_inst findITerm SE] connect $scan_enable
    incr swapped
}
puts "scan_swap: $swapped flops swapped to SDFH"

# Check that no plain flop is left
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^DFF} $master]} {
        utl::error FLW 11 "scan_swap: [$inst getName] stays a $master"
    }
}
