# ==========================================================================
# mbx_top.common.sdc -- drivers, derates and crossings of mbx_top
# ==========================================================================

# --------------------------------------------------------------------------
# Port drivers and loads
# --------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4.0 [all_outputs]

# --------------------------------------------------------------------------
# On-chip variation
# --------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The 10% derate of the typical-only SRAM views is applied inside the slice,
# whose own views have slow and fast corners. No top instance has a
# typical-only view.

# --------------------------------------------------------------------------
# Port budgets count from the mean register clock arrival
# --------------------------------------------------------------------------
source /opt/signoff/sdc.tcl

# --------------------------------------------------------------------------
# Crossing between cfg_clk and core_clk
# --------------------------------------------------------------------------
# The configuration handshake holds its data and synchronizes request and
# acknowledge, so each crossing wire needs only a bound of one core_clk period.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks core_clk]
# The two clocks are asynchronous, so a hold check between them is meaningless.
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks core_clk]
# Same handshake in the other direction, acknowledge and response data.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks cfg_clk]
# Asynchronous clocks, so no hold relation exists.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks cfg_clk]

# --------------------------------------------------------------------------
# Reset inputs
# --------------------------------------------------------------------------
# core_rst_n is asynchronous at the pin and enters a two-flop synchronizer,
# so it is bounded to one core_clk period instead of a port budget.
set_max_delay 1250 -ignore_clock_latency -from [get_ports core_rst_n]
# No hold relation to any clock exists at an asynchronous pin.
set_false_path -hold -from [get_ports core_rst_n]
# cfg_rst_n enters its own two-flop synchronizer in the cfg_clk domain.
set_max_delay 1250 -ignore_clock_latency -from [get_ports cfg_rst_n]
# Asynchronous pin, so no hold relation exists.
set_false_path -hold -from [get_ports cfg_rst_n]
