# tdp_channel functional constraints
# Units are the library's: ps and fF.

# ck_core
create_clock -name ck_core -period 909 [get_ports ck_core]
set_clock_uncertainty -setup 27 [get_clocks ck_core]
set_clock_uncertainty -hold 8 [get_clocks ck_core]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The staging SRAM has a typical view only, so it gets twice the cell derate.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram7_64x256]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram7_64x256]

# The field's views carry one die-stack budget at every corner, so they time
# like a typical view and get the same 10% as the SRAM.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */tdp_tsv_field]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */tdp_tsv_field]

# Scan held off in functional mode
# The hand-off views (tdp_channel.views.sdc) set tdp_scan_free, so that the
# timing model keeps the scan arcs for the top's shift mode.
if {![info exists ::tdp_scan_free]} {
    # scan_en is low in every functional cycle
    set_case_analysis 0 [get_ports scan_en]
}

# Port drivers and loads
# The hand-off views are written with no drivers (tdp_channel.views.sdc sets
# tdp_views), because the top times the partition's ports with its own.
if {![info exists ::tdp_views]} {
    set data_inputs [all_inputs -no_clocks]
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $data_inputs
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports ck_core]
}
set_load 5 [all_outputs]

# Budgets count from the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival ck_core]

# PHY ports
# Each phy_* pin meets a flop of the top's port stage at the spine end, through
# up to 930 um of repeated wire. The partition keeps a small fixed share of
# 172 ps, so the top has 710 ps for its flop and that wire.
set phy_inputs [get_ports {phy_wr_valid* phy_wr_data*}]
set phy_outputs [get_ports {phy_wr_ready* phy_rd_valid* phy_rd_data* phy_rd_poison*}]
set_input_delay {*}$outside -max 710 $phy_inputs
set_input_delay {*}$outside -min 0 $phy_inputs
set_output_delay {*}$outside -max 710 $phy_outputs
set_output_delay {*}$outside -min 0 $phy_outputs

# Slot, register and lane-test ports
# These come from spine flops of the top that stand near the partition, or go
# to them: clock-to-output or setup there and up to 600 um of repeated wire,
# a third of the period.
set spine_inputs [get_ports {rst_n slot_* reg_sel reg_we reg_addr* reg_wdata* lt_*}]
set spine_outputs [get_ports {err_* reg_rdata*}]
set_input_delay {*}$outside -max 300 $spine_inputs
set_input_delay {*}$outside -min 0 $spine_inputs
set_output_delay {*}$outside -max 300 $spine_outputs
set_output_delay {*}$outside -min 0 $spine_outputs

# Scan ports, held by scan_en here but timed alike in both modes
set scan_ports_in [get_ports {scan_en scan_in*}]
set scan_ports_out [get_ports {scan_out*}]
set_input_delay {*}$outside -max 300 $scan_ports_in
set_input_delay {*}$outside -min 0 $scan_ports_in
set_output_delay {*}$outside -max 300 $scan_ports_out
set_output_delay {*}$outside -min 0 $scan_ports_out
