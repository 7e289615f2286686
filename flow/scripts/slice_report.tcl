# ==========================================================================
# slice_report.tcl -- slice timing, clock tree, link paths and congestion
# ==========================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(REPORT_ODB)

# With a built tree the port delays count from the registers' mean arrival.
set propagated [expr {[info exists ::env(REPORT_PROPAGATED)] && $::env(REPORT_PROPAGATED)}]
if {$propagated} {
  set ::clock_tree_built 1
}
read_sdc $::env(REPORT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
if {$propagated} {
  set_wire_rc -clock -layer M5
}
estimate_parasitics -placement

set block [ord::get_db_block]

# --------------------------------------------------------------------------
# Summary at the slow corner
# --------------------------------------------------------------------------

set cells 0
set area  0.0
set dbu   [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER}} {
    continue
  }
  incr cells
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

puts "FIGURE setup_wns_ps [format %.1f [expr {min(0.0, [sta::worst_slack -max])}]]"
puts "FIGURE setup_tns_ps [format %.1f [sta::total_negative_slack -max]]"
puts "FIGURE hold_worst_ps [format %.1f [sta::worst_slack -min]]"
puts "FIGURE cells $cells"
puts "FIGURE area_um2 [format %.0f $area]"

# --------------------------------------------------------------------------
# Clock insertion and skew
# --------------------------------------------------------------------------

# Latency of every register clock pin, midway between early and late, as
# the port budgets measure it. Macro clock pins are listed apart.
if {$propagated} {
  lassign [::clock_arrival::measure core_clk] name pins means
  set spread {}
  dict for {pin corners} $pins {
    dict for {corner time} $corners {
      dict lappend spread $corner [sta::time_sta_ui $time]
    }
  }
  dict for {corner times} $spread {
    set low  [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    set mean [sta::time_sta_ui [dict get $means $corner]]
    puts [format "FIGURE insertion_%s_ps min %.1f mean %.1f max %.1f skew %.1f sinks %d" \
      $corner $low $mean $high [expr {$high - $low}] [llength $times]]
  }
  foreach pin [get_pins */u_macro/clk] {
    dict for {clock corners} [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] {
      dict for {corner time} $corners {
        puts [format "  macro clock %-50s %s %.1f ps" [get_full_name $pin] $corner [sta::time_sta_ui $time]]
      }
    }
  }
  report_clock_skew -setup -digits 1
  report_clock_skew -hold -digits 1
}

# --------------------------------------------------------------------------
# Worst paths
# --------------------------------------------------------------------------

report_checks -path_delay max -corner slow -group_path_count 3 -fields {fanout slew cap} -digits 1
report_checks -path_delay min -group_path_count 3 -digits 1

# Endpoints that fail, grouped by where their worst path starts
set failing [sta::find_timing_paths -path_delay max -corner slow -group_path_count 2000 \
  -endpoint_path_count 1 -slack_max 0.0]
set sources {}
foreach path $failing {
  set start [get_property $path startpoint]
  if {[get_property $start is_port]} {
    set source "port [get_full_name $start]"
  } else {
    set source "register in [lindex [split [get_full_name $start] /] 0]"
  }
  dict incr sources $source
}
puts "Failing endpoints by startpoint at the slow corner:"
foreach {source count} [lsort -stride 2 -index 1 -integer -decreasing $sources] {
  puts [format "  %-50s %5d" $source $count]
}

# --------------------------------------------------------------------------
# Link and command ends
# --------------------------------------------------------------------------

# Each link register drives its pin with no logic between, so these paths
# show the wire and buffers from the register to the slice edge.
foreach group {
  {xreq_valid xreq_flit[*]}
  {hupd_valid hupd_flit[*] hupd_dest[*]}
  {hreq_credit xupd_credit}
  {cmd_rsp_valid cmd_rsp_code[*] cmd_rsp_data[*] cmd_ready}
} {
  report_checks -path_delay max -corner slow -to [get_ports $group] -fields {fanout cap} -digits 1 \
    -format end
  report_checks -path_delay max -corner slow -to [get_ports $group] -digits 1
}

foreach group {
  {hreq_valid hreq_flit[*]}
  {xupd_valid xupd_flit[*]}
  {xreq_credit hupd_credit}
  {cmd_valid cmd_op[*] cmd_target[*] cmd_line[*] cmd_arg[*]}
  {slice_id[*]}
  {core_rst_n}
  {scan_en}
} {
  report_checks -path_delay max -corner slow -from [get_ports $group] -digits 1
}

# --------------------------------------------------------------------------
# Congestion
# --------------------------------------------------------------------------

if {[info exists ::env(REPORT_ROUTE)] && $::env(REPORT_ROUTE)} {
  source $::env(PLATFORM_DIR)/fastroute.tcl
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  global_route -allow_congestion -congestion_report_file $::env(REPORT_DIR)/congestion.rpt -verbose
}
