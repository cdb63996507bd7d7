# Before the final database of mgt_top

# The unit regions only steer placement. OpenROAD's check_placement stops
# with an index out of range on the routed top while its five regions stand,
# so they are taken out of the final database and DEF.
set block [ord::get_db_block]
foreach group [$block getGroups] {
    odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
}
