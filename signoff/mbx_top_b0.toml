# ==========================================================================
# mbx_top_b0.toml -- sign-off configuration of the B0 top
# ==========================================================================

# B0 is held to the top's locked limits. Its feed points are its own, since
# the bumps over the narrower die stand on the B0 grid's M9 straps.
include = ["signoff/mbx_top.limits.toml", "signoff/mbx_top_b0.power.toml"]
design  = "design.json"
patience = 4

# The slices are A0's, with the same views and GDS.
[vars]
slice_views = "build/mbx_slice/views"
eco_variant = "eco"            # ECO round 1; -D eco_variant=eco2 judges a second round

[files]
synth = "build/mbx_top_b0/results/asap7/mbx_top/base/1_2_yosys.v"
odb   = "build/mbx_top_b0/results/asap7/mbx_top/$eco_variant/6_final.odb"
gds   = "build/mbx_top_b0/results/asap7/mbx_top/$eco_variant/6_final.gds"

[[mode]]
name = "func"
sdc  = "constraints/mbx_top.func.sdc"

[[mode]]
name = "shift"
sdc  = "constraints/mbx_top.shift.sdc"

# --------------------------------------------------------------------------
# Hardened slice and the SRAMs inside it
# --------------------------------------------------------------------------
[[macro]]
name = "mbx_slice"
lef  = "$slice_views/mbx_slice.lef"
gds  = "build/mbx_slice/results/asap7/mbx_slice/base/6_final.gds"
lib  = { slow = "$slice_views/mbx_slice_slow.lib", typical = "$slice_views/mbx_slice_typical.lib", fast = "$slice_views/mbx_slice_fast.lib" }

[[macro]]
name  = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[macro]]
name  = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.v"]

[[macro]]
name  = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.v"]

# --------------------------------------------------------------------------
# Scan
# --------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the top's flops become scan flops and join the chains after synthesis"

# --------------------------------------------------------------------------
# Configuration word bits without a field
# --------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["cfg_in_data[27]", "cfg_in_data[23]", "cfg_in_data[22]", "cfg_in_data[21]", "cfg_in_data[20]", "cfg_in_data[19]", "cfg_in_data[18]", "cfg_in_data[17]", "cfg_in_data[16]", "cfg_in_data[15]", "cfg_in_data[14]", "cfg_in_data[13]", "cfg_in_data[12]"]
reason = "the command word has fields only in bits 31:28, 26:24 and 11:0, and the interface states that the other bits are ignored (interface 5.1)"

[[allow]]
what   = "constant_output"
names  = ["cfg_out_data[27]", "cfg_out_data[26]", "cfg_out_data[23]"]
reason = "the response word has no field in bits 27:26 and 23, which the interface states are zero (interface 5.2)"

# --------------------------------------------------------------------------
# Clock-domain crossings
# --------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_cfg_decoder.cmd_request", "u_cmd_sequencer.cmd_acknowledge", "u_cmd_sequencer.core_idle", "u_cmd_sequencer.core_reset_seen"]
reason = "request and acknowledge of the configuration handshake and the sequencer's idle and reset flags, each through a two-flop mbx_sync in the receiving domain"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n"]
to     = ["u_core_reset_cfg_sync.stage1_q", "u_core_reset_sync.stage1_q"]
modes  = ["func"]
reason = "asynchronous core reset, synchronized in each domain by mbx_reset_sync before it reaches any other register"

[[crossing]]
scheme = "reset"
from   = ["cfg_rst_n"]
to     = ["u_cfg_reset_core_sync.stage1_q", "u_cfg_reset_sync.stage1_q"]
modes  = ["func"]
reason = "asynchronous configuration reset, synchronized in each domain by mbx_reset_sync before it reaches any other register"

[[crossing]]
scheme = "qualified"
from   = ["u_cfg_decoder.cmd_op", "u_cfg_decoder.cmd_line", "u_cfg_decoder.cmd_slice"]
reason = "command fields held by the decoder from the request until the acknowledge returns; the sequencer loads them on the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_cmd_sequencer.rsp_slot", "u_cmd_sequencer.rsp_mask", "u_cmd_sequencer.rsp_drops", "u_cmd_sequencer.rsp_code"]
reason = "response fields held by the sequencer with its acknowledge until the next request; the decoder loads them on the synchronized acknowledge"
