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
[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

# TSV field: a black box whose views are generated from the TSV map
[[macro]]
name = "tdp_tsv_field"
lef = "build/tsv/tdp_tsv_field.lef"
lib = { slow = "build/tsv/tdp_tsv_field_slow.lib", typical = "build/tsv/tdp_tsv_field_typical.lib", fast = "build/tsv/tdp_tsv_field_fast.lib" }
model = ["sim/tdp_tsv_pkg.sv", "sim/tdp_tsv_field.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"
