# Power grid

# Supplies
add_global_connection -net {VDD} -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net {VSS} -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name {CORE} -power {VDD} -ground {VSS}

# Cell rails and M5 straps
# The M6 straps, which are the partition's supply pins, come after the grid
# (supply_m6.tcl): they must stay off the reserved M6 tracks, and the grid
# generator puts no via on a strap of the minimum width.
define_pdn_grid -name {core} -voltage_domains {CORE}
add_pdn_stripe -grid {core} -layer {M1} -width {0.018} -pitch {0.54} -offset {0} -followpins
add_pdn_stripe -grid {core} -layer {M2} -width {0.018} -pitch {0.54} -offset {0} -followpins
add_pdn_stripe -grid {core} -layer {M5} -width $::env(STRAP_WIDTH) -spacing $::env(STRAP_SPACING) \
    -pitch $::env(STRAP_PITCH) -offset $::env(STRAP_OFFSET)
add_pdn_connect -grid {core} -layers {M1 M2}
add_pdn_connect -grid {core} -layers {M2 M5}

# SRAMs: their M4 supply bars join the M5 straps
set halo $::env(SRAM_HALO)
define_pdn_grid -name {sram} -voltage_domains {CORE} -macro -cells {fakeram7_64x256} \
    -halo [list $halo $halo $halo $halo]
add_pdn_connect -grid {sram} -layers {M4 M5}
