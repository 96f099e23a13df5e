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
# every 21.6 um), the outermost at both die edges
# (scripts/bump_sources.py --pitch 43.2 --every 4 --start VDD=1 on the final DEF)
[power]
sources.VDD = [["M9", 13.880, 22.671], ["M9", 13.880, 65.871], ["M9", 13.880, 109.071], ["M9", 13.880, 152.271], ["M9", 13.880, 195.471], ["M9", 13.880, 238.671], ["M9", 13.880, 281.871], ["M9", 13.880, 325.071], ["M9", 13.880, 368.271], ["M9", 13.880, 411.471], ["M9", 13.880, 454.671], ["M9", 13.880, 497.871], ["M9", 13.880, 541.071], ["M9", 13.880, 584.271], ["M9", 13.880, 627.471], ["M9", 13.880, 670.671], ["M9", 57.080, 22.671], ["M9", 57.080, 65.871], ["M9", 57.080, 109.071], ["M9", 57.080, 152.271], ["M9", 57.080, 195.471], ["M9", 57.080, 238.671], ["M9", 57.080, 281.871], ["M9", 57.080, 325.071], ["M9", 57.080, 368.271], ["M9", 57.080, 411.471], ["M9", 57.080, 454.671], ["M9", 57.080, 497.871], ["M9", 57.080, 541.071], ["M9", 57.080, 584.271], ["M9", 57.080, 627.471], ["M9", 57.080, 670.671], ["M9", 100.280, 22.671], ["M9", 100.280, 65.871], ["M9", 100.280, 109.071], ["M9", 100.280, 152.271], ["M9", 100.280, 195.471], ["M9", 100.280, 238.671], ["M9", 100.280, 281.871], ["M9", 100.280, 325.071], ["M9", 100.280, 368.271], ["M9", 100.280, 411.471], ["M9", 100.280, 454.671], ["M9", 100.280, 497.871], ["M9", 100.280, 541.071], ["M9", 100.280, 584.271], ["M9", 100.280, 627.471], ["M9", 100.280, 670.671], ["M9", 143.480, 22.671], ["M9", 143.480, 65.871], ["M9", 143.480, 109.071], ["M9", 143.480, 152.271], ["M9", 143.480, 195.471], ["M9", 143.480, 238.671], ["M9", 143.480, 281.871], ["M9", 143.480, 325.071], ["M9", 143.480, 368.271], ["M9", 143.480, 411.471], ["M9", 143.480, 454.671], ["M9", 143.480, 497.871], ["M9", 143.480, 541.071], ["M9", 143.480, 584.271], ["M9", 143.480, 627.471], ["M9", 143.480, 670.671], ["M9", 186.680, 22.671], ["M9", 186.680, 65.871], ["M9", 186.680, 109.071], ["M9", 186.680, 152.271], ["M9", 186.680, 195.471], ["M9", 186.680, 238.671], ["M9", 186.680, 281.871], ["M9", 186.680, 325.071], ["M9", 186.680, 368.271], ["M9", 186.680, 411.471], ["M9", 186.680, 454.671], ["M9", 186.680, 497.871], ["M9", 186.680, 541.071], ["M9", 186.680, 584.271], ["M9", 186.680, 627.471], ["M9", 186.680, 670.671], ["M9", 229.880, 22.671], ["M9", 229.880, 65.871], ["M9", 229.880, 109.071], ["M9", 229.880, 152.271], ["M9", 229.880, 195.471], ["M9", 229.880, 238.671], ["M9", 229.880, 281.871], ["M9", 229.880, 325.071], ["M9", 229.880, 368.271], ["M9", 229.880, 411.471], ["M9", 229.880, 454.671], ["M9", 229.880, 497.871], ["M9", 229.880, 541.071], ["M9", 229.880, 584.271], ["M9", 229.880, 627.471], ["M9", 229.880, 670.671], ["M9", 273.080, 22.671], ["M9", 273.080, 65.871], ["M9", 273.080, 109.071], ["M9", 273.080, 152.271], ["M9", 273.080, 195.471], ["M9", 273.080, 238.671], ["M9", 273.080, 281.871], ["M9", 273.080, 325.071], ["M9", 273.080, 368.271], ["M9", 273.080, 411.471], ["M9", 273.080, 454.671], ["M9", 273.080, 497.871], ["M9", 273.080, 541.071], ["M9", 273.080, 584.271], ["M9", 273.080, 627.471], ["M9", 273.080, 670.671], ["M9", 316.280, 22.671], ["M9", 316.280, 65.871], ["M9", 316.280, 109.071], ["M9", 316.280, 152.271], ["M9", 316.280, 195.471], ["M9", 316.280, 238.671], ["M9", 316.280, 281.871], ["M9", 316.280, 325.071], ["M9", 316.280, 368.271], ["M9", 316.280, 411.471], ["M9", 316.280, 454.671], ["M9", 316.280, 497.871], ["M9", 316.280, 541.071], ["M9", 316.280, 584.271], ["M9", 316.280, 627.471], ["M9", 316.280, 670.671], ["M9", 359.480, 22.671], ["M9", 359.480, 65.871], ["M9", 359.480, 109.071], ["M9", 359.480, 152.271], ["M9", 359.480, 195.471], ["M9", 359.480, 238.671], ["M9", 359.480, 281.871], ["M9", 359.480, 325.071], ["M9", 359.480, 368.271], ["M9", 359.480, 411.471], ["M9", 359.480, 454.671], ["M9", 359.480, 497.871], ["M9", 359.480, 541.071], ["M9", 359.480, 584.271], ["M9", 359.480, 627.471], ["M9", 359.480, 670.671], ["M9", 402.680, 22.671], ["M9", 402.680, 65.871], ["M9", 402.680, 109.071], ["M9", 402.680, 152.271], ["M9", 402.680, 195.471], ["M9", 402.680, 238.671], ["M9", 402.680, 281.871], ["M9", 402.680, 325.071], ["M9", 402.680, 368.271], ["M9", 402.680, 411.471], ["M9", 402.680, 454.671], ["M9", 402.680, 497.871], ["M9", 402.680, 541.071], ["M9", 402.680, 584.271], ["M9", 402.680, 627.471], ["M9", 402.680, 670.671], ["M9", 445.880, 22.671], ["M9", 445.880, 65.871], ["M9", 445.880, 109.071], ["M9", 445.880, 152.271], ["M9", 445.880, 195.471], ["M9", 445.880, 238.671], ["M9", 445.880, 281.871], ["M9", 445.880, 325.071], ["M9", 445.880, 368.271], ["M9", 445.880, 411.471], ["M9", 445.880, 454.671], ["M9", 445.880, 497.871], ["M9", 445.880, 541.071], ["M9", 445.880, 584.271], ["M9", 445.880, 627.471], ["M9", 445.880, 670.671], ["M9", 489.080, 22.671], ["M9", 489.080, 65.871], ["M9", 489.080, 109.071], ["M9", 489.080, 152.271], ["M9", 489.080, 195.471], ["M9", 489.080, 238.671], ["M9", 489.080, 281.871], ["M9", 489.080, 325.071], ["M9", 489.080, 368.271], ["M9", 489.080, 411.471], ["M9", 489.080, 454.671], ["M9", 489.080, 497.871], ["M9", 489.080, 541.071], ["M9", 489.080, 584.271], ["M9", 489.080, 627.471], ["M9", 489.080, 670.671], ["M9", 532.280, 22.671], ["M9", 532.280, 65.871], ["M9", 532.280, 109.071], ["M9", 532.280, 152.271], ["M9", 532.280, 195.471], ["M9", 532.280, 238.671], ["M9", 532.280, 281.871], ["M9", 532.280, 325.071], ["M9", 532.280, 368.271], ["M9", 532.280, 411.471], ["M9", 532.280, 454.671], ["M9", 532.280, 497.871], ["M9", 532.280, 541.071], ["M9", 532.280, 584.271], ["M9", 532.280, 627.471], ["M9", 532.280, 670.671], ["M9", 575.480, 22.671], ["M9", 575.480, 65.871], ["M9", 575.480, 109.071], ["M9", 575.480, 152.271], ["M9", 575.480, 195.471], ["M9", 575.480, 238.671], ["M9", 575.480, 281.871], ["M9", 575.480, 325.071], ["M9", 575.480, 368.271], ["M9", 575.480, 411.471], ["M9", 575.480, 454.671], ["M9", 575.480, 497.871], ["M9", 575.480, 541.071], ["M9", 575.480, 584.271], ["M9", 575.480, 627.471], ["M9", 575.480, 670.671], ["M9", 618.680, 22.671], ["M9", 618.680, 65.871], ["M9", 618.680, 109.071], ["M9", 618.680, 152.271], ["M9", 618.680, 195.471], ["M9", 618.680, 238.671], ["M9", 618.680, 281.871], ["M9", 618.680, 325.071], ["M9", 618.680, 368.271], ["M9", 618.680, 411.471], ["M9", 618.680, 454.671], ["M9", 618.680, 497.871], ["M9", 618.680, 541.071], ["M9", 618.680, 584.271], ["M9", 618.680, 627.471], ["M9", 618.680, 670.671], ["M9", 661.880, 22.671], ["M9", 661.880, 65.871], ["M9", 661.880, 109.071], ["M9", 661.880, 152.271], ["M9", 661.880, 195.471], ["M9", 661.880, 238.671], ["M9", 661.880, 281.871], ["M9", 661.880, 325.071], ["M9", 661.880, 368.271], ["M9", 661.880, 411.471], ["M9", 661.880, 454.671], ["M9", 661.880, 497.871], ["M9", 661.880, 541.071], ["M9", 661.880, 584.271], ["M9", 661.880, 627.471], ["M9", 661.880, 670.671], ["M9", 705.080, 22.671], ["M9", 705.080, 65.871], ["M9", 705.080, 109.071], ["M9", 705.080, 152.271], ["M9", 705.080, 195.471], ["M9", 705.080, 238.671], ["M9", 705.080, 281.871], ["M9", 705.080, 325.071], ["M9", 705.080, 368.271], ["M9", 705.080, 411.471], ["M9", 705.080, 454.671], ["M9", 705.080, 497.871], ["M9", 705.080, 541.071], ["M9", 705.080, 584.271], ["M9", 705.080, 627.471], ["M9", 705.080, 670.671], ["M9", 748.280, 22.671], ["M9", 748.280, 65.871], ["M9", 748.280, 109.071], ["M9", 748.280, 152.271], ["M9", 748.280, 195.471], ["M9", 748.280, 238.671], ["M9", 748.280, 281.871], ["M9", 748.280, 325.071], ["M9", 748.280, 368.271], ["M9", 748.280, 411.471], ["M9", 748.280, 454.671], ["M9", 748.280, 497.871], ["M9", 748.280, 541.071], ["M9", 748.280, 584.271], ["M9", 748.280, 627.471], ["M9", 748.280, 670.671], ["M9", 791.480, 22.671], ["M9", 791.480, 65.871], ["M9", 791.480, 109.071], ["M9", 791.480, 152.271], ["M9", 791.480, 195.471], ["M9", 791.480, 238.671], ["M9", 791.480, 281.871], ["M9", 791.480, 325.071], ["M9", 791.480, 368.271], ["M9", 791.480, 411.471], ["M9", 791.480, 454.671], ["M9", 791.480, 497.871], ["M9", 791.480, 541.071], ["M9", 791.480, 584.271], ["M9", 791.480, 627.471], ["M9", 791.480, 670.671], ["M9", 834.680, 22.671], ["M9", 834.680, 65.871], ["M9", 834.680, 109.071], ["M9", 834.680, 152.271], ["M9", 834.680, 195.471], ["M9", 834.680, 238.671], ["M9", 834.680, 281.871], ["M9", 834.680, 325.071], ["M9", 834.680, 368.271], ["M9", 834.680, 411.471], ["M9", 834.680, 454.671], ["M9", 834.680, 497.871], ["M9", 834.680, 541.071], ["M9", 834.680, 584.271], ["M9", 834.680, 627.471], ["M9", 834.680, 670.671], ["M9", 877.880, 22.671], ["M9", 877.880, 65.871], ["M9", 877.880, 109.071], ["M9", 877.880, 152.271], ["M9", 877.880, 195.471], ["M9", 877.880, 238.671], ["M9", 877.880, 281.871], ["M9", 877.880, 325.071], ["M9", 877.880, 368.271], ["M9", 877.880, 411.471], ["M9", 877.880, 454.671], ["M9", 877.880, 497.871], ["M9", 877.880, 541.071], ["M9", 877.880, 584.271], ["M9", 877.880, 627.471], ["M9", 877.880, 670.671], ["M9", 921.080, 22.671], ["M9", 921.080, 65.871], ["M9", 921.080, 109.071], ["M9", 921.080, 152.271], ["M9", 921.080, 195.471], ["M9", 921.080, 238.671], ["M9", 921.080, 281.871], ["M9", 921.080, 325.071], ["M9", 921.080, 368.271], ["M9", 921.080, 411.471], ["M9", 921.080, 454.671], ["M9", 921.080, 497.871], ["M9", 921.080, 541.071], ["M9", 921.080, 584.271], ["M9", 921.080, 627.471], ["M9", 921.080, 670.671], ["M9", 964.280, 22.671], ["M9", 964.280, 65.871], ["M9", 964.280, 109.071], ["M9", 964.280, 152.271], ["M9", 964.280, 195.471], ["M9", 964.280, 238.671], ["M9", 964.280, 281.871], ["M9", 964.280, 325.071], ["M9", 964.280, 368.271], ["M9", 964.280, 411.471], ["M9", 964.280, 454.671], ["M9", 964.280, 497.871], ["M9", 964.280, 541.071], ["M9", 964.280, 584.271], ["M9", 964.280, 627.471], ["M9", 964.280, 670.671], ["M9", 1007.480, 22.671], ["M9", 1007.480, 65.871], ["M9", 1007.480, 109.071], ["M9", 1007.480, 152.271], ["M9", 1007.480, 195.471], ["M9", 1007.480, 238.671], ["M9", 1007.480, 281.871], ["M9", 1007.480, 325.071], ["M9", 1007.480, 368.271], ["M9", 1007.480, 411.471], ["M9", 1007.480, 454.671], ["M9", 1007.480, 497.871], ["M9", 1007.480, 541.071], ["M9", 1007.480, 584.271], ["M9", 1007.480, 627.471], ["M9", 1007.480, 670.671], ["M9", 1050.680, 22.671], ["M9", 1050.680, 65.871], ["M9", 1050.680, 109.071], ["M9", 1050.680, 152.271], ["M9", 1050.680, 195.471], ["M9", 1050.680, 238.671], ["M9", 1050.680, 281.871], ["M9", 1050.680, 325.071], ["M9", 1050.680, 368.271], ["M9", 1050.680, 411.471], ["M9", 1050.680, 454.671], ["M9", 1050.680, 497.871], ["M9", 1050.680, 541.071], ["M9", 1050.680, 584.271], ["M9", 1050.680, 627.471], ["M9", 1050.680, 670.671], ["M9", 1093.880, 22.671], ["M9", 1093.880, 65.871], ["M9", 1093.880, 109.071], ["M9", 1093.880, 152.271], ["M9", 1093.880, 195.471], ["M9", 1093.880, 238.671], ["M9", 1093.880, 281.871], ["M9", 1093.880, 325.071], ["M9", 1093.880, 368.271], ["M9", 1093.880, 411.471], ["M9", 1093.880, 454.671], ["M9", 1093.880, 497.871], ["M9", 1093.880, 541.071], ["M9", 1093.880, 584.271], ["M9", 1093.880, 627.471], ["M9", 1093.880, 670.671], ["M9", 1137.080, 22.671], ["M9", 1137.080, 65.871], ["M9", 1137.080, 109.071], ["M9", 1137.080, 152.271], ["M9", 1137.080, 195.471], ["M9", 1137.080, 238.671], ["M9", 1137.080, 281.871], ["M9", 1137.080, 325.071], ["M9", 1137.080, 368.271], ["M9", 1137.080, 411.471], ["M9", 1137.080, 454.671], ["M9", 1137.080, 497.871], ["M9", 1137.080, 541.071], ["M9", 1137.080, 584.271], ["M9", 1137.080, 627.471], ["M9", 1137.080, 670.671], ["M9", 1180.280, 22.671], ["M9", 1180.280, 65.871], ["M9", 1180.280, 109.071], ["M9", 1180.280, 152.271], ["M9", 1180.280, 195.471], ["M9", 1180.280, 238.671], ["M9", 1180.280, 281.871], ["M9", 1180.280, 325.071], ["M9", 1180.280, 368.271], ["M9", 1180.280, 411.471], ["M9", 1180.280, 454.671], ["M9", 1180.280, 497.871], ["M9", 1180.280, 541.071], ["M9", 1180.280, 584.271], ["M9", 1180.280, 627.471], ["M9", 1180.280, 670.671], ["M9", 1223.480, 22.671], ["M9", 1223.480, 65.871], ["M9", 1223.480, 109.071], ["M9", 1223.480, 152.271], ["M9", 1223.480, 195.471], ["M9", 1223.480, 238.671], ["M9", 1223.480, 281.871], ["M9", 1223.480, 325.071], ["M9", 1223.480, 368.271], ["M9", 1223.480, 411.471], ["M9", 1223.480, 454.671], ["M9", 1223.480, 497.871], ["M9", 1223.480, 541.071], ["M9", 1223.480, 584.271], ["M9", 1223.480, 627.471], ["M9", 1223.480, 670.671], ["M9", 1266.680, 22.671], ["M9", 1266.680, 65.871], ["M9", 1266.680, 109.071], ["M9", 1266.680, 152.271], ["M9", 1266.680, 195.471], ["M9", 1266.680, 238.671], ["M9", 1266.680, 281.871], ["M9", 1266.680, 325.071], ["M9", 1266.680, 368.271], ["M9", 1266.680, 411.471], ["M9", 1266.680, 454.671], ["M9", 1266.680, 497.871], ["M9", 1266.680, 541.071], ["M9", 1266.680, 584.271], ["M9", 1266.680, 627.471], ["M9", 1266.680, 670.671], ["M9", 1309.880, 22.671], ["M9", 1309.880, 65.871], ["M9", 1309.880, 109.071], ["M9", 1309.880, 152.271], ["M9", 1309.880, 195.471], ["M9", 1309.880, 238.671], ["M9", 1309.880, 281.871], ["M9", 1309.880, 325.071], ["M9", 1309.880, 368.271], ["M9", 1309.880, 411.471], ["M9", 1309.880, 454.671], ["M9", 1309.880, 497.871], ["M9", 1309.880, 541.071], ["M9", 1309.880, 584.271], ["M9", 1309.880, 627.471], ["M9", 1309.880, 670.671], ["M9", 1353.080, 22.671], ["M9", 1353.080, 65.871], ["M9", 1353.080, 109.071], ["M9", 1353.080, 152.271], ["M9", 1353.080, 195.471], ["M9", 1353.080, 238.671], ["M9", 1353.080, 281.871], ["M9", 1353.080, 325.071], ["M9", 1353.080, 368.271], ["M9", 1353.080, 411.471], ["M9", 1353.080, 454.671], ["M9", 1353.080, 497.871], ["M9", 1353.080, 541.071], ["M9", 1353.080, 584.271], ["M9", 1353.080, 627.471], ["M9", 1353.080, 670.671], ["M9", 1396.280, 22.671], ["M9", 1396.280, 65.871], ["M9", 1396.280, 109.071], ["M9", 1396.280, 152.271], ["M9", 1396.280, 195.471], ["M9", 1396.280, 238.671], ["M9", 1396.280, 281.871], ["M9", 1396.280, 325.071], ["M9", 1396.280, 368.271], ["M9", 1396.280, 411.471], ["M9", 1396.280, 454.671], ["M9", 1396.280, 497.871], ["M9", 1396.280, 541.071], ["M9", 1396.280, 584.271], ["M9", 1396.280, 627.471], ["M9", 1396.280, 670.671]]
sources.VSS = [["M9", 3.080, 22.671], ["M9", 3.080, 65.871], ["M9", 3.080, 109.071], ["M9", 3.080, 152.271], ["M9", 3.080, 195.471], ["M9", 3.080, 238.671], ["M9", 3.080, 281.871], ["M9", 3.080, 325.071], ["M9", 3.080, 368.271], ["M9", 3.080, 411.471], ["M9", 3.080, 454.671], ["M9", 3.080, 497.871], ["M9", 3.080, 541.071], ["M9", 3.080, 584.271], ["M9", 3.080, 627.471], ["M9", 3.080, 670.671], ["M9", 46.280, 22.671], ["M9", 46.280, 65.871], ["M9", 46.280, 109.071], ["M9", 46.280, 152.271], ["M9", 46.280, 195.471], ["M9", 46.280, 238.671], ["M9", 46.280, 281.871], ["M9", 46.280, 325.071], ["M9", 46.280, 368.271], ["M9", 46.280, 411.471], ["M9", 46.280, 454.671], ["M9", 46.280, 497.871], ["M9", 46.280, 541.071], ["M9", 46.280, 584.271], ["M9", 46.280, 627.471], ["M9", 46.280, 670.671], ["M9", 89.480, 22.671], ["M9", 89.480, 65.871], ["M9", 89.480, 109.071], ["M9", 89.480, 152.271], ["M9", 89.480, 195.471], ["M9", 89.480, 238.671], ["M9", 89.480, 281.871], ["M9", 89.480, 325.071], ["M9", 89.480, 368.271], ["M9", 89.480, 411.471], ["M9", 89.480, 454.671], ["M9", 89.480, 497.871], ["M9", 89.480, 541.071], ["M9", 89.480, 584.271], ["M9", 89.480, 627.471], ["M9", 89.480, 670.671], ["M9", 132.680, 22.671], ["M9", 132.680, 65.871], ["M9", 132.680, 109.071], ["M9", 132.680, 152.271], ["M9", 132.680, 195.471], ["M9", 132.680, 238.671], ["M9", 132.680, 281.871], ["M9", 132.680, 325.071], ["M9", 132.680, 368.271], ["M9", 132.680, 411.471], ["M9", 132.680, 454.671], ["M9", 132.680, 497.871], ["M9", 132.680, 541.071], ["M9", 132.680, 584.271], ["M9", 132.680, 627.471], ["M9", 132.680, 670.671], ["M9", 175.880, 22.671], ["M9", 175.880, 65.871], ["M9", 175.880, 109.071], ["M9", 175.880, 152.271], ["M9", 175.880, 195.471], ["M9", 175.880, 238.671], ["M9", 175.880, 281.871], ["M9", 175.880, 325.071], ["M9", 175.880, 368.271], ["M9", 175.880, 411.471], ["M9", 175.880, 454.671], ["M9", 175.880, 497.871], ["M9", 175.880, 541.071], ["M9", 175.880, 584.271], ["M9", 175.880, 627.471], ["M9", 175.880, 670.671], ["M9", 219.080, 22.671], ["M9", 219.080, 65.871], ["M9", 219.080, 109.071], ["M9", 219.080, 152.271], ["M9", 219.080, 195.471], ["M9", 219.080, 238.671], ["M9", 219.080, 281.871], ["M9", 219.080, 325.071], ["M9", 219.080, 368.271], ["M9", 219.080, 411.471], ["M9", 219.080, 454.671], ["M9", 219.080, 497.871], ["M9", 219.080, 541.071], ["M9", 219.080, 584.271], ["M9", 219.080, 627.471], ["M9", 219.080, 670.671], ["M9", 262.280, 22.671], ["M9", 262.280, 65.871], ["M9", 262.280, 109.071], ["M9", 262.280, 152.271], ["M9", 262.280, 195.471], ["M9", 262.280, 238.671], ["M9", 262.280, 281.871], ["M9", 262.280, 325.071], ["M9", 262.280, 368.271], ["M9", 262.280, 411.471], ["M9", 262.280, 454.671], ["M9", 262.280, 497.871], ["M9", 262.280, 541.071], ["M9", 262.280, 584.271], ["M9", 262.280, 627.471], ["M9", 262.280, 670.671], ["M9", 305.480, 22.671], ["M9", 305.480, 65.871], ["M9", 305.480, 109.071], ["M9", 305.480, 152.271], ["M9", 305.480, 195.471], ["M9", 305.480, 238.671], ["M9", 305.480, 281.871], ["M9", 305.480, 325.071], ["M9", 305.480, 368.271], ["M9", 305.480, 411.471], ["M9", 305.480, 454.671], ["M9", 305.480, 497.871], ["M9", 305.480, 541.071], ["M9", 305.480, 584.271], ["M9", 305.480, 627.471], ["M9", 305.480, 670.671], ["M9", 348.680, 22.671], ["M9", 348.680, 65.871], ["M9", 348.680, 109.071], ["M9", 348.680, 152.271], ["M9", 348.680, 195.471], ["M9", 348.680, 238.671], ["M9", 348.680, 281.871], ["M9", 348.680, 325.071], ["M9", 348.680, 368.271], ["M9", 348.680, 411.471], ["M9", 348.680, 454.671], ["M9", 348.680, 497.871], ["M9", 348.680, 541.071], ["M9", 348.680, 584.271], ["M9", 348.680, 627.471], ["M9", 348.680, 670.671], ["M9", 391.880, 22.671], ["M9", 391.880, 65.871], ["M9", 391.880, 109.071], ["M9", 391.880, 152.271], ["M9", 391.880, 195.471], ["M9", 391.880, 238.671], ["M9", 391.880, 281.871], ["M9", 391.880, 325.071], ["M9", 391.880, 368.271], ["M9", 391.880, 411.471], ["M9", 391.880, 454.671], ["M9", 391.880, 497.871], ["M9", 391.880, 541.071], ["M9", 391.880, 584.271], ["M9", 391.880, 627.471], ["M9", 391.880, 670.671], ["M9", 435.080, 22.671], ["M9", 435.080, 65.871], ["M9", 435.080, 109.071], ["M9", 435.080, 152.271], ["M9", 435.080, 195.471], ["M9", 435.080, 238.671], ["M9", 435.080, 281.871], ["M9", 435.080, 325.071], ["M9", 435.080, 368.271], ["M9", 435.080, 411.471], ["M9", 435.080, 454.671], ["M9", 435.080, 497.871], ["M9", 435.080, 541.071], ["M9", 435.080, 584.271], ["M9", 435.080, 627.471], ["M9", 435.080, 670.671], ["M9", 478.280, 22.671], ["M9", 478.280, 65.871], ["M9", 478.280, 109.071], ["M9", 478.280, 152.271], ["M9", 478.280, 195.471], ["M9", 478.280, 238.671], ["M9", 478.280, 281.871], ["M9", 478.280, 325.071], ["M9", 478.280, 368.271], ["M9", 478.280, 411.471], ["M9", 478.280, 454.671], ["M9", 478.280, 497.871], ["M9", 478.280, 541.071], ["M9", 478.280, 584.271], ["M9", 478.280, 627.471], ["M9", 478.280, 670.671], ["M9", 521.480, 22.671], ["M9", 521.480, 65.871], ["M9", 521.480, 109.071], ["M9", 521.480, 152.271], ["M9", 521.480, 195.471], ["M9", 521.480, 238.671], ["M9", 521.480, 281.871], ["M9", 521.480, 325.071], ["M9", 521.480, 368.271], ["M9", 521.480, 411.471], ["M9", 521.480, 454.671], ["M9", 521.480, 497.871], ["M9", 521.480, 541.071], ["M9", 521.480, 584.271], ["M9", 521.480, 627.471], ["M9", 521.480, 670.671], ["M9", 564.680, 22.671], ["M9", 564.680, 65.871], ["M9", 564.680, 109.071], ["M9", 564.680, 152.271], ["M9", 564.680, 195.471], ["M9", 564.680, 238.671], ["M9", 564.680, 281.871], ["M9", 564.680, 325.071], ["M9", 564.680, 368.271], ["M9", 564.680, 411.471], ["M9", 564.680, 454.671], ["M9", 564.680, 497.871], ["M9", 564.680, 541.071], ["M9", 564.680, 584.271], ["M9", 564.680, 627.471], ["M9", 564.680, 670.671], ["M9", 607.880, 22.671], ["M9", 607.880, 65.871], ["M9", 607.880, 109.071], ["M9", 607.880, 152.271], ["M9", 607.880, 195.471], ["M9", 607.880, 238.671], ["M9", 607.880, 281.871], ["M9", 607.880, 325.071], ["M9", 607.880, 368.271], ["M9", 607.880, 411.471], ["M9", 607.880, 454.671], ["M9", 607.880, 497.871], ["M9", 607.880, 541.071], ["M9", 607.880, 584.271], ["M9", 607.880, 627.471], ["M9", 607.880, 670.671], ["M9", 651.080, 22.671], ["M9", 651.080, 65.871], ["M9", 651.080, 109.071], ["M9", 651.080, 152.271], ["M9", 651.080, 195.471], ["M9", 651.080, 238.671], ["M9", 651.080, 281.871], ["M9", 651.080, 325.071], ["M9", 651.080, 368.271], ["M9", 651.080, 411.471], ["M9", 651.080, 454.671], ["M9", 651.080, 497.871], ["M9", 651.080, 541.071], ["M9", 651.080, 584.271], ["M9", 651.080, 627.471], ["M9", 651.080, 670.671], ["M9", 694.280, 22.671], ["M9", 694.280, 65.871], ["M9", 694.280, 109.071], ["M9", 694.280, 152.271], ["M9", 694.280, 195.471], ["M9", 694.280, 238.671], ["M9", 694.280, 281.871], ["M9", 694.280, 325.071], ["M9", 694.280, 368.271], ["M9", 694.280, 411.471], ["M9", 694.280, 454.671], ["M9", 694.280, 497.871], ["M9", 694.280, 541.071], ["M9", 694.280, 584.271], ["M9", 694.280, 627.471], ["M9", 694.280, 670.671], ["M9", 737.480, 22.671], ["M9", 737.480, 65.871], ["M9", 737.480, 109.071], ["M9", 737.480, 152.271], ["M9", 737.480, 195.471], ["M9", 737.480, 238.671], ["M9", 737.480, 281.871], ["M9", 737.480, 325.071], ["M9", 737.480, 368.271], ["M9", 737.480, 411.471], ["M9", 737.480, 454.671], ["M9", 737.480, 497.871], ["M9", 737.480, 541.071], ["M9", 737.480, 584.271], ["M9", 737.480, 627.471], ["M9", 737.480, 670.671], ["M9", 780.680, 22.671], ["M9", 780.680, 65.871], ["M9", 780.680, 109.071], ["M9", 780.680, 152.271], ["M9", 780.680, 195.471], ["M9", 780.680, 238.671], ["M9", 780.680, 281.871], ["M9", 780.680, 325.071], ["M9", 780.680, 368.271], ["M9", 780.680, 411.471], ["M9", 780.680, 454.671], ["M9", 780.680, 497.871], ["M9", 780.680, 541.071], ["M9", 780.680, 584.271], ["M9", 780.680, 627.471], ["M9", 780.680, 670.671], ["M9", 823.880, 22.671], ["M9", 823.880, 65.871], ["M9", 823.880, 109.071], ["M9", 823.880, 152.271], ["M9", 823.880, 195.471], ["M9", 823.880, 238.671], ["M9", 823.880, 281.871], ["M9", 823.880, 325.071], ["M9", 823.880, 368.271], ["M9", 823.880, 411.471], ["M9", 823.880, 454.671], ["M9", 823.880, 497.871], ["M9", 823.880, 541.071], ["M9", 823.880, 584.271], ["M9", 823.880, 627.471], ["M9", 823.880, 670.671], ["M9", 867.080, 22.671], ["M9", 867.080, 65.871], ["M9", 867.080, 109.071], ["M9", 867.080, 152.271], ["M9", 867.080, 195.471], ["M9", 867.080, 238.671], ["M9", 867.080, 281.871], ["M9", 867.080, 325.071], ["M9", 867.080, 368.271], ["M9", 867.080, 411.471], ["M9", 867.080, 454.671], ["M9", 867.080, 497.871], ["M9", 867.080, 541.071], ["M9", 867.080, 584.271], ["M9", 867.080, 627.471], ["M9", 867.080, 670.671], ["M9", 910.280, 22.671], ["M9", 910.280, 65.871], ["M9", 910.280, 109.071], ["M9", 910.280, 152.271], ["M9", 910.280, 195.471], ["M9", 910.280, 238.671], ["M9", 910.280, 281.871], ["M9", 910.280, 325.071], ["M9", 910.280, 368.271], ["M9", 910.280, 411.471], ["M9", 910.280, 454.671], ["M9", 910.280, 497.871], ["M9", 910.280, 541.071], ["M9", 910.280, 584.271], ["M9", 910.280, 627.471], ["M9", 910.280, 670.671], ["M9", 953.480, 22.671], ["M9", 953.480, 65.871], ["M9", 953.480, 109.071], ["M9", 953.480, 152.271], ["M9", 953.480, 195.471], ["M9", 953.480, 238.671], ["M9", 953.480, 281.871], ["M9", 953.480, 325.071], ["M9", 953.480, 368.271], ["M9", 953.480, 411.471], ["M9", 953.480, 454.671], ["M9", 953.480, 497.871], ["M9", 953.480, 541.071], ["M9", 953.480, 584.271], ["M9", 953.480, 627.471], ["M9", 953.480, 670.671], ["M9", 996.680, 22.671], ["M9", 996.680, 65.871], ["M9", 996.680, 109.071], ["M9", 996.680, 152.271], ["M9", 996.680, 195.471], ["M9", 996.680, 238.671], ["M9", 996.680, 281.871], ["M9", 996.680, 325.071], ["M9", 996.680, 368.271], ["M9", 996.680, 411.471], ["M9", 996.680, 454.671], ["M9", 996.680, 497.871], ["M9", 996.680, 541.071], ["M9", 996.680, 584.271], ["M9", 996.680, 627.471], ["M9", 996.680, 670.671], ["M9", 1039.880, 22.671], ["M9", 1039.880, 65.871], ["M9", 1039.880, 109.071], ["M9", 1039.880, 152.271], ["M9", 1039.880, 195.471], ["M9", 1039.880, 238.671], ["M9", 1039.880, 281.871], ["M9", 1039.880, 325.071], ["M9", 1039.880, 368.271], ["M9", 1039.880, 411.471], ["M9", 1039.880, 454.671], ["M9", 1039.880, 497.871], ["M9", 1039.880, 541.071], ["M9", 1039.880, 584.271], ["M9", 1039.880, 627.471], ["M9", 1039.880, 670.671], ["M9", 1083.080, 22.671], ["M9", 1083.080, 65.871], ["M9", 1083.080, 109.071], ["M9", 1083.080, 152.271], ["M9", 1083.080, 195.471], ["M9", 1083.080, 238.671], ["M9", 1083.080, 281.871], ["M9", 1083.080, 325.071], ["M9", 1083.080, 368.271], ["M9", 1083.080, 411.471], ["M9", 1083.080, 454.671], ["M9", 1083.080, 497.871], ["M9", 1083.080, 541.071], ["M9", 1083.080, 584.271], ["M9", 1083.080, 627.471], ["M9", 1083.080, 670.671], ["M9", 1126.280, 22.671], ["M9", 1126.280, 65.871], ["M9", 1126.280, 109.071], ["M9", 1126.280, 152.271], ["M9", 1126.280, 195.471], ["M9", 1126.280, 238.671], ["M9", 1126.280, 281.871], ["M9", 1126.280, 325.071], ["M9", 1126.280, 368.271], ["M9", 1126.280, 411.471], ["M9", 1126.280, 454.671], ["M9", 1126.280, 497.871], ["M9", 1126.280, 541.071], ["M9", 1126.280, 584.271], ["M9", 1126.280, 627.471], ["M9", 1126.280, 670.671], ["M9", 1169.480, 22.671], ["M9", 1169.480, 65.871], ["M9", 1169.480, 109.071], ["M9", 1169.480, 152.271], ["M9", 1169.480, 195.471], ["M9", 1169.480, 238.671], ["M9", 1169.480, 281.871], ["M9", 1169.480, 325.071], ["M9", 1169.480, 368.271], ["M9", 1169.480, 411.471], ["M9", 1169.480, 454.671], ["M9", 1169.480, 497.871], ["M9", 1169.480, 541.071], ["M9", 1169.480, 584.271], ["M9", 1169.480, 627.471], ["M9", 1169.480, 670.671], ["M9", 1212.680, 22.671], ["M9", 1212.680, 65.871], ["M9", 1212.680, 109.071], ["M9", 1212.680, 152.271], ["M9", 1212.680, 195.471], ["M9", 1212.680, 238.671], ["M9", 1212.680, 281.871], ["M9", 1212.680, 325.071], ["M9", 1212.680, 368.271], ["M9", 1212.680, 411.471], ["M9", 1212.680, 454.671], ["M9", 1212.680, 497.871], ["M9", 1212.680, 541.071], ["M9", 1212.680, 584.271], ["M9", 1212.680, 627.471], ["M9", 1212.680, 670.671], ["M9", 1255.880, 22.671], ["M9", 1255.880, 65.871], ["M9", 1255.880, 109.071], ["M9", 1255.880, 152.271], ["M9", 1255.880, 195.471], ["M9", 1255.880, 238.671], ["M9", 1255.880, 281.871], ["M9", 1255.880, 325.071], ["M9", 1255.880, 368.271], ["M9", 1255.880, 411.471], ["M9", 1255.880, 454.671], ["M9", 1255.880, 497.871], ["M9", 1255.880, 541.071], ["M9", 1255.880, 584.271], ["M9", 1255.880, 627.471], ["M9", 1255.880, 670.671], ["M9", 1299.080, 22.671], ["M9", 1299.080, 65.871], ["M9", 1299.080, 109.071], ["M9", 1299.080, 152.271], ["M9", 1299.080, 195.471], ["M9", 1299.080, 238.671], ["M9", 1299.080, 281.871], ["M9", 1299.080, 325.071], ["M9", 1299.080, 368.271], ["M9", 1299.080, 411.471], ["M9", 1299.080, 454.671], ["M9", 1299.080, 497.871], ["M9", 1299.080, 541.071], ["M9", 1299.080, 584.271], ["M9", 1299.080, 627.471], ["M9", 1299.080, 670.671], ["M9", 1342.280, 22.671], ["M9", 1342.280, 65.871], ["M9", 1342.280, 109.071], ["M9", 1342.280, 152.271], ["M9", 1342.280, 195.471], ["M9", 1342.280, 238.671], ["M9", 1342.280, 281.871], ["M9", 1342.280, 325.071], ["M9", 1342.280, 368.271], ["M9", 1342.280, 411.471], ["M9", 1342.280, 454.671], ["M9", 1342.280, 497.871], ["M9", 1342.280, 541.071], ["M9", 1342.280, 584.271], ["M9", 1342.280, 627.471], ["M9", 1342.280, 670.671], ["M9", 1385.480, 22.671], ["M9", 1385.480, 65.871], ["M9", 1385.480, 109.071], ["M9", 1385.480, 152.271], ["M9", 1385.480, 195.471], ["M9", 1385.480, 238.671], ["M9", 1385.480, 281.871], ["M9", 1385.480, 325.071], ["M9", 1385.480, 368.271], ["M9", 1385.480, 411.471], ["M9", 1385.480, 454.671], ["M9", 1385.480, 497.871], ["M9", 1385.480, 541.071], ["M9", 1385.480, 584.271], ["M9", 1385.480, 627.471], ["M9", 1385.480, 670.671]]

# register ring crossing: a request/acknowledge handshake between ck_ring and ck_core
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_cdc.core_ack", "u_ring_cdc.core_busy", "u_ring_cdc.core_ready", "u_ring_slave.cross_req"]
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
