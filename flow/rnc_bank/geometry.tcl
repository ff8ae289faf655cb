# ============================================================================
# geometry.tcl : macro sites and pin spans of the bank
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core [$block getCoreArea]
set die_width   [expr {double([$die xMax] - [$die xMin]) / $dbu}]
set die_height  [expr {double([$die yMax] - [$die yMin]) / $dbu}]
set core_left   [expr {double([$core xMin]) / $dbu}]
set core_right  [expr {double([$core xMax]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_top    [expr {double([$core yMax]) / $dbu}]

# ----------------------------------------------------------------------------
# Macros by master
# ----------------------------------------------------------------------------
set data_insts {}
set tag_insts  {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {$name eq $::env(DATA_MACRO)} {
    lappend data_insts $inst
  } elseif {$name eq $::env(TAG_MACRO)} {
    lappend tag_insts $inst
  }
}
if {[llength $data_insts] != 8 || [llength $tag_insts] != 4} {
  utl::error FLW 901 "expected 8 $::env(DATA_MACRO) and 4 $::env(TAG_MACRO), found [llength $data_insts] and [llength $tag_insts]"
}

set data_master [[lindex $data_insts 0] getMaster]
set tag_master  [[lindex $tag_insts 0] getMaster]
set data_width  [expr {double([$data_master getWidth]) / $dbu}]
set data_height [expr {double([$data_master getHeight]) / $dbu}]
set tag_width   [expr {double([$tag_master getWidth]) / $dbu}]
set tag_height  [expr {double([$tag_master getHeight]) / $dbu}]

# Row bank and quarter are the first two numbers of the instance name
# (row bank r, macro q of that row bank).
array unset data_at
foreach inst $data_insts {
  set numbers [regexp -all -inline {\d+} [$inst getName]]
  lassign $numbers row quarter
  if {[info exists data_at($row,$quarter)]} {
    utl::error FLW 902 "two data macros read as row bank $row quarter $quarter"
  }
  set data_at($row,$quarter) $inst
}
foreach row {0 1} {
  foreach quarter {0 1 2 3} {
    if {![info exists data_at($row,$quarter)]} {
      utl::error FLW 903 "no data macro for row bank $row quarter $quarter"
    }
  }
}
set tag_insts [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $tag_insts]

# ----------------------------------------------------------------------------
# Data pairs
# ----------------------------------------------------------------------------
# Row bank 0 is mirrored so that both macros of a quarter face the channel.
# Quarters 0 and 1 lie along the pin edge, quarters 2 and 3 along the far edge.
set channel    $::env(DATA_CHANNEL)
set back_gap   $::env(DATA_BACK_GAP)
set pair_width [expr {2 * $data_width + $channel}]
set north      [expr {$::env(PIN_EDGE) eq "north"}]

array unset data_site
array unset channel_span
foreach quarter {0 1 2 3} {
  set column [expr {$quarter % 2}]
  set far    [expr {$quarter / 2}]
  set x0     [expr {$core_left + $column * ($pair_width + $back_gap)}]
  # on the 0.048 um grid of the macros' M4 pins, inside the core
  set y      [expr {($far == !$north) ? floor(($core_top - $data_height) / 0.048) * 0.048
                                     : ceil($core_bottom / 0.048) * 0.048}]
  set flip   [expr {!$north}]
  set data_site(0,$quarter) [list $x0 $y [expr {$flip ? "R180" : "MY"}]]
  set data_site(1,$quarter) [list [expr {$x0 + $data_width + $channel}] $y [expr {$flip ? "MX" : "R0"}]]
  set channel_span($quarter) [list [expr {$x0 + $data_width}] [expr {$x0 + $data_width + $channel}]]
}
set data_right [expr {$core_left + 2 * $pair_width + $back_gap}]

# ----------------------------------------------------------------------------
# Tag column
# ----------------------------------------------------------------------------
# The tags stand together on the east edge, pins west towards the compare and
# miss-table logic between them and the data pairs.
set tag_gap   $::env(TAG_GAP)
set tag_stack [expr {4 * $tag_height + 3 * $tag_gap}]
set tag_x     [expr {$core_right - $tag_width}]
set tag_y0    [expr {$core_bottom + floor(($core_top - $core_bottom - $tag_stack) / 2.0 / 0.048) * 0.048}]
array unset tag_site
set way 0
foreach inst $tag_insts {
  set tag_y [expr {round(($tag_y0 + $way * ($tag_height + $tag_gap)) / 0.048) * 0.048}]
  set tag_site($way) [list $tag_x $tag_y [expr {$north ? "R0" : "MX"}]]
  incr way
}
if {$tag_x - $data_right < 10.0} {
  utl::error FLW 904 [format "logic region between data pairs and tags is only %.1f um" [expr {$tag_x - $data_right}]]
}
