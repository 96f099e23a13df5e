# tdp_channel sign-off configuration
include = "signoff/tdp_channel.limits.toml"
design = "designs/tdp_channel.json"

[files]
synth = "build/tdp_channel/synth/tdp_channel.v"
def = "build/tdp_channel/final/tdp_channel.def"
gds = "build/tdp_channel/final/tdp_channel.gds"

[[mode]]
name = "func"
sdc = ["constraints/tdp_channel.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tdp_channel.shift.sdc"]

# staging SRAM: the kit ships an empty stub, so the project's model stands in
# PHY side: the top's port stage flop and up to 930 um of spine wire, 710 ps
[[timing.port]]
name = "phy_*"
modes = ["func"]
input_ns = [0.0, 0.710]
output_ns = [0.0, 0.710]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# slot, register, lane-test, error and reset ports meet spine flops of the top
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.300]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# scan shift at 10 ns
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

# TSV field: a black box whose views are generated from the TSV map
[[macro]]
name = "tdp_tsv_field"
lef = "build/tsv/tdp_tsv_field.lef"
lib = { slow = "build/tsv/tdp_tsv_field_slow.lib", typical = "build/tsv/tdp_tsv_field_typical.lib", fast = "build/tsv/tdp_tsv_field_fast.lib" }
model = ["sim/tdp_tsv_pkg.sv", "sim/tdp_tsv_field.sv"]

# The repair select words (RSEL, WSEL) pack a 6-bit select into bits [8i+5:8i]
# of each byte, and UNREP takes bits [8:0], so no register reads bits 6 and 7
# of the upper three bytes.
[[allow]]
what = "unread_input"
names = ["reg_wdata[14]", "reg_wdata[15]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "bits 6 and 7 of bytes 1 to 3 are reserved in the repair select and UNREP words, which no register reads"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"
