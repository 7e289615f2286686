# ==========================================================================
# top_supply_pins.tcl -- the top's supply pins on its highest strap layer
# ==========================================================================
# The grid gives each supply net pins only where its straps meet the die
# edge. The straps of each supply net's highest layer (M9), where the chip's
# bumps land, are made pins of that net too, box for box, so that the DEF,
# the GDS and the abstract show the same pins. Run on the block in memory,
# after the grid is built.

set block [ord::get_db_block]

foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    continue
  }
  set top_level 0
  set straps {}
  foreach swire [[$bterm getNet] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} {
        continue
      }
      set level [[$wire getTechLayer] getRoutingLevel]
      if {$level > $top_level} {
        set top_level $level
        set top_layer [$wire getTechLayer]
        set straps {}
      }
      if {$level == $top_level} {
        lappend straps [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
      }
    }
  }
  if {$top_level == 0} {
    utl::error FLW 990 "supply net [$bterm getName] has no straps"
  }
  set bpins [$bterm getBPins]
  if {[llength $bpins] > 1} {
    utl::error FLW 991 "supply net [$bterm getName] has [llength $bpins] pins, one at most expected"
  }
  if {[llength $bpins] == 0} {
    set bpin [odb::dbBPin_create $bterm]
    $bpin setPlacementStatus FIRM
  } else {
    set bpin [lindex $bpins 0]
  }
  foreach box [$bpin getBoxes] {
    if {[[$box getTechLayer] getRoutingLevel] == $top_level} {
      utl::error FLW 992 "supply net [$bterm getName] already has pins on [$top_layer getName]"
    }
  }
  foreach strap $straps {
    odb::dbBox_create $bpin $top_layer {*}$strap
  }
  utl::info FLW 993 "[llength $straps] [$top_layer getName] straps of [$bterm getName] made pins."
}
