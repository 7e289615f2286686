# ==========================================================================
# mbx_slice.flow.sdc -- slice constraints for implementation
# ==========================================================================

# The flow times both modes at once. scan_en is left free, so that the
# scan paths get hold repair together with the functional paths.

# --------------------------------------------------------------------------
# core_clk
# --------------------------------------------------------------------------

create_clock -name core_clk -period 1250 [get_ports core_clk]
set_clock_uncertainty -setup 40 [get_clocks core_clk]
set_clock_uncertainty -hold  10 [get_clocks core_clk]

# --------------------------------------------------------------------------
# Environment and port budgets
# --------------------------------------------------------------------------

source constraints/mbx_slice.common.sdc
