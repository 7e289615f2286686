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
# Port budgets
# --------------------------------------------------------------------------

# Link data and command ports are register to pin at the slice edge, and the
# top gives each wire between a slice and the band a whole cycle. The slice
# keeps 250 ps of the 1250 ps period for its edge register and the wire to
# its pin, so 1000 ps lies outside. The link valids, the credits, slice_id and
# core_rst_n enter logic before their first register (receive FIFO count,
# credit counter, target compare, reset terms of every register), so they
# keep 500 ps inside and 750 ps outside. Core ports face the cores, whose
# budget at the top is 500 ps (560 ps for wake). The top's wire from its port
# to the slice pin is under 20 um and is given 50 ps, so the slice sees 550 ps
# and 610 ps.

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

# Links, commands and reset
set link_inputs [get_ports {hreq_flit[*] xupd_flit[*] cmd_valid cmd_op[*] cmd_target[*] cmd_line[*] cmd_arg[*]}]
set_input_delay {*}$outside -max 1000 $link_inputs
set_input_delay {*}$outside -min 0    $link_inputs

set control_inputs [get_ports {hreq_valid xupd_valid xreq_credit hupd_credit slice_id[*] core_rst_n}]
set_input_delay {*}$outside -max 750 $control_inputs
set_input_delay {*}$outside -min 0   $control_inputs

set link_outputs [get_ports {xreq_valid xreq_flit[*] hreq_credit hupd_valid hupd_flit[*] hupd_dest[*] xupd_credit
                             cmd_rsp_valid cmd_rsp_code[*] cmd_rsp_data[*] cmd_ready}]
set_output_delay {*}$outside -max 1000 $link_outputs
set_output_delay {*}$outside -min 0    $link_outputs

# Test
# Test ports carry no functional traffic and get their budget in the shift
# constraints. Zero delay here gives the scan enable tree a whole cycle
# wherever scan_en is left free.
set_input_delay  {*}$outside 0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$outside 0 [get_ports {scan_out[*]}]
