# ==========================================================================
# post_cts.tcl -- scan_en leaves, port budgets, then timing repair
# ==========================================================================

set block [ord::get_db_block]

# --------------------------------------------------------------------------
# scan_en leaf nets
# --------------------------------------------------------------------------

# Placement repair leaves scan_en with leaf nets of up to 78 enables over
# 30 to 68 um, which the placement estimate passes and the routed wire
# fails by 30 ps (run mbx_slice_route_1). Every leaf net of more than 16
# enables is cut into compact groups, each behind its own BUFx6f.
# split_sinks and group_centre come from slice_cts.tcl, sourced earlier in
# this session.
set enable_limit  16
set enable_buffer [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L]

set nets  [list [[$block findBTerm scan_en] getNet]]
set added 0
while {[llength $nets]} {
  set net  [lindex $nets 0]
  set nets [lrange $nets 1 end]
  set enables {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      lappend nets [[$inst findITerm Y] getNet]
    } else {
      lassign [$iterm getAvgXY] found x y
      lappend enables [list $iterm $x $y]
    }
  }
  if {[llength $enables] <= $enable_limit} {
    continue
  }

  foreach group [split_sinks $enables $enable_limit] {
    incr added
    set buffer [odb::dbInst_create $block $enable_buffer "scan_enable_split_$added"]
    set leaf   [odb::dbNet_create $block "scan_enable_split_$added"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $leaf
    foreach sink $group {
      set iterm [lindex $sink 0]
      $iterm disconnect
      $iterm connect $leaf
    }
    $buffer setLocation {*}[group_centre $group]
    $buffer setPlacementStatus PLACED
  }
}
utl::info FLW 955 "scan_en: $added leaf buffers added for groups of up to $enable_limit."
detailed_placement

# --------------------------------------------------------------------------
# Port budgets and repair
# --------------------------------------------------------------------------

# The port delays count from the mean clock arrival at the registers, which
# exists only once the tree is built, so the constraints are read again here.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Setup is repaired with 10 ps in hand. Detailed placement and a fresh
# reading of the port budgets took up to 5 ps from a repair to zero, on
# scan_en into the clock gates' test enables.
repair_timing_helper -setup_margin 10
detailed_placement
check_placement -verbose
estimate_parasitics -placement
