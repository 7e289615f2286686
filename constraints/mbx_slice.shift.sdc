# ==========================================================================
# mbx_slice.shift.sdc -- slice constraints, scan shift mode
# ==========================================================================

# --------------------------------------------------------------------------
# core_clk
# --------------------------------------------------------------------------

create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 40 [get_clocks core_clk]
set_clock_uncertainty -hold  10 [get_clocks core_clk]

# --------------------------------------------------------------------------
# Test
# --------------------------------------------------------------------------

# Scan shift is on for the whole mode.
set_case_analysis 1 [get_ports scan_en]

# --------------------------------------------------------------------------
# Port environment
# --------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# --------------------------------------------------------------------------
# Derates
# --------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM macros have a typical view only, so they carry twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64 */fakeram7_256x32}]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64 */fakeram7_256x32}]

# --------------------------------------------------------------------------
# core_clk port budgets
# --------------------------------------------------------------------------

# The top's 4.0 ns in shift mode is extended by 1.0 ns for its route to the
# slice pins.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

set_input_delay  {*}$outside -max 5000 [all_inputs -no_clocks]
set_input_delay  {*}$outside -min 0    [all_inputs -no_clocks]
set_output_delay {*}$outside -max 5000 [all_outputs]
set_output_delay {*}$outside -min 0    [all_outputs]
