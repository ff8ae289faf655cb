# ============================================================================
# picture.tcl : picture of a placed layout from its DEF
# ============================================================================

foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# cells and partitions, without the supply grid and signal wires
save_image -resolution 0.25 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} \
  -display_option {Nets/Clock false} \
  $::env(PICTURE_PNG)
