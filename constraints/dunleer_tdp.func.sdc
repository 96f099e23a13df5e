# dunleer_tdp functional constraints
# Units are the library's: ps and fF.

# ck_core
create_clock -name ck_core -period 909 [get_ports ck_core]
set_clock_uncertainty -setup 27 [get_clocks ck_core]
set_clock_uncertainty -hold 8 [get_clocks ck_core]

# ck_ring
create_clock -name ck_ring -period 10000 [get_ports ck_ring]
set_clock_uncertainty -setup 27 [get_clocks ck_ring]
set_clock_uncertainty -hold 8 [get_clocks ck_ring]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Scan held off in functional mode
set_case_analysis 0 [get_ports scan_en]

# Internal resets follow their synchronizers
set_case_analysis 0 [get_ports scan_mode]

# Port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Budgets count from the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival ck_core]
set ring_outside [at_mean_arrival ck_ring]

# PHY side
set phy_inputs [get_ports {phy_wr_valid* phy_wr_data*}]
set phy_outputs [get_ports {phy_wr_ready* phy_rd_valid* phy_rd_data* phy_rd_poison*}]
set_input_delay {*}$core_outside -max 410 $phy_inputs
set_input_delay {*}$core_outside -min 0 $phy_inputs
set_output_delay {*}$core_outside -max 410 $phy_outputs
set_output_delay {*}$core_outside -min 0 $phy_outputs

# Command interface
set cmd_inputs [get_ports {cmd_rd_* cmd_wr_*}]
set_input_delay {*}$core_outside -max 365 $cmd_inputs
set_input_delay {*}$core_outside -min 0 $cmd_inputs
set_output_delay {*}$core_outside -max 365 [get_ports cmd_ready]
set_output_delay {*}$core_outside -min 0 [get_ports cmd_ready]

# Scan ports, held by scan_en here but timed alike in both modes
set_input_delay {*}$core_outside -max 300 [get_ports {scan_en scan_mode scan_in*}]
set_input_delay {*}$core_outside -min 0 [get_ports {scan_en scan_mode scan_in*}]
set_output_delay {*}$core_outside -max 300 [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0 [get_ports scan_out*]

# The scan outputs carry shift data only, which this mode never observes; the
# shift mode times them at its own period.
set_false_path -to [get_ports scan_out*]

# The scan inputs reach only scan inputs of flops, in the top and inside the
# partitions, whose muxes select D while scan_en is held low here; the shift
# mode times them at its own period.
set_false_path -from [get_ports scan_in*]

# Register ring
set ring_inputs [get_ports {ring_in_valid ring_in_frame* ring_node_id*}]
set ring_outputs [get_ports {ring_out_valid ring_out_frame*}]
set_input_delay {*}$ring_outside -max 5000 $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set_output_delay {*}$ring_outside -max 5000 $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs

# Asynchronous resets
# Each reset enters a two-flop synchronizer of the clock it resets, so its path
# is bounded by one core period and has no hold check.
set_max_delay 909 -ignore_clock_latency -from [get_ports {rst_core_n rst_ring_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_ring_n}]

# Ring crossing
# Requests and acknowledgements cross through two-flop synchronizers, and the
# address and data are held stable until the acknowledgement, so every path
# between the two clocks is bounded by one core period and has no hold check.
set_max_delay 909 -ignore_clock_latency -from [get_clocks ck_ring] -to [get_clocks ck_core]
set_false_path -hold -from [get_clocks ck_ring] -to [get_clocks ck_core]
set_max_delay 909 -ignore_clock_latency -from [get_clocks ck_core] -to [get_clocks ck_ring]
set_false_path -hold -from [get_clocks ck_core] -to [get_clocks ck_ring]
