# tdp_channel scan shift constraints
# Units are the library's: ps and fF.

# ck_core at the shift rate
create_clock -name ck_core -period 10000 [get_ports ck_core]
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

# Scan shift: scan_en held high
set_case_analysis 1 [get_ports scan_en]

# Port drivers and loads
set data_inputs [all_inputs -no_clocks]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $data_inputs
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports ck_core]
set_load 5 [all_outputs]

# Budgets count from the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival ck_core]

# Every port
# The tester drives and samples every port from its own flops at the shift
# rate, so each gets half of the period outside.
set inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -max 5000 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 5000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
