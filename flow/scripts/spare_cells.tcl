# ==========================================================================
# spare_cells.tcl -- spare-cell clusters for metal-only changes
# ==========================================================================

# Sourced after global placement and the scan chains, so that the spares
# are on no chain. Each cluster stands at a point of a regular grid over the
# rows, moved to the nearest spot that is clear of the macros' and slices'
# halos, the pin rows along the core's edges and the clock trunk. Every
# input is tied low by the cluster's own TIELO, every output is open, and
# the flop's clock and scan pins are tied too, so that the spares load no
# clock and switch nothing. The cluster's TIEHI is itself a spare.
#
# Gates and tie cells are dont_touch, so that repair never sizes or removes
# them. The flops stay free: the tree builder stops on a dont_touch flop
# (ODB-0370), and a flop with a constant clock is no sink of it anyway.

# SPARE_CELLS = 0 builds a level without spares, for comparison.
if {[info exists ::env(SPARE_CELLS)] && !$::env(SPARE_CELLS)} {
  utl::info FLW 1006 "Spare cells: none, since SPARE_CELLS is 0."
  return
}

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set spare_suffix _ASAP7_75t_R

proc spare_um {value} {
  return [expr {round($value * [[ord::get_db_block] getDefUnits])}]
}

# --------------------------------------------------------------------------
# Settings
# --------------------------------------------------------------------------

lassign $::env(SPARE_PITCH) pitch_x_um pitch_y_um
set pitch_x   [spare_um $pitch_x_um]
set pitch_y   [spare_um $pitch_y_um]
set clearance [spare_um $::env(SPARE_CLEARANCE)]
set edge      [spare_um $::env(SPARE_EDGE_CLEARANCE)]
set kinds       $::env(SPARE_CLUSTER)
set small_kinds [expr {[info exists ::env(SPARE_SMALL_CLUSTER)] ? $::env(SPARE_SMALL_CLUSTER) : $kinds}]
set small_region_name [expr {[info exists ::env(SPARE_SMALL_REGION)] ? $::env(SPARE_SMALL_REGION) : ""}]
set trunk_clearance [expr {[info exists ::env(SPARE_TRUNK_CLEARANCE)] ? [spare_um $::env(SPARE_TRUNK_CLEARANCE)] : 0}]
set area_limit  $::env(SPARE_AREA_LIMIT)

set site_width  [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height  [[[lindex [$block getRows] 0] getSite] getHeight]

foreach kind [concat $kinds $small_kinds TIELOx1 TIEHIx1] {
  if {[[ord::get_db] findMaster $kind$spare_suffix] eq "NULL"} {
    utl::error FLW 1001 "Spare cells: no master $kind$spare_suffix."
  }
}

# --------------------------------------------------------------------------
# Keep-outs
# --------------------------------------------------------------------------

# Macros and slices with their halos
set keepouts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend keepouts [list [expr {[$box xMin] - $clearance}] [expr {[$box yMin] - $clearance}] \
                           [expr {[$box xMax] + $clearance}] [expr {[$box yMax] + $clearance}]]
  }
}

# Clock trunk of the top: the east run along the centre line of the band
# and the verticals of the H-tree's columns, as the trunk script draws them
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "mbx_slice"} {
    lappend slices $inst
  }
}
if {[llength $slices] > 0} {
  set south_top    {}
  set north_bottom {}
  set columns      {}
  foreach inst $slices {
    set box [$inst getBBox]
    if {[$box yMin] < [[$block getDieArea] yCenter]} {
      lappend south_top [$box yMax]
    } else {
      lappend north_bottom [$box yMin]
    }
    set pin_box [[$inst findITerm core_clk] getBBox]
    dict set columns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] 1
  }
  set centre_y [expr {([tcl::mathfunc::max {*}$south_top] + [tcl::mathfunc::min {*}$north_bottom]) / 2}]
  set column_xs [lsort -integer [dict keys $columns]]
}
if {$trunk_clearance > 0 && [llength $slices] > 0} {
  set die [$block getDieArea]
  lappend keepouts [list [$die xMin] [expr {$centre_y - $trunk_clearance}] \
                         [$die xMax] [expr {$centre_y + $trunk_clearance}]]
  foreach column_x $column_xs {
    lappend keepouts [list [expr {$column_x - $trunk_clearance}] [$die yMin] \
                           [expr {$column_x + $trunk_clearance}] [$die yMax]]
  }
}

