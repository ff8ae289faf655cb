# ============================================================================
# geometry.tcl : outline, partition sites and strips of the top
# ============================================================================

# Hooks run inside a procedure, so the plan lives in its own namespace.
namespace eval plan {
  variable row    0.270
  # Partitions stand on a grid common to the sites and the M5 tracks of their
  # pins, 8 sites or 9 tracks.
  variable column 0.432
  # keep-out along the walker pins and the port buffers' column beside it (um)
  variable pin_escape    4.0
  variable buffer_column 3.0
}

proc plan::down {value grid} {
  return [expr {floor($value / $grid + 1e-6) * $grid}]
}

proc plan::nearest {value grid} {
  return [expr {round($value / $grid) * $grid}]
}

# ----------------------------------------------------------------------------
# Partition size from its abstract
# ----------------------------------------------------------------------------
set plan::bank_master [[ord::get_db] findMaster rnc_bank]
if {$plan::bank_master eq "NULL"} {
  utl::error FLW 801 "no LEF master rnc_bank"
}
set plan::dbu     [[ord::get_db] getDbuPerMicron]
set plan::bank_w  [expr {double([$plan::bank_master getWidth]) / $plan::dbu}]
set plan::bank_h  [expr {double([$plan::bank_master getHeight]) / $plan::dbu}]

# ----------------------------------------------------------------------------
# Rows: south strip, three partition rows with two channels, north strip
# ----------------------------------------------------------------------------
# Strips round to whole rows, channels round down so that they stay within
# their limit, and the height is an even number of rows so that the notch
# starts on a row edge.
set plan::south     [plan::nearest $::env(RNC_SOUTH_STRIP) $plan::row]
set plan::channel_1 [plan::down $::env(RNC_ROW_CHANNEL_1) $plan::row]
set plan::channel_2 [plan::down $::env(RNC_ROW_CHANNEL_2) $plan::row]
set plan::north     [plan::nearest $::env(RNC_NORTH_STRIP) $plan::row]
set plan::height    [expr {$plan::south + 3 * $plan::bank_h + $plan::channel_1 + $plan::channel_2 + $plan::north}]
if {round($plan::height / $plan::row) % 2} {
  set plan::north  [expr {$plan::north + $plan::row}]
  set plan::height [expr {$plan::height + $plan::row}]
}
set plan::width   [expr {2 * $plan::height}]
set plan::notch_x $plan::height
set plan::notch_y [expr {$plan::height / 2}]

set plan::row_y [list \
  $plan::south \
  [expr {$plan::south + $plan::bank_h + $plan::channel_1}] \
  [expr {$plan::south + 2 * $plan::bank_h + $plan::channel_1 + $plan::channel_2}]]

# ----------------------------------------------------------------------------
# Columns: walker strip, two partition columns, notch strip
# ----------------------------------------------------------------------------
# The walker strip takes what the west leg leaves; the notch strip gains the
# rounding of the column grid.
set plan::column_x [list [plan::down [expr {$plan::height - 2 * $plan::bank_w \
  - $::env(RNC_COLUMN_CHANNEL) - $::env(RNC_NOTCH_STRIP)}] $plan::column]]
lappend plan::column_x [plan::down [expr {[lindex $plan::column_x 0] + $plan::bank_w \
  + $::env(RNC_COLUMN_CHANNEL)}] $plan::column]
set plan::walker_strip [lindex $plan::column_x 0]
set plan::notch_strip  [expr {$plan::notch_x - [lindex $plan::column_x 1] - $plan::bank_w}]

# banks 6 and 7 in line with the south row, east of the second column
set plan::south_x [list [plan::down [expr {[lindex $plan::column_x 1] + $plan::bank_w \
  + $::env(RNC_LEG_CHANNEL)}] $plan::column]]
lappend plan::south_x [plan::down [expr {[lindex $plan::south_x 0] + $plan::bank_w \
  + $::env(RNC_LEG_CHANNEL)}] $plan::column]

if {$plan::walker_strip < 10.0} {
  utl::error FLW 802 [format "walker strip only %.2f um wide" $plan::walker_strip]
}
if {$plan::notch_strip < 16.0} {
  utl::error FLW 803 [format "notch strip only %.2f um wide" $plan::notch_strip]
}
if {[lindex $plan::south_x 1] + $plan::bank_w > $plan::width} {
  utl::error FLW 804 "bank 7 does not fit in the south leg"
}
if {[lindex $plan::row_y 0] + $plan::bank_h > $plan::notch_y} {
  utl::error FLW 805 "the south row reaches into the notch"
}

# ----------------------------------------------------------------------------
# Sites: lower-left corner and orientation of each bank
# ----------------------------------------------------------------------------
# Pins lie on the partition's north edge. The south row, banks 6 and 7
# included, is mirrored to face the south strip, where the four response
# lanes run. The middle row faces channel 2 and the north row the north
# strip, from which the fill, slots and misses of both rows are fed.
array unset plan::sites
foreach row {0 1 2} {
  foreach column {0 1} {
    set bank [expr {2 * $row + $column}]
    set orient [expr {$row == 0 ? "MX" : "R0"}]
    set plan::sites($bank) [list [lindex $plan::column_x $column] [lindex $plan::row_y $row] $orient]
  }
}
set plan::sites(6) [list [lindex $plan::south_x 0] [lindex $plan::row_y 0] MX]
set plan::sites(7) [list [lindex $plan::south_x 1] [lindex $plan::row_y 0] MX]

# link hub between the south leg's banks and the notch
set plan::link_y [list [expr {[lindex $plan::row_y 0] + $plan::bank_h}] $plan::notch_y]
