# Field and SRAM placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]

proc snap {value step} {
    expr {$step * floor($value / $step + 1e-6)}
}

# Place the field at the north edge
# Its lower-left corner stays on the 6 um TSV grid, inset from the outer edges.
set field [lindex [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] getName] eq "tdp_tsv_field" ? $inst : [continue]}
}] 0]
set field_master [$field getMaster]
set field_width [expr {double([$field_master getWidth]) / $dbu}]
set field_height [expr {double([$field_master getHeight]) / $dbu}]
set inset $::env(FIELD_INSET)
set field_x [expr {($die_width - $field_width) / 2}]
set field_y [expr {$die_height - $inset - $field_height}]
if {abs($field_x - 6.0 * round($field_x / 6.0)) > 1e-6 || abs($field_y - 6.0 * round($field_y / 6.0)) > 1e-6} {
    utl::error FLW 2 "macros: field corner ($field_x, $field_y) is off the 6 um grid"
}
place_macro -macro_name [$field getName] -location [list $field_x $field_y] -orientation R0
puts [format "macros: [$field getName] at (%.3f, %.3f)" $field_x $field_y]

# Block the keep-out for every cell
set keepout $::env(FIELD_KEEPOUT)
set keepout_box [list [expr {$field_x - $keepout}] [expr {$field_y - $keepout}] \
    [expr {$field_x + $field_width + $keepout}] [expr {$field_y + $field_height + $keepout}]]
lassign $keepout_box x1 y1 x2 y2
set blockage [odb::dbBlockage_create $block [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
    [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]]
puts [format "macros: keep-out (%.3f, %.3f) to (%.3f, %.3f)" $x1 $y1 $x2 $y2]

# Place each PC's SRAM pair
# Bank 0 stands west, mirrored so that its pins face east, and bank 1 east with
# its pins facing west, across the column that holds the write path. The pair
# stands at the west end of its PC's half, in the logic band below the keep-out,
# and the read path fills the rest of the half. Corners snap to 0.432 um in x
# (sites and M5 tracks) and 2.16 um in y (rows and M4 tracks).
set column $::env(SRAM_COLUMN)
set halo $::env(SRAM_HALO)
set logic_top [expr {$field_y - $keepout}]
set core_bottom [expr {double([[$block getCoreArea] yMin]) / $dbu}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram7_64x256"} {
        continue
    }
    if {![regexp {^u_pc(\d)\.u_bank(\d)\.u_ram$} [$inst getName] -> pc bank]} {
        utl::error FLW 3 "macros: unexpected SRAM [$inst getName]"
    }
    set master [$inst getMaster]
    set sram_width [expr {double([$master getWidth]) / $dbu}]
    set sram_height [expr {double([$master getHeight]) / $dbu}]
    set half [expr {$die_width / 2}]
    set pair_x [expr {$pc * $half + $::env(SRAM_PAIR_INSET)}]
    set lowest [expr {2.16 * ceil(($core_bottom + $halo) / 2.16)}]
    set y [expr {max($lowest, [snap [expr {($logic_top - $sram_height) / 2}] 2.16])}]
    if {$y + $sram_height + $halo > $logic_top + 1e-6} {
        utl::error FLW 4 "macros: [$inst getName] does not fit under the keep-out"
    }
    if {$bank == 0} {
        set x [snap $pair_x 0.432]
        set orient MY
    } else {
        set x [snap [expr {$pair_x + $sram_width + $column}] 0.432]
        set orient R0
    }
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
    puts [format "macros: %s at (%.3f, %.3f) %s" [$inst getName] $x $y $orient]
}