# Region that takes the small cluster, such as the crossbars' region
set small_box {}
if {$small_region_name ne ""} {
  set region [$block findRegion $small_region_name]
  if {$region eq "NULL"} {
    utl::error FLW 1002 "Spare cells: no region $small_region_name."
  }
  set box [lindex [$region getBoundaries] 0]
  set small_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc spare_overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

# --------------------------------------------------------------------------
# Rows and the grid
# --------------------------------------------------------------------------

# Row spans, by the row's lower edge
set rows {}
set rows_x0 {}
set rows_y0 {}
set rows_x1 {}
set rows_y1 {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
  lappend rows_x0 [$box xMin]
  lappend rows_y0 [$box yMin]
  lappend rows_x1 [$box xMax]
  lappend rows_y1 [$box yMax]
}
set area_x0 [expr {[tcl::mathfunc::min {*}$rows_x0] + $edge}]
set area_y0 [expr {[tcl::mathfunc::min {*}$rows_y0] + $edge}]
set area_x1 [expr {[tcl::mathfunc::max {*}$rows_x1] - $edge}]
set area_y1 [expr {[tcl::mathfunc::max {*}$rows_y1] - $edge}]

# At the top the grid covers the band between the slice rows only
if {[llength $slices] > 0} {
  set area_y0 [tcl::mathfunc::max {*}$south_top]
  set area_y1 [tcl::mathfunc::min {*}$north_bottom]
}

# A row at y that covers x0 to x1, or an empty list
proc spare_row {rows y x0 x1} {
  if {![dict exists $rows $y]} {
    return {}
  }
  foreach span [dict get $rows $y] {
    lassign $span low high orient
    if {$low <= $x0 && $x1 <= $high} {
      return $span
    }
  }
  return {}
}

# Cells of a cluster in two rows of about equal width
proc spare_layout {kinds suffix} {
  set widths {}
  set total 0
  foreach kind [concat $kinds TIELOx1 TIEHIx1] {
    set width [[[ord::get_db] findMaster $kind$suffix] getWidth]
    lappend widths [list $kind $width]
    incr total $width
  }
  set lower {}
  set upper {}
  set lower_width 0
  set upper_width 0
  foreach entry [lsort -integer -decreasing -index 1 $widths] {
    if {$lower_width <= $upper_width} {
      lappend lower $entry
      incr lower_width [lindex $entry 1]
    } else {
      lappend upper $entry
      incr upper_width [lindex $entry 1]
    }
  }
  return [list $lower $upper [expr {max($lower_width, $upper_width)}]]
}

# --------------------------------------------------------------------------
# Cluster places
# --------------------------------------------------------------------------

set columns_count [expr {max(1, round(double($area_x1 - $area_x0) / $pitch_x))}]
set rows_count    [expr {max(1, round(double($area_y1 - $area_y0) / $pitch_y))}]
set step_x [expr {($area_x1 - $area_x0) / double($columns_count)}]
set step_y [expr {($area_y1 - $area_y0) / double($rows_count)}]

set clusters {}
set skipped  {}
for {set row_index 0} {$row_index < $rows_count} {incr row_index} {
  for {set column_index 0} {$column_index < $columns_count} {incr column_index} {
    set grid_x [expr {round($area_x0 + ($column_index + 0.5) * $step_x)}]
    set grid_y [expr {round($area_y0 + ($row_index + 0.5) * $step_y)}]
    set small [expr {$small_box ne "" && [spare_overlaps [list $grid_x $grid_y [expr {$grid_x + 1}] [expr {$grid_y + 1}]] $small_box]}]
    set cluster_kinds [expr {$small ? $small_kinds : $kinds}]
    lassign [spare_layout $cluster_kinds $spare_suffix] lower upper width
    set width [expr {($width / $site_width + 1) * $site_width}]

    # Nearest clear spot within half a pitch, by rows and sites
    set best {}
    set best_distance {}
    foreach y [lsort -integer [dict keys $rows]] {
      set dy [expr {abs($y + $row_height - $grid_y)}]
      if {$dy > $pitch_y / 2 || $y < $area_y0 || $y + 2 * $row_height > $area_y1} {
        continue
      }
      foreach span [dict get $rows $y] {
        lassign $span low high orient
        set first [expr {max($low, $area_x0, $grid_x - $pitch_x / 2 - $width / 2)}]
        set last  [expr {min($high, $area_x1, $grid_x + $pitch_x / 2 + $width / 2) - $width}]
        set first [expr {$low + (($first - $low + $site_width - 1) / $site_width) * $site_width}]
        for {set x $first} {$x <= $last} {incr x [expr {2 * $site_width}]} {
          set distance [expr {hypot($x + $width / 2 - $grid_x, $dy)}]
          if {$best_distance ne "" && $distance >= $best_distance} {
            continue
          }
          if {[spare_row $rows [expr {$y + $row_height}] $x [expr {$x + $width}]] eq ""} {
            continue
          }
          set box [list $x $y [expr {$x + $width}] [expr {$y + 2 * $row_height}]]
          set clear 1
          foreach keepout $keepouts {
            if {[spare_overlaps $box $keepout]} {
              set clear 0
              break
            }
          }
          if {$clear} {
            set best [list $x $y]
            set best_distance $distance
          }
        }
      }
    }
    set name [format "spare_c%02d_r%d" $column_index $row_index]
    if {$best eq ""} {
      lappend skipped $name
      continue
    }
    lappend clusters [list $name {*}$best $lower $upper]
  }
}

# --------------------------------------------------------------------------
# Cells and ties
# --------------------------------------------------------------------------

set total_area 0.0
set held       {}
set cell_count 0
set kind_counts {}
foreach cluster $clusters {
  lassign $cluster name x y lower upper
  set low_net [odb::dbNet_create $block ${name}_tielo]
  $low_net setSigType SIGNAL
  set index 0
  foreach cells [list $lower $upper] cell_y [list $y [expr {$y + $row_height}]] {
    set orient [lindex [spare_row $rows $cell_y $x [expr {$x + 1}]] 2]
    set cell_x $x
    foreach entry $cells {
      lassign $entry kind width
      set master [[ord::get_db] findMaster $kind$spare_suffix]
      set inst [odb::dbInst_create $block $master [format "%s_%s_%d" $name [string tolower $kind] $index]]
      $inst setOrient $orient
      $inst setLocation $cell_x $cell_y
      $inst setPlacementStatus PLACED
      incr cell_x $width
      incr index
      incr cell_count
      dict incr kind_counts $kind
      set total_area [expr {$total_area + double($width) * [$master getHeight] / ($dbu * $dbu)}]

      # Inputs to the cluster's TIELO, the TIELO's output to its net
      foreach mterm [$master getMTerms] {
        set sig [$mterm getSigType]
        if {$sig eq "POWER" || $sig eq "GROUND"} {
          continue
        }
        set iterm [$inst findITerm [$mterm getName]]
        if {$kind eq "TIELOx1" && [$mterm getIoType] eq "OUTPUT"} {
          $iterm connect $low_net
        } elseif {$kind ne "TIELOx1" && $kind ne "TIEHIx1" && [$mterm getIoType] eq "INPUT"} {
          $iterm connect $low_net
        }
      }
      if {![string match SDF* $kind]} {
        lappend held $inst
      }
    }
  }
  lappend held $low_net
}

# Supplies first, since global_connect skips a dont_touch cell
global_connect
foreach object $held {
  $object setDoNotTouch 1
}

set summary {}
foreach kind [lsort [dict keys $kind_counts]] {
  lappend summary "$kind [dict get $kind_counts $kind]"
}
utl::info FLW 1003 [format "Spare cells: %d clusters, %d cells, %.1f um2 (%s)." \
    [llength $clusters] $cell_count $total_area [join $summary ", "]]
if {[llength $skipped] > 0} {
  utl::info FLW 1004 "Spare cells: no clear spot near [llength $skipped] grid points: [join $skipped { }]."
}
if {$total_area > $area_limit} {
  utl::error FLW 1005 [format "Spare cells: %.1f um2 is over the limit of %.1f um2." $total_area $area_limit]
}
