# ----------------------------------------------------------------------------
# unfence.tcl: drop the placement fences after global placement
# ----------------------------------------------------------------------------

# Repair and clock buffers join no fence, and legalization would push each
# one out of an exclusive region, so the fences end with global placement
set block [ord::get_db_block]
foreach group [$block getGroups] {
    odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
    utl::info FLW 961 "Fence [$region getName] removed"
    odb::dbRegion_destroy $region
}
