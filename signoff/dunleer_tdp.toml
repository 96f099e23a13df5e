# dunleer_tdp sign-off configuration
include = "signoff/dunleer_tdp.limits.toml"
design = "designs/dunleer_tdp.json"
# the constraint audits on the flat top (370,000 cells, 8,907 ports) ran past the
# sign-off time-out (60 minutes) in both modes
patience = 6

[files]
synth = "build/dunleer_tdp/synth/dunleer_tdp.v"
def = "build/dunleer_tdp/final/dunleer_tdp.def"
gds = "build/dunleer_tdp/final/dunleer_tdp.gds"

# saturation of PC 15's error counters, too long a run for the main bench
[[extra_bench]]
top = "tdp_saturation_tb"
files = ["sim/tdp_tsv_pkg.sv", "tb/tdp_tb_pkg.sv", "tb/tdp_saturation_tb.sv"]
plusargs = ["+pc=15 +seed=1"]
timescale = "1ns/1ps"

[[mode]]
name = "func"
sdc = ["constraints/dunleer_tdp.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dunleer_tdp.shift.sdc"]

# scan ports in the functional mode, timed like the spine's other ports
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.300]

# scan shift at 10 ns keeps each interface's outside budget
[[timing.port]]
name = "phy_*"
modes = ["shift"]
input_ns = [0.0, 0.410]
output_ns = [0.0, 0.410]

[[timing.port]]
name = "cmd_*"
modes = ["shift"]
input_ns = [0.0, 0.365]
output_ns = [0.0, 0.365]

[[timing.port]]
name = "ring_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.300]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

[[macro]]
name = "tdp_tsv_field"
lef = "build/tsv/tdp_tsv_field.lef"
lib = { slow = "build/tsv/tdp_tsv_field_slow.lib", typical = "build/tsv/tdp_tsv_field_typical.lib", fast = "build/tsv/tdp_tsv_field_fast.lib" }
model = ["sim/tdp_tsv_pkg.sv", "sim/tdp_tsv_field.sv"]

# channel partition, hardened at its own level
[[macro]]
name = "tdp_channel"
lef = "build/tdp_channel/views/tdp_channel.lef"
gds = "build/tdp_channel/final/tdp_channel.gds"
report = "build/tdp_channel/so_full/report.json"
lib = { slow = "build/tdp_channel/views/tdp_channel_slow.lib", typical = "build/tdp_channel/views/tdp_channel_typical.lib", fast = "build/tdp_channel/views/tdp_channel_fast.lib" }

# scan lockup latches, added with the chains
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "each chain passes from a partition's clock tree to the top's through a DLLx1 lockup latch, open while ck_core is low, which holds the partition's bit for half a cycle"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# asynchronous inputs and the register ring crossing
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_ring_n"]
modes = ["func"]
reason = "outside resets, each through a two-flop synchronizer in its own domain"

