# ============================================================================
# row_crossings_check.tcl : upper rows' responses free of repair buffers
# ============================================================================

# The responses of the middle and north rows and the relays' outputs are
# held (dont_touch) from row_crossings.tcl on, so repair leaves them as they
# are. This check runs after every repair ahead of the routed ECO and stops
# the flow where a held net lost its hold or carries a buffer other than the
# relays in channel 2 and the landing buffers in the south strip.
namespace eval crossings {}

# The held nets: the upper rows' responses and the relays' outputs.
proc crossings::held_nets {block} {
  set nets {}
  foreach bank {2 3 4 5} {
    foreach iterm [[$block findInst u_bank$bank] getITerms] {
      if {![$iterm isOutputSignal] || ![regexp {^rsp_(node|tag|retry)} [[$iterm getMTerm] getName]]} {
        continue
      }
      set net [$iterm getNet]
      lappend nets $net
      foreach load [$net getITerms] {
        if {[regexp {^rsp_relay} [[$load getInst] getName]]} {
          lappend nets [[[$load getInst] findITerm Y] getNet]
        }
      }
    }
  }
  return $nets
}

set block [ord::get_db_block]
set held [crossings::held_nets $block]
set loose {}
set buffers {}
foreach net $held {
  if {![$net isDoNotTouch]} {
    lappend loose [$net getName]
  }
  foreach load [$net getITerms] {
    set inst [$load getInst]
    set master [$inst getMaster]
    if {![$master isBlock] && [regexp {^(BUF|HB)} [$master getName]] \
        && ![regexp {^rsp_(relay|landing)} [$inst getName]]} {
      lappend buffers [$inst getName]
    }
  }
}
if {[llength $loose] || [llength $buffers]} {
  utl::error FLW 864 [format "upper rows' responses: %d of %d nets not held (first %s), %d repair buffers on them (first %s)" \
    [llength $loose] [llength $held] [lindex $loose 0] [llength $buffers] [lindex $buffers 0]]
}
puts [format "Row crossings: %d held responses and relay outputs, no repair buffer on them" [llength $held]]
