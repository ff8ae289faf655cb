# ============================================================================
# floorplan_size.tcl : outline from the netlist at the starting utilization
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# netlist areas
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master getType] eq "BLOCK"} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# outline on the site grid
set site_width  0.054
set row_height  0.270
set target      $::env(START_UTILIZATION)
set aspect      $::env(OUTLINE_ASPECT)
set core_area   [expr {($cell_area + $macro_area) / $target}]
set rows        [expr {round(sqrt($core_area / $aspect) / $row_height)}]
set height      [expr {$rows * $row_height}]
set sites       [expr {int(ceil($core_area / $height / $site_width))}]
# The outline is frozen at the size that the starting utilization gave the
# netlist of the freeze; later netlists keep it, and their utilization is
# reported. Derived anew, the netlist of stronger response drivers made the
# die one site wider.
if {[info exists ::env(BANK_CORE_ROWS)] && [info exists ::env(BANK_CORE_SITES)]} {
  set rows   $::env(BANK_CORE_ROWS)
  set height [expr {$rows * $row_height}]
  set sites  $::env(BANK_CORE_SITES)
}
set width       [expr {$sites * $site_width}]
set utilization [expr {($cell_area + $macro_area) / ($width * $height)}]

puts [format "Outline: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um (%d rows of %d sites), utilization %.2f%%" \
  $cell_area $macro_area $width $height $rows $sites [expr {100.0 * $utilization}]]

# The core stands one row inside the die at the top and bottom, because the
# outer rail of a row on the die edge gets no via to the straps, and ten sites
# inside at the sides, so that the rails end short of the edge and give no
# supply pins on M1 and M2.
set margin_x [expr {10 * $site_width}]
set ::env(DIE_AREA)  [format "0 0 %.3f %.3f" [expr {$width + 2 * $margin_x}] [expr {$height + 2 * $row_height}]]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $row_height [expr {$width + $margin_x}] [expr {$height + $row_height}]]

set report [open $::env(REPORTS_DIR)/floorplan_size.txt w]
puts $report [format "cell_area_um2    %.3f" $cell_area]
puts $report [format "macro_area_um2   %.3f" $macro_area]
puts $report [format "core_width_um    %.3f" $width]
puts $report [format "core_height_um   %.3f" $height]
puts $report [format "utilization      %.4f" $utilization]
close $report