# supply bumps on the M9 straps, one feed point a bump, each net's bumps on a
# 43.2 um grid on every fourth strap of the net (each net has two M9 straps in
# every 21.6 um), the outermost at both die edges, each bump moved along its
# strap onto the nearest M8 strap of its net so that its current goes straight down
# (scripts/bump_sources.py --pitch 43.2 --every 4 --start VDD=1 --land M8 on the final DEF)
[power]
sources.VDD = [["M9", 13.880, 22.680], ["M9", 13.880, 65.880], ["M9", 13.880, 109.080], ["M9", 13.880, 152.280], ["M9", 13.880, 195.480], ["M9", 13.880, 238.680], ["M9", 13.880, 281.880], ["M9", 13.880, 325.080], ["M9", 13.880, 368.280], ["M9", 13.880, 411.480], ["M9", 13.880, 454.680], ["M9", 13.880, 497.880], ["M9", 13.880, 541.080], ["M9", 13.880, 584.280], ["M9", 13.880, 627.480], ["M9", 13.880, 670.680], ["M9", 57.080, 22.680], ["M9", 57.080, 65.880], ["M9", 57.080, 109.080], ["M9", 57.080, 152.280], ["M9", 57.080, 195.480], ["M9", 57.080, 238.680], ["M9", 57.080, 281.880], ["M9", 57.080, 325.080], ["M9", 57.080, 368.280], ["M9", 57.080, 411.480], ["M9", 57.080, 454.680], ["M9", 57.080, 497.880], ["M9", 57.080, 541.080], ["M9", 57.080, 584.280], ["M9", 57.080, 627.480], ["M9", 57.080, 670.680], ["M9", 100.280, 22.680], ["M9", 100.280, 65.880], ["M9", 100.280, 109.080], ["M9", 100.280, 152.280], ["M9", 100.280, 195.480], ["M9", 100.280, 238.680], ["M9", 100.280, 281.880], ["M9", 100.280, 325.080], ["M9", 100.280, 368.280], ["M9", 100.280, 411.480], ["M9", 100.280, 454.680], ["M9", 100.280, 497.880], ["M9", 100.280, 541.080], ["M9", 100.280, 584.280], ["M9", 100.280, 627.480], ["M9", 100.280, 670.680], ["M9", 143.480, 22.680], ["M9", 143.480, 65.880], ["M9", 143.480, 109.080], ["M9", 143.480, 152.280], ["M9", 143.480, 195.480], ["M9", 143.480, 238.680], ["M9", 143.480, 281.880], ["M9", 143.480, 325.080], ["M9", 143.480, 368.280], ["M9", 143.480, 411.480], ["M9", 143.480, 454.680], ["M9", 143.480, 497.880], ["M9", 143.480, 541.080], ["M9", 143.480, 584.280], ["M9", 143.480, 627.480], ["M9", 143.480, 670.680], ["M9", 186.680, 22.680], ["M9", 186.680, 65.880], ["M9", 186.680, 109.080], ["M9", 186.680, 152.280], ["M9", 186.680, 195.480], ["M9", 186.680, 238.680], ["M9", 186.680, 281.880], ["M9", 186.680, 325.080], ["M9", 186.680, 368.280], ["M9", 186.680, 411.480], ["M9", 186.680, 454.680], ["M9", 186.680, 497.880], ["M9", 186.680, 541.080], ["M9", 186.680, 584.280], ["M9", 186.680, 627.480], ["M9", 186.680, 670.680], ["M9", 229.880, 22.680], ["M9", 229.880, 65.880], ["M9", 229.880, 109.080], ["M9", 229.880, 152.280], ["M9", 229.880, 195.480], ["M9", 229.880, 238.680], ["M9", 229.880, 281.880], ["M9", 229.880, 325.080], ["M9", 229.880, 368.280], ["M9", 229.880, 411.480], ["M9", 229.880, 454.680], ["M9", 229.880, 497.880], ["M9", 229.880, 541.080], ["M9", 229.880, 584.280], ["M9", 229.880, 627.480], ["M9", 229.880, 670.680], ["M9", 273.080, 22.680], ["M9", 273.080, 65.880], ["M9", 273.080, 109.080], ["M9", 273.080, 152.280], ["M9", 273.080, 195.480], ["M9", 273.080, 238.680], ["M9", 273.080, 281.880], ["M9", 273.080, 325.080], ["M9", 273.080, 368.280], ["M9", 273.080, 411.480], ["M9", 273.080, 454.680], ["M9", 273.080, 497.880], ["M9", 273.080, 541.080], ["M9", 273.080, 584.280], ["M9", 273.080, 627.480], ["M9", 273.080, 670.680], ["M9", 316.280, 22.680], ["M9", 316.280, 65.880], ["M9", 316.280, 109.080], ["M9", 316.280, 152.280], ["M9", 316.280, 195.480], ["M9", 316.280, 238.680], ["M9", 316.280, 281.880], ["M9", 316.280, 325.080], ["M9", 316.280, 368.280], ["M9", 316.280, 411.480], ["M9", 316.280, 454.680], ["M9", 316.280, 497.880], ["M9", 316.280, 541.080], ["M9", 316.280, 584.280], ["M9", 316.280, 627.480], ["M9", 316.280, 670.680], ["M9", 359.480, 22.680], ["M9", 359.480, 65.880], ["M9", 359.480, 109.080], ["M9", 359.480, 152.280], ["M9", 359.480, 195.480], ["M9", 359.480, 238.680], ["M9", 359.480, 281.880], ["M9", 359.480, 325.080], ["M9", 359.480, 368.280], ["M9", 359.480, 411.480], ["M9", 359.480, 454.680], ["M9", 359.480, 497.880], ["M9", 359.480, 541.080], ["M9", 359.480, 584.280], ["M9", 359.480, 627.480], ["M9", 359.480, 670.680], ["M9", 402.680, 22.680], ["M9", 402.680, 65.880], ["M9", 402.680, 109.080], ["M9", 402.680, 152.280], ["M9", 402.680, 195.480], ["M9", 402.680, 238.680], ["M9", 402.680, 281.880], ["M9", 402.680, 325.080], ["M9", 402.680, 368.280], ["M9", 402.680, 411.480], ["M9", 402.680, 454.680], ["M9", 402.680, 497.880], ["M9", 402.680, 541.080], ["M9", 402.680, 584.280], ["M9", 402.680, 627.480], ["M9", 402.680, 670.680], ["M9", 445.880, 22.680], ["M9", 445.880, 65.880], ["M9", 445.880, 109.080], ["M9", 445.880, 152.280], ["M9", 445.880, 195.480], ["M9", 445.880, 238.680], ["M9", 445.880, 281.880], ["M9", 445.880, 325.080], ["M9", 445.880, 368.280], ["M9", 445.880, 411.480], ["M9", 445.880, 454.680], ["M9", 445.880, 497.880], ["M9", 445.880, 541.080], ["M9", 445.880, 584.280], ["M9", 445.880, 627.480], ["M9", 445.880, 670.680], ["M9", 489.080, 22.680], ["M9", 489.080, 65.880], ["M9", 489.080, 109.080], ["M9", 489.080, 152.280], ["M9", 489.080, 195.480], ["M9", 489.080, 238.680], ["M9", 489.080, 281.880], ["M9", 489.080, 325.080], ["M9", 489.080, 368.280], ["M9", 489.080, 411.480], ["M9", 489.080, 454.680], ["M9", 489.080, 497.880], ["M9", 489.080, 541.080], ["M9", 489.080, 584.280], ["M9", 489.080, 627.480], ["M9", 489.080, 670.680], ["M9", 532.280, 22.680], ["M9", 532.280, 65.880], ["M9", 532.280, 109.080], ["M9", 532.280, 152.280], ["M9", 532.280, 195.480], ["M9", 532.280, 238.680], ["M9", 532.280, 281.880], ["M9", 532.280, 325.080], ["M9", 532.280, 368.280], ["M9", 532.280, 411.480], ["M9", 532.280, 454.680], ["M9", 532.280, 497.880], ["M9", 532.280, 541.080], ["M9", 532.280, 584.280], ["M9", 532.280, 627.480], ["M9", 532.280, 670.680], ["M9", 575.480, 22.680], ["M9", 575.480, 65.880], ["M9", 575.480, 109.080], ["M9", 575.480, 152.280], ["M9", 575.480, 195.480], ["M9", 575.480, 238.680], ["M9", 575.480, 281.880], ["M9", 575.480, 325.080], ["M9", 575.480, 368.280], ["M9", 575.480, 411.480], ["M9", 575.480, 454.680], ["M9", 575.480, 497.880], ["M9", 575.480, 541.080], ["M9", 575.480, 584.280], ["M9", 575.480, 627.480], ["M9", 575.480, 670.680], ["M9", 618.680, 22.680], ["M9", 618.680, 65.880], ["M9", 618.680, 109.080], ["M9", 618.680, 152.280], ["M9", 618.680, 195.480], ["M9", 618.680, 238.680], ["M9", 618.680, 281.880], ["M9", 618.680, 325.080], ["M9", 618.680, 368.280], ["M9", 618.680, 411.480], ["M9", 618.680, 454.680], ["M9", 618.680, 497.880], ["M9", 618.680, 541.080], ["M9", 618.680, 584.280], ["M9", 618.680, 627.480], ["M9", 618.680, 670.680], ["M9", 661.880, 22.680], ["M9", 661.880, 65.880], ["M9", 661.880, 109.080], ["M9", 661.880, 152.280], ["M9", 661.880, 195.480], ["M9", 661.880, 238.680], ["M9", 661.880, 281.880], ["M9", 661.880, 325.080], ["M9", 661.880, 368.280], ["M9", 661.880, 411.480], ["M9", 661.880, 454.680], ["M9", 661.880, 497.880], ["M9", 661.880, 541.080], ["M9", 661.880, 584.280], ["M9", 661.880, 627.480], ["M9", 661.880, 670.680], ["M9", 705.080, 22.680], ["M9", 705.080, 65.880], ["M9", 705.080, 109.080], ["M9", 705.080, 152.280], ["M9", 705.080, 195.480], ["M9", 705.080, 238.680], ["M9", 705.080, 281.880], ["M9", 705.080, 325.080], ["M9", 705.080, 368.280], ["M9", 705.080, 411.480], ["M9", 705.080, 454.680], ["M9", 705.080, 497.880], ["M9", 705.080, 541.080], ["M9", 705.080, 584.280], ["M9", 705.080, 627.480], ["M9", 705.080, 670.680], ["M9", 748.280, 22.680], ["M9", 748.280, 65.880], ["M9", 748.280, 109.080], ["M9", 748.280, 152.280], ["M9", 748.280, 195.480], ["M9", 748.280, 238.680], ["M9", 748.280, 281.880], ["M9", 748.280, 325.080], ["M9", 748.280, 368.280], ["M9", 748.280, 411.480], ["M9", 748.280, 454.680], ["M9", 748.280, 497.880], ["M9", 748.280, 541.080], ["M9", 748.280, 584.280], ["M9", 748.280, 627.480], ["M9", 748.280, 670.680], ["M9", 791.480, 22.680], ["M9", 791.480, 65.880], ["M9", 791.480, 109.080], ["M9", 791.480, 152.280], ["M9", 791.480, 195.480], ["M9", 791.480, 238.680], ["M9", 791.480, 281.880], ["M9", 791.480, 325.080], ["M9", 791.480, 368.280], ["M9", 791.480, 411.480], ["M9", 791.480, 454.680], ["M9", 791.480, 497.880], ["M9", 791.480, 541.080], ["M9", 791.480, 584.280], ["M9", 791.480, 627.480], ["M9", 791.480, 670.680], ["M9", 834.680, 22.680], ["M9", 834.680, 65.880], ["M9", 834.680, 109.080], ["M9", 834.680, 152.280], ["M9", 834.680, 195.480], ["M9", 834.680, 238.680], ["M9", 834.680, 281.880], ["M9", 834.680, 325.080], ["M9", 834.680, 368.280], ["M9", 834.680, 411.480], ["M9", 834.680, 454.680], ["M9", 834.680, 497.880], ["M9", 834.680, 541.080], ["M9", 834.680, 584.280], ["M9", 834.680, 627.480], ["M9", 834.680, 670.680], ["M9", 877.880, 22.680], ["M9", 877.880, 65.880], ["M9", 877.880, 109.080], ["M9", 877.880, 152.280], ["M9", 877.880, 195.480], ["M9", 877.880, 238.680], ["M9", 877.880, 281.880], ["M9", 877.880, 325.080], ["M9", 877.880, 368.280], ["M9", 877.880, 411.480], ["M9", 877.880, 454.680], ["M9", 877.880, 497.880], ["M9", 877.880, 541.080], ["M9", 877.880, 584.280], ["M9", 877.880, 627.480], ["M9", 877.880, 670.680], ["M9", 921.080, 22.680], ["M9", 921.080, 65.880], ["M9", 921.080, 109.080], ["M9", 921.080, 152.280], ["M9", 921.080, 195.480], ["M9", 921.080, 238.680], ["M9", 921.080, 281.880], ["M9", 921.080, 325.080], ["M9", 921.080, 368.280], ["M9", 921.080, 411.480], ["M9", 921.080, 454.680], ["M9", 921.080, 497.880], ["M9", 921.080, 541.080], ["M9", 921.080, 584.280], ["M9", 921.080, 627.480], ["M9", 921.080, 670.680], ["M9", 964.280, 22.680], ["M9", 964.280, 65.880], ["M9", 964.280, 109.080], ["M9", 964.280, 152.280], ["M9", 964.280, 195.480], ["M9", 964.280, 238.680], ["M9", 964.280, 281.880], ["M9", 964.280, 325.080], ["M9", 964.280, 368.280], ["M9", 964.280, 411.480], ["M9", 964.280, 454.680], ["M9", 964.280, 497.880], ["M9", 964.280, 541.080], ["M9", 964.280, 584.280], ["M9", 964.280, 627.480], ["M9", 964.280, 670.680], ["M9", 1007.480, 22.680], ["M9", 1007.480, 65.880], ["M9", 1007.480, 109.080], ["M9", 1007.480, 152.280], ["M9", 1007.480, 195.480], ["M9", 1007.480, 238.680], ["M9", 1007.480, 281.880], ["M9", 1007.480, 325.080], ["M9", 1007.480, 368.280], ["M9", 1007.480, 411.480], ["M9", 1007.480, 454.680], ["M9", 1007.480, 497.880], ["M9", 1007.480, 541.080], ["M9", 1007.480, 584.280], ["M9", 1007.480, 627.480], ["M9", 1007.480, 670.680], ["M9", 1050.680, 22.680], ["M9", 1050.680, 65.880], ["M9", 1050.680, 109.080], ["M9", 1050.680, 152.280], ["M9", 1050.680, 195.480], ["M9", 1050.680, 238.680], ["M9", 1050.680, 281.880], ["M9", 1050.680, 325.080], ["M9", 1050.680, 368.280], ["M9", 1050.680, 411.480], ["M9", 1050.680, 454.680], ["M9", 1050.680, 497.880], ["M9", 1050.680, 541.080], ["M9", 1050.680, 584.280], ["M9", 1050.680, 627.480], ["M9", 1050.680, 670.680], ["M9", 1093.880, 22.680], ["M9", 1093.880, 65.880], ["M9", 1093.880, 109.080], ["M9", 1093.880, 152.280], ["M9", 1093.880, 195.480], ["M9", 1093.880, 238.680], ["M9", 1093.880, 281.880], ["M9", 1093.880, 325.080], ["M9", 1093.880, 368.280], ["M9", 1093.880, 411.480], ["M9", 1093.880, 454.680], ["M9", 1093.880, 497.880], ["M9", 1093.880, 541.080], ["M9", 1093.880, 584.280], ["M9", 1093.880, 627.480], ["M9", 1093.880, 670.680], ["M9", 1137.080, 22.680], ["M9", 1137.080, 65.880], ["M9", 1137.080, 109.080], ["M9", 1137.080, 152.280], ["M9", 1137.080, 195.480], ["M9", 1137.080, 238.680], ["M9", 1137.080, 281.880], ["M9", 1137.080, 325.080], ["M9", 1137.080, 368.280], ["M9", 1137.080, 411.480], ["M9", 1137.080, 454.680], ["M9", 1137.080, 497.880], ["M9", 1137.080, 541.080], ["M9", 1137.080, 584.280], ["M9", 1137.080, 627.480], ["M9", 1137.080, 670.680], ["M9", 1180.280, 22.680], ["M9", 1180.280, 65.880], ["M9", 1180.280, 109.080], ["M9", 1180.280, 152.280], ["M9", 1180.280, 195.480], ["M9", 1180.280, 238.680], ["M9", 1180.280, 281.880], ["M9", 1180.280, 325.080], ["M9", 1180.280, 368.280], ["M9", 1180.280, 411.480], ["M9", 1180.280, 454.680], ["M9", 1180.280, 497.880], ["M9", 1180.280, 541.080], ["M9", 1180.280, 584.280], ["M9", 1180.280, 627.480], ["M9", 1180.280, 670.680], ["M9", 1223.480, 22.680], ["M9", 1223.480, 65.880], ["M9", 1223.480, 109.080], ["M9", 1223.480, 152.280], ["M9", 1223.480, 195.480], ["M9", 1223.480, 238.680], ["M9", 1223.480, 281.880], ["M9", 1223.480, 325.080], ["M9", 1223.480, 368.280], ["M9", 1223.480, 411.480], ["M9", 1223.480, 454.680], ["M9", 1223.480, 497.880], ["M9", 1223.480, 541.080], ["M9", 1223.480, 584.280], ["M9", 1223.480, 627.480], ["M9", 1223.480, 670.680], ["M9", 1266.680, 22.680], ["M9", 1266.680, 65.880], ["M9", 1266.680, 109.080], ["M9", 1266.680, 152.280], ["M9", 1266.680, 195.480], ["M9", 1266.680, 238.680], ["M9", 1266.680, 281.880], ["M9", 1266.680, 325.080], ["M9", 1266.680, 368.280], ["M9", 1266.680, 411.480], ["M9", 1266.680, 454.680], ["M9", 1266.680, 497.880], ["M9", 1266.680, 541.080], ["M9", 1266.680, 584.280], ["M9", 1266.680, 627.480], ["M9", 1266.680, 670.680], ["M9", 1309.880, 22.680], ["M9", 1309.880, 65.880], ["M9", 1309.880, 109.080], ["M9", 1309.880, 152.280], ["M9", 1309.880, 195.480], ["M9", 1309.880, 238.680], ["M9", 1309.880, 281.880], ["M9", 1309.880, 325.080], ["M9", 1309.880, 368.280], ["M9", 1309.880, 411.480], ["M9", 1309.880, 454.680], ["M9", 1309.880, 497.880], ["M9", 1309.880, 541.080], ["M9", 1309.880, 584.280], ["M9", 1309.880, 627.480], ["M9", 1309.880, 670.680], ["M9", 1353.080, 22.680], ["M9", 1353.080, 65.880], ["M9", 1353.080, 109.080], ["M9", 1353.080, 152.280], ["M9", 1353.080, 195.480], ["M9", 1353.080, 238.680], ["M9", 1353.080, 281.880], ["M9", 1353.080, 325.080], ["M9", 1353.080, 368.280], ["M9", 1353.080, 411.480], ["M9", 1353.080, 454.680], ["M9", 1353.080, 497.880], ["M9", 1353.080, 541.080], ["M9", 1353.080, 584.280], ["M9", 1353.080, 627.480], ["M9", 1353.080, 670.680], ["M9", 1396.280, 22.680], ["M9", 1396.280, 65.880], ["M9", 1396.280, 109.080], ["M9", 1396.280, 152.280], ["M9", 1396.280, 195.480], ["M9", 1396.280, 238.680], ["M9", 1396.280, 281.880], ["M9", 1396.280, 325.080], ["M9", 1396.280, 368.280], ["M9", 1396.280, 411.480], ["M9", 1396.280, 454.680], ["M9", 1396.280, 497.880], ["M9", 1396.280, 541.080], ["M9", 1396.280, 584.280], ["M9", 1396.280, 627.480], ["M9", 1396.280, 670.680]]
sources.VSS = [["M9", 3.080, 17.280], ["M9", 3.080, 60.480], ["M9", 3.080, 103.680], ["M9", 3.080, 146.880], ["M9", 3.080, 190.080], ["M9", 3.080, 233.280], ["M9", 3.080, 276.480], ["M9", 3.080, 319.680], ["M9", 3.080, 362.880], ["M9", 3.080, 406.080], ["M9", 3.080, 449.280], ["M9", 3.080, 492.480], ["M9", 3.080, 535.680], ["M9", 3.080, 578.880], ["M9", 3.080, 622.080], ["M9", 3.080, 665.280], ["M9", 46.280, 17.280], ["M9", 46.280, 60.480], ["M9", 46.280, 103.680], ["M9", 46.280, 146.880], ["M9", 46.280, 190.080], ["M9", 46.280, 233.280], ["M9", 46.280, 276.480], ["M9", 46.280, 319.680], ["M9", 46.280, 362.880], ["M9", 46.280, 406.080], ["M9", 46.280, 449.280], ["M9", 46.280, 492.480], ["M9", 46.280, 535.680], ["M9", 46.280, 578.880], ["M9", 46.280, 622.080], ["M9", 46.280, 665.280], ["M9", 89.480, 17.280], ["M9", 89.480, 60.480], ["M9", 89.480, 103.680], ["M9", 89.480, 146.880], ["M9", 89.480, 190.080], ["M9", 89.480, 233.280], ["M9", 89.480, 276.480], ["M9", 89.480, 319.680], ["M9", 89.480, 362.880], ["M9", 89.480, 406.080], ["M9", 89.480, 449.280], ["M9", 89.480, 492.480], ["M9", 89.480, 535.680], ["M9", 89.480, 578.880], ["M9", 89.480, 622.080], ["M9", 89.480, 665.280], ["M9", 132.680, 17.280], ["M9", 132.680, 60.480], ["M9", 132.680, 103.680], ["M9", 132.680, 146.880], ["M9", 132.680, 190.080], ["M9", 132.680, 233.280], ["M9", 132.680, 276.480], ["M9", 132.680, 319.680], ["M9", 132.680, 362.880], ["M9", 132.680, 406.080], ["M9", 132.680, 449.280], ["M9", 132.680, 492.480], ["M9", 132.680, 535.680], ["M9", 132.680, 578.880], ["M9", 132.680, 622.080], ["M9", 132.680, 665.280], ["M9", 175.880, 17.280], ["M9", 175.880, 60.480], ["M9", 175.880, 103.680], ["M9", 175.880, 146.880], ["M9", 175.880, 190.080], ["M9", 175.880, 233.280], ["M9", 175.880, 276.480], ["M9", 175.880, 319.680], ["M9", 175.880, 362.880], ["M9", 175.880, 406.080], ["M9", 175.880, 449.280], ["M9", 175.880, 492.480], ["M9", 175.880, 535.680], ["M9", 175.880, 578.880], ["M9", 175.880, 622.080], ["M9", 175.880, 665.280], ["M9", 219.080, 17.280], ["M9", 219.080, 60.480], ["M9", 219.080, 103.680], ["M9", 219.080, 146.880], ["M9", 219.080, 190.080], ["M9", 219.080, 233.280], ["M9", 219.080, 276.480], ["M9", 219.080, 319.680], ["M9", 219.080, 362.880], ["M9", 219.080, 406.080], ["M9", 219.080, 449.280], ["M9", 219.080, 492.480], ["M9", 219.080, 535.680], ["M9", 219.080, 578.880], ["M9", 219.080, 622.080], ["M9", 219.080, 665.280], ["M9", 262.280, 17.280], ["M9", 262.280, 60.480], ["M9", 262.280, 103.680], ["M9", 262.280, 146.880], ["M9", 262.280, 190.080], ["M9", 262.280, 233.280], ["M9", 262.280, 276.480], ["M9", 262.280, 319.680], ["M9", 262.280, 362.880], ["M9", 262.280, 406.080], ["M9", 262.280, 449.280], ["M9", 262.280, 492.480], ["M9", 262.280, 535.680], ["M9", 262.280, 578.880], ["M9", 262.280, 622.080], ["M9", 262.280, 665.280], ["M9", 305.480, 17.280], ["M9", 305.480, 60.480], ["M9", 305.480, 103.680], ["M9", 305.480, 146.880], ["M9", 305.480, 190.080], ["M9", 305.480, 233.280], ["M9", 305.480, 276.480], ["M9", 305.480, 319.680], ["M9", 305.480, 362.880], ["M9", 305.480, 406.080], ["M9", 305.480, 449.280], ["M9", 305.480, 492.480], ["M9", 305.480, 535.680], ["M9", 305.480, 578.880], ["M9", 305.480, 622.080], ["M9", 305.480, 665.280], ["M9", 348.680, 17.280], ["M9", 348.680, 60.480], ["M9", 348.680, 103.680], ["M9", 348.680, 146.880], ["M9", 348.680, 190.080], ["M9", 348.680, 233.280], ["M9", 348.680, 276.480], ["M9", 348.680, 319.680], ["M9", 348.680, 362.880], ["M9", 348.680, 406.080], ["M9", 348.680, 449.280], ["M9", 348.680, 492.480], ["M9", 348.680, 535.680], ["M9", 348.680, 578.880], ["M9", 348.680, 622.080], ["M9", 348.680, 665.280], ["M9", 391.880, 17.280], ["M9", 391.880, 60.480], ["M9", 391.880, 103.680], ["M9", 391.880, 146.880], ["M9", 391.880, 190.080], ["M9", 391.880, 233.280], ["M9", 391.880, 276.480], ["M9", 391.880, 319.680], ["M9", 391.880, 362.880], ["M9", 391.880, 406.080], ["M9", 391.880, 449.280], ["M9", 391.880, 492.480], ["M9", 391.880, 535.680], ["M9", 391.880, 578.880], ["M9", 391.880, 622.080], ["M9", 391.880, 665.280], ["M9", 435.080, 17.280], ["M9", 435.080, 60.480], ["M9", 435.080, 103.680], ["M9", 435.080, 146.880], ["M9", 435.080, 190.080], ["M9", 435.080, 233.280], ["M9", 435.080, 276.480], ["M9", 435.080, 319.680], ["M9", 435.080, 362.880], ["M9", 435.080, 406.080], ["M9", 435.080, 449.280], ["M9", 435.080, 492.480], ["M9", 435.080, 535.680], ["M9", 435.080, 578.880], ["M9", 435.080, 622.080], ["M9", 435.080, 665.280], ["M9", 478.280, 17.280], ["M9", 478.280, 60.480], ["M9", 478.280, 103.680], ["M9", 478.280, 146.880], ["M9", 478.280, 190.080], ["M9", 478.280, 233.280], ["M9", 478.280, 276.480], ["M9", 478.280, 319.680], ["M9", 478.280, 362.880], ["M9", 478.280, 406.080], ["M9", 478.280, 449.280], ["M9", 478.280, 492.480], ["M9", 478.280, 535.680], ["M9", 478.280, 578.880], ["M9", 478.280, 622.080], ["M9", 478.280, 665.280], ["M9", 521.480, 17.280], ["M9", 521.480, 60.480], ["M9", 521.480, 103.680], ["M9", 521.480, 146.880], ["M9", 521.480, 190.080], ["M9", 521.480, 233.280], ["M9", 521.480, 276.480], ["M9", 521.480, 319.680], ["M9", 521.480, 362.880], ["M9", 521.480, 406.080], ["M9", 521.480, 449.280], ["M9", 521.480, 492.480], ["M9", 521.480, 535.680], ["M9", 521.480, 578.880], ["M9", 521.480, 622.080], ["M9", 521.480, 665.280], ["M9", 564.680, 17.280], ["M9", 564.680, 60.480], ["M9", 564.680, 103.680], ["M9", 564.680, 146.880], ["M9", 564.680, 190.080], ["M9", 564.680, 233.280], ["M9", 564.680, 276.480], ["M9", 564.680, 319.680], ["M9", 564.680, 362.880], ["M9", 564.680, 406.080], ["M9", 564.680, 449.280], ["M9", 564.680, 492.480], ["M9", 564.680, 535.680], ["M9", 564.680, 578.880], ["M9", 564.680, 622.080], ["M9", 564.680, 665.280], ["M9", 607.880, 17.280], ["M9", 607.880, 60.480], ["M9", 607.880, 103.680], ["M9", 607.880, 146.880], ["M9", 607.880, 190.080], ["M9", 607.880, 233.280], ["M9", 607.880, 276.480], ["M9", 607.880, 319.680], ["M9", 607.880, 362.880], ["M9", 607.880, 406.080], ["M9", 607.880, 449.280], ["M9", 607.880, 492.480], ["M9", 607.880, 535.680], ["M9", 607.880, 578.880], ["M9", 607.880, 622.080], ["M9", 607.880, 665.280], ["M9", 651.080, 17.280], ["M9", 651.080, 60.480], ["M9", 651.080, 103.680], ["M9", 651.080, 146.880], ["M9", 651.080, 190.080], ["M9", 651.080, 233.280], ["M9", 651.080, 276.480], ["M9", 651.080, 319.680], ["M9", 651.080, 362.880], ["M9", 651.080, 406.080], ["M9", 651.080, 449.280], ["M9", 651.080, 492.480], ["M9", 651.080, 535.680], ["M9", 651.080, 578.880], ["M9", 651.080, 622.080], ["M9", 651.080, 665.280], ["M9", 694.280, 17.280], ["M9", 694.280, 60.480], ["M9", 694.280, 103.680], ["M9", 694.280, 146.880], ["M9", 694.280, 190.080], ["M9", 694.280, 233.280], ["M9", 694.280, 276.480], ["M9", 694.280, 319.680], ["M9", 694.280, 362.880], ["M9", 694.280, 406.080], ["M9", 694.280, 449.280], ["M9", 694.280, 492.480], ["M9", 694.280, 535.680], ["M9", 694.280, 578.880], ["M9", 694.280, 622.080], ["M9", 694.280, 665.280], ["M9", 737.480, 17.280], ["M9", 737.480, 60.480], ["M9", 737.480, 103.680], ["M9", 737.480, 146.880], ["M9", 737.480, 190.080], ["M9", 737.480, 233.280], ["M9", 737.480, 276.480], ["M9", 737.480, 319.680], ["M9", 737.480, 362.880], ["M9", 737.480, 406.080], ["M9", 737.480, 449.280], ["M9", 737.480, 492.480], ["M9", 737.480, 535.680], ["M9", 737.480, 578.880], ["M9", 737.480, 622.080], ["M9", 737.480, 665.280], ["M9", 780.680, 17.280], ["M9", 780.680, 60.480], ["M9", 780.680, 103.680], ["M9", 780.680, 146.880], ["M9", 780.680, 190.080], ["M9", 780.680, 233.280], ["M9", 780.680, 276.480], ["M9", 780.680, 319.680], ["M9", 780.680, 362.880], ["M9", 780.680, 406.080], ["M9", 780.680, 449.280], ["M9", 780.680, 492.480], ["M9", 780.680, 535.680], ["M9", 780.680, 578.880], ["M9", 780.680, 622.080], ["M9", 780.680, 665.280], ["M9", 823.880, 17.280], ["M9", 823.880, 60.480], ["M9", 823.880, 103.680], ["M9", 823.880, 146.880], ["M9", 823.880, 190.080], ["M9", 823.880, 233.280], ["M9", 823.880, 276.480], ["M9", 823.880, 319.680], ["M9", 823.880, 362.880], ["M9", 823.880, 406.080], ["M9", 823.880, 449.280], ["M9", 823.880, 492.480], ["M9", 823.880, 535.680], ["M9", 823.880, 578.880], ["M9", 823.880, 622.080], ["M9", 823.880, 665.280], ["M9", 867.080, 17.280], ["M9", 867.080, 60.480], ["M9", 867.080, 103.680], ["M9", 867.080, 146.880], ["M9", 867.080, 190.080], ["M9", 867.080, 233.280], ["M9", 867.080, 276.480], ["M9", 867.080, 319.680], ["M9", 867.080, 362.880], ["M9", 867.080, 406.080], ["M9", 867.080, 449.280], ["M9", 867.080, 492.480], ["M9", 867.080, 535.680], ["M9", 867.080, 578.880], ["M9", 867.080, 622.080], ["M9", 867.080, 665.280], ["M9", 910.280, 17.280], ["M9", 910.280, 60.480], ["M9", 910.280, 103.680], ["M9", 910.280, 146.880], ["M9", 910.280, 190.080], ["M9", 910.280, 233.280], ["M9", 910.280, 276.480], ["M9", 910.280, 319.680], ["M9", 910.280, 362.880], ["M9", 910.280, 406.080], ["M9", 910.280, 449.280], ["M9", 910.280, 492.480], ["M9", 910.280, 535.680], ["M9", 910.280, 578.880], ["M9", 910.280, 622.080], ["M9", 910.280, 665.280], ["M9", 953.480, 17.280], ["M9", 953.480, 60.480], ["M9", 953.480, 103.680], ["M9", 953.480, 146.880], ["M9", 953.480, 190.080], ["M9", 953.480, 233.280], ["M9", 953.480, 276.480], ["M9", 953.480, 319.680], ["M9", 953.480, 362.880], ["M9", 953.480, 406.080], ["M9", 953.480, 449.280], ["M9", 953.480, 492.480], ["M9", 953.480, 535.680], ["M9", 953.480, 578.880], ["M9", 953.480, 622.080], ["M9", 953.480, 665.280], ["M9", 996.680, 17.280], ["M9", 996.680, 60.480], ["M9", 996.680, 103.680], ["M9", 996.680, 146.880], ["M9", 996.680, 190.080], ["M9", 996.680, 233.280], ["M9", 996.680, 276.480], ["M9", 996.680, 319.680], ["M9", 996.680, 362.880], ["M9", 996.680, 406.080], ["M9", 996.680, 449.280], ["M9", 996.680, 492.480], ["M9", 996.680, 535.680], ["M9", 996.680, 578.880], ["M9", 996.680, 622.080], ["M9", 996.680, 665.280], ["M9", 1039.880, 17.280], ["M9", 1039.880, 60.480], ["M9", 1039.880, 103.680], ["M9", 1039.880, 146.880], ["M9", 1039.880, 190.080], ["M9", 1039.880, 233.280], ["M9", 1039.880, 276.480], ["M9", 1039.880, 319.680], ["M9", 1039.880, 362.880], ["M9", 1039.880, 406.080], ["M9", 1039.880, 449.280], ["M9", 1039.880, 492.480], ["M9", 1039.880, 535.680], ["M9", 1039.880, 578.880], ["M9", 1039.880, 622.080], ["M9", 1039.880, 665.280], ["M9", 1083.080, 17.280], ["M9", 1083.080, 60.480], ["M9", 1083.080, 103.680], ["M9", 1083.080, 146.880], ["M9", 1083.080, 190.080], ["M9", 1083.080, 233.280], ["M9", 1083.080, 276.480], ["M9", 1083.080, 319.680], ["M9", 1083.080, 362.880], ["M9", 1083.080, 406.080], ["M9", 1083.080, 449.280], ["M9", 1083.080, 492.480], ["M9", 1083.080, 535.680], ["M9", 1083.080, 578.880], ["M9", 1083.080, 622.080], ["M9", 1083.080, 665.280], ["M9", 1126.280, 17.280], ["M9", 1126.280, 60.480], ["M9", 1126.280, 103.680], ["M9", 1126.280, 146.880], ["M9", 1126.280, 190.080], ["M9", 1126.280, 233.280], ["M9", 1126.280, 276.480], ["M9", 1126.280, 319.680], ["M9", 1126.280, 362.880], ["M9", 1126.280, 406.080], ["M9", 1126.280, 449.280], ["M9", 1126.280, 492.480], ["M9", 1126.280, 535.680], ["M9", 1126.280, 578.880], ["M9", 1126.280, 622.080], ["M9", 1126.280, 665.280], ["M9", 1169.480, 17.280], ["M9", 1169.480, 60.480], ["M9", 1169.480, 103.680], ["M9", 1169.480, 146.880], ["M9", 1169.480, 190.080], ["M9", 1169.480, 233.280], ["M9", 1169.480, 276.480], ["M9", 1169.480, 319.680], ["M9", 1169.480, 362.880], ["M9", 1169.480, 406.080], ["M9", 1169.480, 449.280], ["M9", 1169.480, 492.480], ["M9", 1169.480, 535.680], ["M9", 1169.480, 578.880], ["M9", 1169.480, 622.080], ["M9", 1169.480, 665.280], ["M9", 1212.680, 17.280], ["M9", 1212.680, 60.480], ["M9", 1212.680, 103.680], ["M9", 1212.680, 146.880], ["M9", 1212.680, 190.080], ["M9", 1212.680, 233.280], ["M9", 1212.680, 276.480], ["M9", 1212.680, 319.680], ["M9", 1212.680, 362.880], ["M9", 1212.680, 406.080], ["M9", 1212.680, 449.280], ["M9", 1212.680, 492.480], ["M9", 1212.680, 535.680], ["M9", 1212.680, 578.880], ["M9", 1212.680, 622.080], ["M9", 1212.680, 665.280], ["M9", 1255.880, 17.280], ["M9", 1255.880, 60.480], ["M9", 1255.880, 103.680], ["M9", 1255.880, 146.880], ["M9", 1255.880, 190.080], ["M9", 1255.880, 233.280], ["M9", 1255.880, 276.480], ["M9", 1255.880, 319.680], ["M9", 1255.880, 362.880], ["M9", 1255.880, 406.080], ["M9", 1255.880, 449.280], ["M9", 1255.880, 492.480], ["M9", 1255.880, 535.680], ["M9", 1255.880, 578.880], ["M9", 1255.880, 622.080], ["M9", 1255.880, 665.280], ["M9", 1299.080, 17.280], ["M9", 1299.080, 60.480], ["M9", 1299.080, 103.680], ["M9", 1299.080, 146.880], ["M9", 1299.080, 190.080], ["M9", 1299.080, 233.280], ["M9", 1299.080, 276.480], ["M9", 1299.080, 319.680], ["M9", 1299.080, 362.880], ["M9", 1299.080, 406.080], ["M9", 1299.080, 449.280], ["M9", 1299.080, 492.480], ["M9", 1299.080, 535.680], ["M9", 1299.080, 578.880], ["M9", 1299.080, 622.080], ["M9", 1299.080, 665.280], ["M9", 1342.280, 17.280], ["M9", 1342.280, 60.480], ["M9", 1342.280, 103.680], ["M9", 1342.280, 146.880], ["M9", 1342.280, 190.080], ["M9", 1342.280, 233.280], ["M9", 1342.280, 276.480], ["M9", 1342.280, 319.680], ["M9", 1342.280, 362.880], ["M9", 1342.280, 406.080], ["M9", 1342.280, 449.280], ["M9", 1342.280, 492.480], ["M9", 1342.280, 535.680], ["M9", 1342.280, 578.880], ["M9", 1342.280, 622.080], ["M9", 1342.280, 665.280], ["M9", 1385.480, 17.280], ["M9", 1385.480, 60.480], ["M9", 1385.480, 103.680], ["M9", 1385.480, 146.880], ["M9", 1385.480, 190.080], ["M9", 1385.480, 233.280], ["M9", 1385.480, 276.480], ["M9", 1385.480, 319.680], ["M9", 1385.480, 362.880], ["M9", 1385.480, 406.080], ["M9", 1385.480, 449.280], ["M9", 1385.480, 492.480], ["M9", 1385.480, 535.680], ["M9", 1385.480, 578.880], ["M9", 1385.480, 622.080], ["M9", 1385.480, 665.280]]

