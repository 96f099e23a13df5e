# Rows, taps and end caps

# Remove the rows over the field band
# No cell of any kind may stand in the keep-out, and the strips left beside and
# above it are too narrow to use, so every row that reaches into the band goes.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set field [lindex [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] getName] eq "tdp_tsv_field" ? $inst : [continue]}
}] 0]
set band_bottom [expr {[[$field getBBox] yMin] - round($::env(FIELD_KEEPOUT) * $dbu)}]
set removed 0
foreach row [$block getRows] {
    if {[[$row getBBox] yMax] > $band_bottom} {
        odb::dbRow_destroy $row
        incr removed
    }
}
puts "tapcell: removed $removed rows north of y = [expr {double($band_bottom) / $dbu}] um"

# Place taps and end caps
# The kit's tap distance of 25 um, with the rows cut around the SRAMs.
tapcell \
    -distance 25 \
    -tapcell_master $::env(TAP_CELL_NAME) \
    -endcap_master $::env(TAP_CELL_NAME) \
    -halo_width_x $::env(MACRO_ROWS_HALO_X) \
    -halo_width_y $::env(MACRO_ROWS_HALO_Y)
