# ==========================================================================
# top_region_members.tcl -- repair buffers join the region they sit in
# ==========================================================================

# The legalizer keeps every cell outside a group out of the group's region,
# even an inclusive one. Repair and port buffers join no group, so each cell
# that lies inside a region joins that region's group before legalization,
# else it has to move up to 80 um to the region's edge.
set block  [ord::get_db_block]
set joined 0

foreach region [$block getRegions] {
    set groups [$region getGroups]
    if {![llength $groups]} {
        continue
    }
    set group [lindex $groups 0]
    foreach box [$region getBoundaries] {
        foreach inst [$block getInsts] {
            if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock] || [$inst isFixed]} {
                continue
            }
            lassign [$inst getLocation] x y
            if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
                $group addInst $inst
                incr joined
            }
        }
    }
}

utl::info FLW 940 "Region members: $joined cells joined the group of the region they lie in."
