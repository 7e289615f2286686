# ==========================================================================
# mbx_top_spare_trial.toml -- trial metal-only change on a copy of A0
# ==========================================================================

# Judged with -D eco_variant=spare_trial, the copy's flow variant. Only the
# metal may differ from the signed-off A0 database: the cells, their places
# and the fill stay, and the one change is an inverter pair of spares.
include = ["signoff/mbx_top.toml"]
name    = "mbx_top_spare_trial"

[frozen]
start  = "build/mbx_top/results/asap7/mbx_top/eco/6_final.odb"
keep   = ["ports", "logic", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
reason = "a metal-only change uses spare cells already in the base layers"
