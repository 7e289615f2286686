# ==========================================================================
# mbx_top.ideal.sdc -- clock latency of the top's registers before the tree
# ==========================================================================

# The slice views carry the slice's 220 ps insertion budget as clock latency
# behind their core_clk pin. The plan balances the top's own registers to the
# slice registers, so until the tree is built they get the same latency, or
# every link would read 220 ps too short one way and too long the other.
if {![info exists ::clock_tree_built] || !$::clock_tree_built} {
    set_clock_latency 220 [get_pins -hierarchical */CLK]
}
