# Partition pins

# Order the pins
# Per-PC ports hold PC i in bits [W*i +: W]. Each PC's pins form a group in its
# own half, with the PHY data in bit order (write and read bits side by side),
# and the common register, lane-test, clock and scan pins stand between the halves.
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

set per_pc_control {phy_wr_valid phy_wr_ready phy_rd_valid phy_rd_poison err_ce err_ue err_par
    slot_wr_pop slot_wr_kind slot_wr_entry slot_wr_align slot_rd_cap slot_rd_align slot_rd_poison}
set order {}
foreach pc {0 1} {
    set group {}
    foreach base $per_pc_control {
        foreach bit [pc_bits $buses $base $pc] {
            lappend group [bit_name $base $bit]
        }
    }
    foreach wr [pc_bits $buses phy_wr_data $pc] rd [pc_bits $buses phy_rd_data $pc] {
        lappend group "phy_wr_data\[$wr\]" "phy_rd_data\[$rd\]"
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

# Place them on M5 tracks along the south edge
# Five tracks apart, centred on the edge.
set track_pitch 0.048
set track_offset 0.012
set step [expr {5 * $track_pitch}]
set die_width [expr {double([[$block getDieArea] xMax]) / $dbu}]
set span [expr {$step * ([llength $order] - 1)}]
set first [expr {$track_offset + $track_pitch * round(($die_width - $span) / 2 / $track_pitch)}]
set index 0
foreach name $order {
    set x [expr {$first + $index * $step}]
    place_pin -pin_name $name -layer M5 -location [list $x 0.096] -pin_size {0.024 0.192}
    incr index
}
puts [format "pins: %d pins on M5 from x = %.3f to %.3f um" [llength $order] $first [expr {$first + $span}]]
