# Partition pins

# Order the pins
# Per-PC ports hold PC i in bits [W*i +: W]. Each PC's pins form a group in its
# own half: its control pins and write data under the column of its write path,
# then its read data under the read path. The common register, lane-test, clock
# and scan pins follow PC0's read data.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set buses {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[regexp {^(\w+)\[(\d+)\]$} $name -> base bit]} {
        dict lappend buses $base $bit
    } else {
        dict set buses $name scalar
    }
}

proc bit_name {base bit} {
    expr {$bit eq "scalar" ? $base : "$base\[$bit\]"}
}

proc bits_of {buses base} {
    set bits [dict get $buses $base]
    expr {$bits eq "scalar" ? $bits : [lsort -integer $bits]}
}

proc pc_bits {buses base pc} {
    set bits [bits_of $buses $base]
    set width [expr {[llength $bits] / 2}]
    lrange $bits [expr {$pc * $width}] [expr {($pc + 1) * $width - 1}]
}

set per_pc_control {phy_wr_valid phy_wr_ready phy_rd_valid_n phy_rd_poison_n err_ce err_ue err_par
    slot_wr_pop slot_wr_kind slot_wr_entry slot_wr_align slot_rd_cap slot_rd_align slot_rd_poison}
set order {}
foreach pc {0 1} {
    set group {}
    foreach base $per_pc_control {
        foreach bit [pc_bits $buses $base $pc] {
            lappend group [bit_name $base $bit]
        }
    }
    foreach base {phy_wr_data_n phy_rd_data_n} {
        foreach bit [pc_bits $buses $base $pc] {
            lappend group "$base\[$bit\]"
        }
    }
    if {$pc == 0} {
        lappend order {*}$group
        foreach base {ck_core rst_n reg_sel reg_we reg_addr reg_wdata reg_rdata lt_mode lt_pattern lt_clear
                      scan_en scan_in scan_out} {
            foreach bit [bits_of $buses $base] {
                lappend order [bit_name $base $bit]
            }
        }
    } else {
        lappend order {*}$group
    }
}
if {[llength $order] != [llength [$block getBTerms]]} {
    utl::error FLW 4 "pins: ordered [llength $order] of [llength [$block getBTerms]] pins"
}

# Find the spans of the south edge that the SRAMs leave free
# The pairs stand as macros.tcl places them, and the spans between the M5
# straps are what is left for pins, as on the field's edge.
set die_width [expr {double([[$block getDieArea] xMax]) / $dbu}]
set sram [[ord::get_db] findMaster fakeram7_64x256]
set sram_width [expr {double([$sram getWidth]) / $dbu}]
set column $::env(SRAM_COLUMN)
set halo $::env(SRAM_HALO)
set half [expr {$die_width / 2}]
set shadows {}
foreach pc {0 1} {
    set pair_x [expr {$pc * $half + $::env(SRAM_PAIR_INSET)}]
    foreach x [list $pair_x [expr {$pair_x + $sram_width + $column}]] {
        set x [expr {0.432 * floor($x / 0.432 + 1e-6)}]
        lappend shadows [list [expr {$x - $halo}] [expr {$x + $sram_width + $halo}]]
    }
}
set strap_width $::env(STRAP_WIDTH)
set strap_pair [expr {2 * $strap_width + $::env(STRAP_SPACING)}]
set clearance 0.048
for {set x [expr {$::env(CORE_MARGIN) + $::env(STRAP_OFFSET)}]} {$x < $die_width} {set x [expr {$x + $::env(STRAP_PITCH)}]} {
    lappend shadows [list [expr {$x - $strap_width / 2 - $clearance}] \
        [expr {$x - $strap_width / 2 + $strap_pair + $clearance}]]
}
set edge_margin 1.0
set windows {}
set left $edge_margin
foreach shadow [lsort -real -index 0 $shadows] {
    lassign $shadow start end
    if {$start > $left} {
        lappend windows [list $left [expr {min($start, $die_width - $edge_margin)}]]
    }
    set left [expr {max($left, $end)}]
}
if {$left < $die_width - $edge_margin} {
    lappend windows [list $left [expr {$die_width - $edge_margin}]]
}

# Spread the pins over the spans, alternating M5 and M3 tracks
set tracks {M5 {0.048 0.012 0.024} M3 {0.036 0.009 0.018}}
set total 0.0
foreach window $windows {
    set total [expr {$total + [lindex $window 1] - [lindex $window 0]}]
}
set step [expr {$total / [llength $order]}]
set index 0
foreach name $order {
    set along [expr {($index + 0.5) * $step}]
    foreach window $windows {
        lassign $window start end
        if {$along <= $end - $start} {
            break
        }
        set along [expr {$along - ($end - $start)}]
    }
    set layer [expr {$index % 2 ? "M3" : "M5"}]
    lassign [dict get $tracks $layer] pitch offset width
    set x [expr {$offset + $pitch * round(($start + $along - $offset) / $pitch)}]
    if {$x < $start + $width} {
        set x [expr {$x + $pitch}]
    } elseif {$x > $end - $width} {
        set x [expr {$x - $pitch}]
    }
    place_pin -pin_name $name -layer $layer -location [list $x 0.096] -pin_size [list $width 0.192]
    incr index
}
puts [format "pins: %d pins on M5 and M3 in %d spans of %.1f um, step %.3f um" \
    [llength $order] [llength $windows] $total $step]
