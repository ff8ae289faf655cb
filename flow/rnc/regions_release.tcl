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

# Global placement draws each fill tap along its band towards the fill's
# source in the notch strip: in run C1 203 of the 598 taps stood over 10 um
# and up to 64 um from the pins that they drive, and the held nets ran the
# rest on M2 (a net of 4.1 kOhm and a slew of 365 ps at bank 2's
# fill_node[193]). Each tap goes back over its pins, at the height that
# placement gave it; legalization then finds it a site near by.
set moved 0
foreach inst [$block getInsts] {
  if {![string match fill_tap_* [$inst getName]]} {
    continue
  }
  set xs {}
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      set box [$iterm getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    }
  }
  if {[llength $xs] != 2} {
    utl::error FLW 866 "fill tap [$inst getName] drives [llength $xs] pins, expected 2"
  }
  set x [expr {([lindex $xs 0] + [lindex $xs 1]) / 2 - [[$inst getMaster] getWidth] / 2}]
  $inst setLocation $x [lindex [$inst getLocation] 1]
  incr moved
}
puts "Regions: $moved fill taps moved over their pins"
