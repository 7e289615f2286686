# Baikal-MBX slice partition: limits from the specification

kind  = "block"
kit   = "asap7"
cells = 48000                  # twice the planned 24,000 cells

[limits]
ir_drop_pct = 1.0              # the slice's share of the block's 3% static drop

[routing]
top_layer        = "M6"
top_supply_layer = "M6"

[power]
macro_mw = { fakeram_256x64 = 3.0, fakeram7_128x64 = 1.5, fakeram7_256x32 = 1.5 }

[[timing.clock]]
name           = ["core_clk"]
modes          = ["func"]
period_ns      = 1.25
uncertainty_ns = [0.010, 0.040]

[[timing.clock]]
name           = ["core_clk"]
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.010, 0.040]
