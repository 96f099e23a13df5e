# tdp_channel: one HBM4 channel partition of Dunleer-TDP, placed eight times
kind = "block"
kit = "asap7"

# planned size ceiling: twice the partition's estimate of about 24,000 instances
cells = 48000

# the partition's share of the 2.5% static IR drop; the top holds the other 1.5%
[limits]
ir_drop_pct = 1.0

# partitions route M1 to M6; M7 to M9 belong to the top
[routing]
top_layer = "M6"
top_supply_layer = "M6"

# each 64x256 staging SRAM is taken at 3 mW
[power]
macro_mw = { fakeram7_64x256 = 3.0 }

# functional core clock, 1.1 GHz at SS 0.63 V 100 C
[[timing.clock]]
name = "ck_core"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.027]

# scan shift at 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# outline at RTL freeze: 336 x 210 um, from 47% utilization of the area left after the
# SRAMs, their halos, the TSV field and its keep-out
[[goal]]
figure = "die_area_um2"
max = 70560
