# ==========================================================================
# mbx_top.toml -- sign-off configuration of the top level
# ==========================================================================

include = "signoff/mbx_top.limits.toml"
design  = "design.json"
patience = 4

[files]
synth = "build/mbx_top/results/asap7/mbx_top/base/1_synth.v"
odb   = "build/mbx_top/results/asap7/mbx_top/base/6_final.odb"
gds   = "build/mbx_top/results/asap7/mbx_top/base/6_final.gds"

[[mode]]
name = "func"
sdc  = "constraints/mbx_top.func.sdc"

[[mode]]
name = "shift"
sdc  = "constraints/mbx_top.shift.sdc"

[[macro]]
name  = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[macro]]
name  = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.v"]

[[macro]]
name  = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.v"]
