# dunleer_tdp: one quadrant of eight channel partitions and the shared logic
kind = "block"
kit = "asap7"

# planned size ceiling of the top's own cells: twice its corrected estimate of about 30,500
# instances, the shared logic with the PHY port register stage at the spine ends
cells = 61000

# the top's share of the 2.5% static IR drop; each partition holds the other 1.0%
[limits]
ir_drop_pct = 1.5

# the top routes M1 to M7; M8 and M9 carry power
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# crossings and asynchronous inputs are bounded by one core period
[timing]
max_delay_ns = 0.909

# functional core clock, 1.1 GHz at SS 0.63 V 100 C
[[timing.clock]]
name = "ck_core"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.027]

# register ring clock, asynchronous to ck_core
[[timing.clock]]
name = "ck_ring"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# scan shift at 100 MHz on every clock
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# PHY side: 410 ps outside in each direction
[[timing.port]]
name = "phy_*"
modes = ["func"]
input_ns = [0.0, 0.410]
output_ns = [0.0, 0.410]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# command/slot interface with the base-die decoder: 365 ps outside
[[timing.port]]
name = "cmd_*"
modes = ["func"]
input_ns = [0.0, 0.365]
output_ns = [0.0, 0.365]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# register ring: 5.0 ns outside
[[timing.port]]
name = "ring_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# every other port, and every port in shift mode
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# sustained throughput, one 256-bit access per pseudo-channel per cycle in each direction
[[goal]]
figure = "bench_write_tbps"
min = 4.5

[[goal]]
figure = "bench_read_tbps"
min = 4.5

# outline at RTL freeze: a 2:1 die of 1398 x 702 um around two rows of four partitions
[[goal]]
figure = "die_area_um2"
max = 981396
