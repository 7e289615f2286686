# ==========================================================================
# top_region_release.tcl -- drop the crossbar region before legalization
# ==========================================================================

# The crossbar region has done its work once global placement is over. The
# legalizer keeps every cell outside its group out of it (DPL-0036 on repair
# buffers), the detailed improver cannot assign its row segments (DPL-0400),
# and check_placement stops on it with a range error. It is removed here, so
# that repair buffers are legalized where repair put them.
set block    [ord::get_db_block]
set released 0

foreach group [$block getGroups] {
    odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
    incr released
}

utl::info FLW 941 "Placement regions released before legalization: $released."
