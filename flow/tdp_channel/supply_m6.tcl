# M6 supply straps

set block [ord::get_db_block]
set tech [$block getTech]
set dbu [$block getDbUnitsPerMicron]
set m5 [$tech findLayer M5]
set m6 [$tech findLayer M6]
set core [$block getCoreArea]

# Find the reserved M6 phase, the one that the track plan leaves out
set grid [$block findTrackGrid $m6]
set pitch [$m6 getPitchY]
set period 0
set kept {}
for {set i 0} {$i < [$grid getNumGridPatternsY]} {incr i} {
    lassign [$grid getGridPatternY $i] origin count step
    set period $step
    lappend kept [expr {$origin % $step}]
}
set reserved {}
for {set phase 0} {$phase < $period} {incr phase $pitch} {
    set phase_at [expr {([lindex $kept 0] + $phase) % $period}]
    if {[lsearch $kept $phase_at] < 0} { lappend reserved $phase_at }
}
if {[llength $reserved] != 1} {
    error "supply_m6: expected one reserved M6 phase, found [llength $reserved]"
}

# Place the straps on the kept tracks next to each reserved track
# A strap of the minimum width on a kept track leaves a bus wire on the
# reserved track beside it at the kit's spacing. VDD takes the track above
# one reserved track and VSS the track above the next, so each net has a
# strap every three reserved tracks (0.576 um), about the M6 metal that
# 0.288 um straps every 5.4 um gave.
set half [expr {[$m6 getWidth] / 2}]
set first [expr {[lindex $reserved 0] + $pitch}]
while {$first - $half < [$core yMin] + $pitch} { incr first $period }
set repeat [expr {3 * $period}]
puts "supply_m6: reserved M6 tracks at [expr {[lindex $reserved 0] / double($dbu)}] um every\
    [expr {$period / double($dbu)}] um, straps every [expr {$repeat / double($dbu)}] um"

# Collect the M5 supply shapes that the straps cross: grid straps and field bars
proc supply_m6_lower {block net m5} {
    set shapes {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [$box getTechLayer] == $m5} {
                lappend shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "tdp_tsv_field"} { continue }
        lassign [$inst getLocation] x y
        foreach mpin [[[$inst getMaster] findMTerm [$net getName]] getMPins] {
            foreach geometry [$mpin getGeometry] {
                if {[$geometry getTechLayer] == $m5} {
                    lappend shapes [list [expr {[$geometry xMin] + $x}] [expr {[$geometry yMin] + $y}] \
                        [expr {[$geometry xMax] + $x}] [expr {[$geometry yMax] + $y}]]
                }
            }
        }
    }
    return $shapes
}

# Run the M5 straps beside the field up to the core's top edge
# The field's supply bars join the rest of the grid only through M6, and the
# grid generator trims the M5 straps that found no M6 above the field.
proc supply_m6_extend {block net m5 top} {
    set field [[$block findInst u_field] getBBox]
    set added 0
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [$box getTechLayer] != $m5} { continue }
            if {[$box xMax] > [$field xMin] && [$box xMin] < [$field xMax]} { continue }
            if {[$box yMax] >= [$field yMin]} { continue }
            odb::dbSBox_create $swire $m5 [$box xMin] [$box yMax] [$box xMax] $top STRIPE
            incr added
        }
    }
    return $added
}

# Draw each net's straps as its pins, and the kit's VIA56 at every crossing
# A crossing with an M5 shape of 0.104 um or more takes two cuts.
set via [$tech findVia VIA56]
set index 0
foreach name {VDD VSS} {
    set net [$block findNet $name]
    set swire [lindex [$net getSWires] 0]
    set extended [supply_m6_extend $block $net $m5 [expr {[$core yMax] - $pitch}]]
    set lower [supply_m6_lower $block $net $m5]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        set bterm [odb::dbBTerm_create $net $name]
        $bterm setIoType INOUT
    }
    $bterm setSigType [$net getSigType]
    $bterm setSpecial

    # Keep only straps that cross an M5 shape, as the grid generator would
    set straps 0
    set cuts 0
    for {set y [expr {$first + $index * $period}]} {$y + $half <= [$core yMax] - $pitch} {incr y $repeat} {
        set rect [list [$core xMin] [expr {$y - $half}] [$core xMax] [expr {$y + $half}]]
        set points {}
        foreach shape $lower {
            lassign $shape lx0 ly0 lx1 ly1
            if {$y - $half < $ly0 || $y + $half > $ly1 || $lx0 < [$core xMin] || $lx1 > [$core xMax]} { continue }
            set x [expr {($lx0 + $lx1) / 2}]
            if {$lx1 - $lx0 >= round(0.104 * $dbu)} {
                set offset [expr {round(0.029 * $dbu)}]
                lappend points [expr {$x - $offset}] [expr {$x + $offset}]
            } else {
                lappend points $x
            }
        }
        if {![llength $points]} { continue }
        odb::dbSBox_create $swire $m6 {*}$rect STRIPE
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin $m6 {*}$rect
        $bpin setPlacementStatus FIRM
        foreach x $points {
            odb::dbSBox_create $swire $via $x $y STRIPE
            incr cuts
        }
        incr straps
    }
    puts "supply_m6: $name $straps M6 straps over [llength $lower] M5 shapes ($extended run up beside the field),\
        $cuts VIA56"
    if {!$straps} {
        error "supply_m6: $name has no M6 strap or no via"
    }
    incr index
}