# register ring crossing: a request/acknowledge handshake between ck_ring and ck_core
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_cdc.core_ack", "u_ring_cdc.core_refuse", "u_ring_cdc.core_busy", "u_ring_cdc.core_ready", "u_ring_slave.cross_req", "u_ring_slave.cross_down_seen"]
reason = "each handshake level enters a two-flop synchronizer of the other clock"

[[crossing]]
scheme = "qualified"
from = ["u_ring_slave.cross_we", "u_ring_slave.cross_wdata", "u_ring_slave.cross_addr"]
to = ["u_ring_cdc.bus_we", "u_ring_cdc.bus_wdata", "u_ring_cdc.bus_addr"]
reason = "held from the request until the acknowledgement; the core side copies them when its synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["u_ring_cdc.core_rdata"]
to = ["u_ring_slave.answer_data"]
reason = "held from the acknowledgement until the request falls; the ring side takes it when its synchronized acknowledge rises"

# scan paths, which only the shift mode uses, with both clocks from one shift clock
[[crossing]]
scheme = "other"
from = ["u_ring_slave.ring_out_frame[*]"]
to = ["scan_out"]
reason = "end of the ring domain's own scan chain, observed only while shifting; the stitch by location picks which ring_out_frame register comes last (bit 15 up to the fifth layout, bit 10 since the sixth)"

[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["g_channel[*].u_channel.scan_in"]
reason = "scan chain inputs into the partitions, used only while shifting"
