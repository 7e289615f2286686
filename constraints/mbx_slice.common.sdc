# ==========================================================================
# mbx_slice.common.sdc -- slice environment and functional port budgets
# ==========================================================================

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

# The delays are the time outside the slice. The link and command ends sit
# at the band edge and keep 250 ps of the cycle inside, so the top's wire to
# the band gets 1000 ps. A core port crosses only the top's margin, which is
# given 50 ps of the cores' 500 ps (560 ps for wake).
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# Core port
set core_inputs [get_ports {req_valid req_op[*] req_addr[*] req_data[*] req_mask[*] req_cond[*]}]
set_input_delay {*}$outside -max 550 $core_inputs
set_input_delay {*}$outside -min 0   $core_inputs

set core_outputs [get_ports {req_ready rsp_valid rsp_status[*] rsp_data[*]}]
set_output_delay {*}$outside -max 550 $core_outputs
set_output_delay {*}$outside -min 0   $core_outputs

set wake_outputs [get_ports {wake_valid wake_slot[*]}]
set_output_delay {*}$outside -max 610 $wake_outputs
set_output_delay {*}$outside -min 0   $wake_outputs

# Links
set link_inputs [get_ports {xreq_credit hreq_valid hreq_flit[*] hupd_credit xupd_valid xupd_flit[*]}]
set_input_delay {*}$outside -max 1000 $link_inputs
set_input_delay {*}$outside -min 0    $link_inputs

set link_outputs [get_ports {xreq_valid xreq_flit[*] hreq_credit hupd_valid hupd_flit[*] hupd_dest[*] xupd_credit}]
set_output_delay {*}$outside -max 1000 $link_outputs
set_output_delay {*}$outside -min 0    $link_outputs

# Commands, slice number and reset
set command_inputs [get_ports {cmd_valid cmd_op[*] cmd_target[*] cmd_line[*] cmd_arg[*] slice_id[*] core_rst_n}]
set_input_delay {*}$outside -max 1000 $command_inputs
set_input_delay {*}$outside -min 0    $command_inputs

set command_outputs [get_ports {cmd_rsp_valid cmd_rsp_code[*] cmd_rsp_data[*] cmd_ready}]
set_output_delay {*}$outside -max 1000 $command_outputs
set_output_delay {*}$outside -min 0    $command_outputs

# Test
# scan_en fans out to every scan flop and clock gate, so its tree keeps
# 400 ps inside the slice.
set_input_delay {*}$outside -max 850 [get_ports scan_en]
set_input_delay {*}$outside -min 0   [get_ports scan_en]

set_input_delay  {*}$outside -max 1000 [get_ports {scan_in[*]}]
set_input_delay  {*}$outside -min 0    [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 1000 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0    [get_ports {scan_out[*]}]
