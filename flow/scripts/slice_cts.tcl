# ==========================================================================
# slice_cts.tcl -- clock gates and wire estimate for the slice tree
# ==========================================================================

# --------------------------------------------------------------------------
# Clock gates
# --------------------------------------------------------------------------

# Nine registers in ten sit behind a clock gate, so the gates set the
# insertion. The RTL's ICGx1 in RVT takes 37 ps at SS and drives its
# subtree weakly. Every gate becomes the LVT ICGx2, like the tree buffers,
# before the tree is built.
set block     [ord::get_db_block]
set gate_lvt  [[ord::get_db] findMaster ICGx2_ASAP7_75t_L]
set swapped   0
foreach inst [$block getInsts] {
  if {[regexp {^ICGx[0-9]+_ASAP7_75t_R$} [[$inst getMaster] getName]]} {
    $inst swapMaster $gate_lvt
    incr swapped
  }
}
utl::info FLW 950 "Clock gates: $swapped swapped to ICGx2_ASAP7_75t_L."

# --------------------------------------------------------------------------
# Clock wire
# --------------------------------------------------------------------------

# The platform estimates every clock wire at 51 ohm/um, about M2's figure,
# while the slice tree is routed on M4 to M6. M5's RC is used instead, so
# that the builder and the repair after it see the wire that will be drawn.
set_wire_rc -clock -layer M5
