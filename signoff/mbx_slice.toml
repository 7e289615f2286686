# ==========================================================================
# mbx_slice.toml -- sign-off configuration of the slice partition
# ==========================================================================

include = "signoff/mbx_slice.limits.toml"
design  = "designs/mbx_slice.json"

[files]
synth = "build/mbx_slice/results/asap7/mbx_slice/base/1_synth.v"
odb   = "build/mbx_slice/results/asap7/mbx_slice/base/6_final.odb"
gds   = "build/mbx_slice/results/asap7/mbx_slice/base/6_final.gds"

[[mode]]
name = "func"
sdc  = "constraints/mbx_slice.func.sdc"

[[mode]]
name = "shift"
sdc  = "constraints/mbx_slice.shift.sdc"

[[macro]]
name  = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[macro]]
name  = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.v"]

[[macro]]
name  = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.v"]
