# ==========================================================================
# mbx_slice.func.sdc -- slice constraints, functional mode
# ==========================================================================

# --------------------------------------------------------------------------
# core_clk
# --------------------------------------------------------------------------

create_clock -name core_clk -period 1250 [get_ports core_clk]
set_clock_uncertainty -setup 40 [get_clocks core_clk]
set_clock_uncertainty -hold  10 [get_clocks core_clk]

# --------------------------------------------------------------------------
# Test
# --------------------------------------------------------------------------

# Scan shift is off in functional mode.
set_case_analysis 0 [get_ports scan_en]

# --------------------------------------------------------------------------
# Environment and port budgets
# --------------------------------------------------------------------------

source constraints/mbx_slice.common.sdc
