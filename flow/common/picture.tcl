# ============================================================================
# picture.tcl : PNG of a placed or routed DEF
# ============================================================================

read_lef $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# cells, macros and pins, without the supply grid and rows
set resolution 0.08
if {[info exists ::env(PICTURE_RESOLUTION)]} {
  set resolution $::env(PICTURE_RESOLUTION)
}
save_image -resolution $resolution \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $::env(PICTURE_PNG)
