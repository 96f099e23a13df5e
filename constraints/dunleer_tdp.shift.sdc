# dunleer_tdp scan shift constraints
# Units are the library's: ps and fF.

# ck_core
create_clock -name ck_core -period 10000 [get_ports ck_core]
set_clock_uncertainty -setup 27 [get_clocks ck_core]
set_clock_uncertainty -hold 8 [get_clocks ck_core]

# ck_ring
# Both clocks come from one tester source while shifting, because chain 31
# passes from ck_core flops through a lockup latch into the ring node's flops.
# Their edges may stand up to 1 ns apart at the ports, which the uncertainty
# between the two clocks carries.
create_generated_clock -name ck_ring -source [get_ports ck_core] -divide_by 1 [get_ports ck_ring]
set_clock_uncertainty -setup 27 [get_clocks ck_ring]
set_clock_uncertainty -hold 8 [get_clocks ck_ring]
set_clock_uncertainty -setup 1027 -from [get_clocks ck_core] -to [get_clocks ck_ring]
set_clock_uncertainty -setup 1027 -from [get_clocks ck_ring] -to [get_clocks ck_core]
set_clock_uncertainty -hold 1008 -from [get_clocks ck_core] -to [get_clocks ck_ring]
set_clock_uncertainty -hold 1008 -from [get_clocks ck_ring] -to [get_clocks ck_core]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Scan shift: scan_en held high
set_case_analysis 1 [get_ports scan_en]

# Test mode holds internal resets inactive
set_case_analysis 1 [get_ports scan_mode]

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

# Scan ports
set_input_delay {*}$core_outside -max 300 [get_ports {scan_en scan_mode scan_in*}]
set_input_delay {*}$core_outside -min 0 [get_ports {scan_en scan_mode scan_in*}]
set_output_delay {*}$core_outside -max 300 [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0 [get_ports scan_out*]

# Chain 31 ends at a ck_ring flop, so its output counts from ck_ring
set_output_delay {*}$ring_outside -max 300 [get_ports {scan_out[31]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {scan_out[31]}]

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

# Ring crossing while shifting
# The case on scan_en makes every scan flop take SI, so the crossing's
# functional paths into the D pins of the other clock's registers carry
# nothing that is captured. Only those paths are cut, and the chain's links
# between the clocks, which end at SI pins, keep their setup and hold checks.
set_false_path -from [get_clocks ck_ring] -to [get_pins {u_ring_cdc.*/D}]
set_false_path -from [get_clocks ck_core] -to [get_pins {u_ring_slave.*/D}]
