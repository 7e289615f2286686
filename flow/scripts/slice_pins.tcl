# ==========================================================================
# slice_pins.tcl -- slice pin plan by interface and edge
# ==========================================================================

set block      [ord::get_db_block]
set dbu        [$block getDbUnitsPerMicron]
set die        [$block getDieArea]
set core       [$block getCoreArea]
set m5_tracks  [[$block findTrackGrid [[ord::get_db_tech] findLayer M5]] getGridX]
set track_step [expr {[lindex $m5_tracks 1] - [lindex $m5_tracks 0]}]

# Pins are placed once the power grid stands, so that none sits on a track
# of an M5 strap.

# Port names of one bus, lowest bit first
proc slice_bus {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  if {![llength $names]} {
    utl::error FLW 901 "Pin plan: no port matches $pattern."
  }
  return [lsort -dictionary $names]
}

# Free M5 tracks: none under a supply strap, with one track of clearance
proc slice_free_tracks {} {
  set block  [ord::get_db_block]
  set layer  [[ord::get_db_tech] findLayer M5]
  set tracks [[$block findTrackGrid $layer] getGridX]
  set step   [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
  set straps {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [$box getTechLayer] eq $layer} {
          lappend straps [list [expr {[$box xMin] - $step}] [expr {[$box xMax] + $step}]]
        }
      }
    }
  }
  set free {}
  foreach x $tracks {
    set blocked 0
    foreach strap $straps {
      if {$x >= [lindex $strap 0] && $x <= [lindex $strap 1]} {
        set blocked 1
        break
      }
    }
    if {!$blocked} {
      lappend free $x
    }
  }
  return $free
}

# One pin on the free track nearest to x (dbu) on the north or south edge,
# and never on a track already taken
proc slice_pin {name x edge} {
  global slice_taken
  set block [ord::get_db_block]
  set die   [$block getDieArea]
  set dbu   [$block getDbUnitsPerMicron]
  set best  ""
  foreach track $::slice_tracks {
    if {[info exists slice_taken($edge,$track)]} {
      continue
    }
    if {$best eq "" || abs($track - $x) < abs($best - $x)} {
      set best $track
    }
  }
  set slice_taken($edge,$best) 1
  set y [expr {$edge eq "north" ? [$die yMax] : [$die yMin]}]
  place_pin -pin_name $name -layer M5 \
    -location [list [expr {double($best) / $dbu}] [expr {double($y) / $dbu}]] \
    -pin_size {0.024 0.192} -force_to_die_boundary
}

# The procedures above share these with the plan below.
set ::slice_tracks [slice_free_tracks]
array unset ::slice_taken

# --------------------------------------------------------------------------
# South edge: links, commands, clock, reset and test
# --------------------------------------------------------------------------

# The link buses face the band at the top. core_clk sits at the middle of the
# edge, where the top's clock tree ends. The command bus and the store links
# lie west of it, the home's two links and the test pins east of it.
set south_pitch [expr {5 * $track_step}]
set group_gap   4

set south_west [concat \
  [slice_bus xupd_valid] [slice_bus xupd_flit*] [slice_bus xupd_credit] {} \
  [slice_bus xreq_valid] [slice_bus xreq_flit*] [slice_bus xreq_credit] {} \
  [slice_bus cmd_valid] [slice_bus cmd_op*] [slice_bus cmd_target*] [slice_bus cmd_line*] \
  [slice_bus cmd_arg*] [slice_bus cmd_rsp_valid] [slice_bus cmd_rsp_code*] \
  [slice_bus cmd_rsp_data*] [slice_bus cmd_ready]]

set south_east [concat \
  [slice_bus core_rst_n] [slice_bus scan_en] [slice_bus scan_in*] [slice_bus scan_out*] \
  [slice_bus slice_id*] {} \
  [slice_bus hreq_valid] [slice_bus hreq_flit*] [slice_bus hreq_credit] {} \
  [slice_bus hupd_valid] [slice_bus hupd_dest*] [slice_bus hupd_flit*] [slice_bus hupd_credit]]

set clock_x [expr {([$die xMin] + [$die xMax]) / 2}]
slice_pin core_clk $clock_x south

# Each empty entry in a list opens a gap between two groups
set x [expr {$clock_x - $group_gap * $south_pitch}]
foreach name [lreverse $south_west] {
  if {$name ne ""} {
    slice_pin $name $x south
    set x [expr {$x - $south_pitch}]
  } else {
    set x [expr {$x - $group_gap * $south_pitch}]
  }
}

set x [expr {$clock_x + $group_gap * $south_pitch}]
foreach name $south_east {
  if {$name ne ""} {
    slice_pin $name $x south
    set x [expr {$x + $south_pitch}]
  } else {
    set x [expr {$x + $group_gap * $south_pitch}]
  }
}

# --------------------------------------------------------------------------
# North edge: core port
# --------------------------------------------------------------------------

# The core port runs between the two macro columns and stays within the west
# 100 um of the edge, so that the far slices' ports fit the B0 outline.
set column_width [[[ord::get_db] findMaster fakeram_256x64] getWidth]
set north_lo [expr {[$core xMin] + $column_width + 2 * $dbu}]
set north_hi [expr {min([$core xMax] - $column_width - 2 * $dbu, [$die xMin] + 100 * $dbu)}]

set north [concat \
  [slice_bus wake_valid] [slice_bus wake_slot*] \
  [slice_bus req_valid] [slice_bus req_ready] [slice_bus req_op*] [slice_bus req_addr*] \
  [slice_bus req_cond*] [slice_bus req_mask*] [slice_bus req_data*] \
  [slice_bus rsp_valid] [slice_bus rsp_status*] [slice_bus rsp_data*]]

set north_pitch [expr {int(($north_hi - $north_lo) / [llength $north] / $track_step) * $track_step}]
set x [expr {($north_lo + $north_hi - ([llength $north] - 1) * $north_pitch) / 2}]
foreach name $north {
  slice_pin $name $x north
  set x [expr {$x + $north_pitch}]
}

# --------------------------------------------------------------------------
# Every port placed
# --------------------------------------------------------------------------

foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    utl::error FLW 902 "Pin plan: port [$bterm getName] has no place."
  }
}
