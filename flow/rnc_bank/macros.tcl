# ============================================================================
# macros.tcl : data pairs and tag column of the bank
# ============================================================================

source $::env(FLOW_DIR)/geometry.tcl

# data pairs
foreach key [array names data_site] {
  lassign $data_site($key) x y orient
  set inst $data_at($key)
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
}

# tag column
set way 0
foreach inst $tag_insts {
  lassign $tag_site($way) x y orient
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
  incr way
}

foreach inst [concat [lmap key [lsort [array names data_at]] {set data_at($key)}] $tag_insts] {
  set box [$inst getBBox]
  puts [format "Macro %-45s %-5s at %8.3f %8.3f" [$inst getName] [$inst getOrient] \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}
