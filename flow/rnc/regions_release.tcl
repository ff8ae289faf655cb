# ============================================================================
# regions_release.tcl : placement regions removed after global placement
# ============================================================================

# The cells stay where global placement put them. Without the regions,
# repairs may place repeaters along the nets that leave a group, and
# legalization may move cells across a region's edge.
set block [ord::get_db_block]
set released 0
foreach group [$block getGroups] {
  foreach inst [$group getInsts] {
    $group removeInst $inst
  }
  odb::dbGroup_destroy $group
  incr released
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}
puts "Regions: $released released after global placement"
