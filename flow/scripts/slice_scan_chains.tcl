# ==========================================================================
# slice_scan_chains.tcl -- stitch the slice's four scan chains by location
# ==========================================================================

# Run after global placement, so that each chain follows the placed flops.
# The flops are cut into four strips west to east, one a chain. A chain runs
# north through the west half of its strip and back south through the east
# half, in bands of two rows, so that both of its ends lie at the south edge
# with the test pins.
#
# The registers behind one clock gate are stitched one after another. A
# link between two gates' registers takes the skew between their branches,
# and one in nine such links needed hold buffers, against none of the links
# behind one gate (run mbx_slice_cts_5).

set block         [ord::get_db_block]
set chain_count   4
set band          [expr {2 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]

# --------------------------------------------------------------------------
# Scan flops and their places
# --------------------------------------------------------------------------

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend flops [list [expr {([$box xMin] + [$box xMax]) / 2}] \
                        [expr {([$box yMin] + [$box yMax]) / 2}] [$inst getName] $inst]
  }
}
if {[llength $flops] < $chain_count} {
  utl::error FLW 941 "Scan chains: only [llength $flops] scan flops found."
}

# Order of one half strip: bands from south to north (or back), each band
# in turn east or west so that the chain snakes through it
proc slice_snake {flops band northward} {
  set bands {}
  foreach flop $flops {
    dict lappend bands [expr {int([lindex $flop 1] / $band)}] $flop
  }
  set keys [lsort -integer [dict keys $bands]]
  if {!$northward} {
    set keys [lreverse $keys]
  }
  set order {}
  set eastward 1
  foreach key $keys {
    set row [lsort -real -index 0 [lsort -index 2 [dict get $bands $key]]]
    if {!$eastward} {
      set row [lreverse $row]
    }
    lappend order {*}$row
    set eastward [expr {!$eastward}]
  }
  return $order
}

# Groups of the registers behind one clock gate, each in its own order.
# An ungated register is a group of its own.
set groups {}
foreach flop $flops {
  set net  [[[lindex $flop 3] findITerm CLK] getNet]
  set gate ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      set gate [$net getName]
    }
  }
  dict lappend groups [expr {$gate ne "" ? $gate : [lindex $flop 2]}] $flop
}

# One group or part of a group: its centre, its name and its flops
proc slice_part {name flops band} {
  set x 0
  set y 0
  foreach flop $flops {
    set x [expr {$x + [lindex $flop 0]}]
    set y [expr {$y + [lindex $flop 1]}]
  }
  set count [llength $flops]
  return [list [expr {$x / $count}] [expr {$y / $count}] $name [slice_snake $flops $band 1]]
}

proc slice_expand {parts} {
  set order {}
  foreach part $parts {
    lappend order {*}[lindex $part 3]
  }
  return $order
}

# Groups west to east, cut into four chains of equal length. A group at a
# cut is split between the two chains.
set parts {}
dict for {name members} $groups {
  lappend parts [slice_part $name $members $band]
}
set sequence {}
foreach part [lsort -real -index 0 [lsort -index 2 $parts]] {
  foreach flop [lindex $part 3] {
    lappend sequence [list [lindex $part 2] $flop]
  }
}

set total [llength $sequence]
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set first [expr {$chain * $total / $chain_count}]
  set last  [expr {($chain + 1) * $total / $chain_count - 1}]
  set strip {}
  foreach item [lrange $sequence $first $last] {
    dict lappend strip [lindex $item 0] [lindex $item 1]
  }
  set strip_parts {}
  dict for {name members} $strip {
    lappend strip_parts [slice_part $name $members $band]
  }

  # West half north, east half back south, by the parts' centres
  set west {}
  set east {}
  set count 0
  set half [expr {($last - $first + 1) / 2}]
  foreach part [lsort -real -index 0 [lsort -index 2 $strip_parts]] {
    if {$count < $half} {
      lappend west $part
    } else {
      lappend east $part
    }
    incr count [llength [lindex $part 3]]
  }
  lappend chains [concat [slice_expand [slice_snake $west $band 1]] \
                         [slice_expand [slice_snake $east $band 0]]]
}

# --------------------------------------------------------------------------
# Port buffers
# --------------------------------------------------------------------------

# A buffer at the pin of the given port, placed for the detailed placer to
# legalize
proc slice_port_buffer {name bterm buffer_master} {
  set block  [ord::get_db_block]
  set inst   [odb::dbInst_create $block $buffer_master $name]
  set pin    [$bterm getBBox]
  set core   [$block getCoreArea]
  set x [expr {max([$core xMin], min([$core xMax] - [$buffer_master getWidth], [$pin xMin]))}]
  set y [expr {max([$core yMin], min([$core yMax] - [$buffer_master getHeight], [$pin yMin]))}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

# --------------------------------------------------------------------------
# Stitching
# --------------------------------------------------------------------------

for {set chain 0} {$chain < $chain_count} {incr chain} {
  set scan_in  [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    utl::error FLW 942 "Scan chains: no scan_in\[$chain\] or scan_out\[$chain\] port."
  }

  # Chain input: port, buffer, first flop
  set in_net [$scan_in getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $in_net
  }
  set buffer [slice_port_buffer "scan_in${chain}_buffer" $scan_in $buffer_master]
  [$buffer findITerm A] connect $in_net
  set net [odb::dbNet_create $block "scan_chain${chain}_in"]
  [$buffer findITerm Y] connect $net

  foreach flop [lindex $chains $chain] {
    set inst [lindex $flop 3]
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $net
    set net [[$inst findITerm QN] getNet]
  }

  # Chain output: the RTL ties scan_out low until the chains exist, so the
  # tie cell goes and a buffer drives the port from the last flop.
  set out_net [$scan_out getNet]
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      if {![string match TIE* [[$driver getMaster] getName]]} {
        utl::error FLW 943 "Scan chains: scan_out\[$chain\] is driven by [$driver getName], not a tie cell."
      }
      $iterm disconnect
      odb::dbInst_destroy $driver
    }
  }
  set buffer [slice_port_buffer "scan_out${chain}_buffer" $scan_out $buffer_master]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $out_net

  utl::info FLW 940 "Scan chain $chain: [llength [lindex $chains $chain]] flops from scan_in\[$chain\] to scan_out\[$chain\]."
}

# The new buffers need their supplies.
global_connect
