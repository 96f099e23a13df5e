# Partition outline

# Bar the platform's dont-use cells
# The stock floorplan step repairs timing before any of its scripts sets them.
set_dont_use $::env(DONT_USE_CELLS)

# Sum the standard-cell area
# Flops count at the size of their scan twins, which replace them after the floorplan.
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set cell_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive flavor]} {
        set master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor]
    }
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    incr cell_count
}

# Sum the SRAM area with halos
set halo $::env(SRAM_HALO)
set sram_area 0.0
set sram_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] ne "fakeram7_64x256"} {
        continue
    }
    set width [expr {double([$master getWidth]) / $dbu + 2 * $halo}]
    set height [expr {double([$master getHeight]) / $dbu + 2 * $halo}]
    set sram_area [expr {$sram_area + $width * $height}]
    incr sram_count
}

# Find the field and the SRAM height
set field_height 0.0
set sram_height 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] eq "tdp_tsv_field"} {
        set field_height [expr {double([$master getHeight]) / $dbu}]
    } elseif {[$master getName] eq "fakeram7_64x256"} {
        set sram_height [expr {double([$master getHeight]) / $dbu}]
    }
}
if {$field_height == 0.0} {
    utl::error FLW 1 "outline: no tdp_tsv_field instance"
}

# Derive the height
# The field's corner stays on the 6 um TSV grid, so the logic band below the
# keep-out grows in steps of 6 um. Take the step whose utilization is nearest
# the target, among those where an SRAM with its halos and a 2.16 um snap fits
# into the band. The band of the field, its keep-out and the strips beside them
# holds no rows, so all of it is lost to the cells. The cell area is taken with
# the growth that taps and the placement's repair bring, since the floorplan
# check holds the placed partition to the target.
set width $::env(PARTITION_WIDTH)
set inset $::env(FIELD_INSET)
set keepout $::env(FIELD_KEEPOUT)
set target $::env(TARGET_UTILIZATION)
set core_margin $::env(CORE_MARGIN)
set least_band [expr {2.16 * ceil(($core_margin + $halo) / 2.16) + $sram_height + $halo}]
set best {}
for {set field_y 6} {$field_y < 600} {incr field_y 6} {
    set logic_band [expr {$field_y - $keepout}]
    if {$logic_band < $least_band} {
        continue
    }
    set free_area [expr {$width * $logic_band - $sram_area}]
    set utilization [expr {$cell_area * $::env(PLACED_AREA_GROWTH) / $free_area}]
    if {$best eq "" || abs($utilization - $target) < abs([lindex $best 1] - $target)} {
        set best [list $field_y $utilization $free_area]
    }
    if {$utilization < $target} {
        break
    }
}
lassign $best field_y utilization free_area
set height [expr {$field_y + $field_height + $inset}]

puts [format "outline: %d cells, %.1f um2 with scan flops" $cell_count $cell_area]
puts [format "outline: %d SRAMs, %.1f um2 with %.1f um halos" $sram_count $sram_area $halo]
puts [format "outline: field at y = %d um, logic band %.1f um, target %.0f%%" $field_y \
    [expr {$field_y - $keepout}] [expr {100 * $target}]]
puts [format "outline: %.0f x %.0f um, free area %.1f um2, placed utilization %.1f%% expected" \
    $width $height $free_area [expr {100 * $utilization}]]

# Core inside the die by two rows and ten sites
set ::env(DIE_AREA) "0 0 $width $height"
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $core_margin $core_margin \
    [expr {$width - $core_margin}] [expr {$height - $core_margin}]]
