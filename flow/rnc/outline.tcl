# ============================================================================
# outline.tcl : die and core of the top, notch included
# ============================================================================

source $::env(RNC_FLOW_DIR)/geometry.tcl

# An L of the west leg and the south leg; the notch holds the network router.
set plan::outline [list \
  0 0 \
  $plan::width 0 \
  $plan::width $plan::notch_y \
  $plan::notch_x $plan::notch_y \
  $plan::notch_x $plan::height \
  0 $plan::height]

if {$::env(RNC_DIE_SHAPE) eq "polygon"} {
  set outline [lmap value $plan::outline {format %.3f $value}]
} else {
  set outline [format "0 0 %.3f %.3f" $plan::width $plan::height]
}
set ::env(DIE_AREA)  $outline
set ::env(CORE_AREA) $outline

puts [format "Outline: %.3f x %.3f um, notch from (%.3f, %.3f), %s die" \
  $plan::width $plan::height $plan::notch_x $plan::notch_y $::env(RNC_DIE_SHAPE)]
puts [format "Strips: walker %.3f, notch %.3f, south %.3f, north %.3f; channels %.3f and %.3f um" \
  $plan::walker_strip $plan::notch_strip $plan::south $plan::north $plan::channel_1 $plan::channel_2]
