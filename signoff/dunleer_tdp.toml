# dunleer_tdp sign-off configuration
include = "signoff/dunleer_tdp.limits.toml"
design = "designs/dunleer_tdp.json"

[files]
synth = "build/dunleer_tdp/synth/dunleer_tdp.v"
def = "build/dunleer_tdp/final/dunleer_tdp.def"
gds = "build/dunleer_tdp/final/dunleer_tdp.gds"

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
lib = { slow = "build/tdp_channel/views/tdp_channel_slow.lib", typical = "build/tdp_channel/views/tdp_channel_typical.lib", fast = "build/tdp_channel/views/tdp_channel_fast.lib" }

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
