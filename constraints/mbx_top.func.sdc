# ==========================================================================
# mbx_top.func.sdc -- functional mode constraints of mbx_top
# ==========================================================================

# --------------------------------------------------------------------------
# Clocks
# --------------------------------------------------------------------------
create_clock -name core_clk -period 1250 [get_ports core_clk]
set_clock_uncertainty -setup 40 [get_clocks core_clk]
set_clock_uncertainty -hold  10 [get_clocks core_clk]

create_clock -name cfg_clk -period 2500 [get_ports cfg_clk]
set_clock_uncertainty -setup 80 [get_clocks cfg_clk]
set_clock_uncertainty -hold  10 [get_clocks cfg_clk]

# --------------------------------------------------------------------------
# Mode
# --------------------------------------------------------------------------
# Scan shift is off in functional mode. The flow's own constraints set
# scan_en_free and leave the pin free, so that repair also sees the shift
# paths at the functional period.
if {![info exists scan_en_free]} {
    set_case_analysis 0 [get_ports scan_en]
}

source constraints/mbx_top.common.sdc

# --------------------------------------------------------------------------
# Core ports and wake, core_clk
# --------------------------------------------------------------------------
set outside [at_mean_arrival core_clk]

set core_inputs [get_ports {
    core*_req_valid core*_req_op[*] core*_req_addr[*] core*_req_data[*] core*_req_mask[*] core*_req_cond[*]
}]
set core_outputs [get_ports {
    core*_req_ready core*_rsp_valid core*_rsp_status[*] core*_rsp_data[*]
}]
set wake_outputs [get_ports {core*_wake_valid core*_wake_slot[*]}]

set_input_delay  {*}$outside -max 500 $core_inputs
set_input_delay  {*}$outside -min 0   $core_inputs
set_output_delay {*}$outside -max 500 $core_outputs
set_output_delay {*}$outside -min 0   $core_outputs
set_output_delay {*}$outside -max 560 $wake_outputs
set_output_delay {*}$outside -min 0   $wake_outputs

# --------------------------------------------------------------------------
# Test ports, core_clk chains
# --------------------------------------------------------------------------
set test_inputs [get_ports {
    scan_en
    scan_in[0]  scan_in[1]  scan_in[2]  scan_in[3]  scan_in[4]  scan_in[5]  scan_in[6]  scan_in[7]
    scan_in[8]  scan_in[9]  scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]
}]
set test_outputs [get_ports {
    scan_out[0]  scan_out[1]  scan_out[2]  scan_out[3]  scan_out[4]  scan_out[5]  scan_out[6]  scan_out[7]
    scan_out[8]  scan_out[9]  scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]
}]

set_input_delay  {*}$outside -max 500 $test_inputs
set_input_delay  {*}$outside -min 0   $test_inputs
set_output_delay {*}$outside -max 500 $test_outputs
set_output_delay {*}$outside -min 0   $test_outputs

# --------------------------------------------------------------------------
# Configuration stream and its scan chain, cfg_clk
# --------------------------------------------------------------------------
set cfg_outside [at_mean_arrival cfg_clk]

set cfg_inputs [get_ports {cfg_in_valid cfg_in_data[*] cfg_out_ready}]
set cfg_outputs [get_ports {cfg_in_ready cfg_out_valid cfg_out_data[*]}]

set_input_delay  {*}$cfg_outside -max 1250 $cfg_inputs
set_input_delay  {*}$cfg_outside -min 0    $cfg_inputs
set_output_delay {*}$cfg_outside -max 1250 $cfg_outputs
set_output_delay {*}$cfg_outside -min 0    $cfg_outputs

set_input_delay  {*}$cfg_outside -max 500 [get_ports {scan_in[16]}]
set_input_delay  {*}$cfg_outside -min 0   [get_ports {scan_in[16]}]
set_output_delay {*}$cfg_outside -max 500 [get_ports {scan_out[16]}]
set_output_delay {*}$cfg_outside -min 0   [get_ports {scan_out[16]}]
