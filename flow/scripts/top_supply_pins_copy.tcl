# ==========================================================================
# top_supply_pins_copy.tcl -- the supply pins on a copy of a finished top
# ==========================================================================
# Makes the pins of top_supply_pins.tcl on a copy of a finished database and
# writes the copy's database and DEF, so that the pins can be judged on a
# signed-off database before the flow makes them.

read_db $::env(PINS_SOURCE_ODB)
source [file join [file dirname [info script]] top_supply_pins.tcl]
write_db $::env(PINS_OUT_DIR)/6_final.odb
write_def $::env(PINS_OUT_DIR)/6_final.def
