# Scan chains by location

# Collect the scan flops with their placed centres
set block [ord::get_db_block]
set chains $::env(SCAN_CHAINS)
set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        set box [$inst getBBox]
        lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
}
set count [llength $flops]
if {$count < $chains} {
    utl::error FLW 20 "scan_stitch: only $count scan flops"
}

# Cut the partition into equal vertical strips, one chain each
# Within a strip the chain snakes north and south in bands of 10 um, so that
# each link is short.
set flops [lsort -integer -index 1 $flops]
set per_chain [expr {int(ceil(double($count) / $chains))}]
set band [expr {10 * [$block getDbUnitsPerMicron]}]

proc new_net {block name} {
    set net [odb::dbNet_create $block $name]
    if {$net eq "NULL"} {
        utl::error FLW 21 "scan_stitch: cannot create net $name"
    }
    return $net
}

for {set chain 0} {$chain < $chains} {incr chain} {
    set strip [lrange $flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
    set keyed {}
    foreach flop $strip {
        lassign $flop inst x y
        set row [expr {$y / $band}]
        set along [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $inst $row $along]
    }
    set keyed [lsort -integer -index 2 $keyed]
    set keyed [lsort -integer -index 1 $keyed]

    # Link scan_in, the flops and scan_out
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
        set net [new_net $block "scan_in_$chain"]
        $scan_in connect $net
    }
    foreach item $keyed {
        set inst [lindex $item 0]
        [$inst findITerm SI] connect $net
        set output [$inst findITerm QN]
        set net [$output getNet]
        if {$net eq "NULL"} {
            set net [new_net $block "scan_link_[$inst getName]"]
            $output connect $net
        }
    }

    # Replace the tie on scan_out by the last flop
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set old [$scan_out getNet]
    if {$old ne "NULL"} {
        $scan_out disconnect
        set drivers [lmap iterm [$old getITerms] { $iterm getInst }]
        if {[llength [$old getBTerms]] == 0 && [llength $drivers] == 1 &&
            [string match TIELO* [[[lindex $drivers 0] getMaster] getName]]} {
            odb::dbInst_destroy [lindex $drivers 0]
            odb::dbNet_destroy $old
        }
    }
    $scan_out connect $net
    puts "scan_stitch: chain $chain holds [llength $keyed] flops"
}
puts "scan_stitch: $count flops in $chains chains"
