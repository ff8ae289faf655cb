# ============================================================================
# row_crossings_check.tcl : upper rows' responses kept free of repeaters
# ============================================================================

# Setup repair rebuffers the loads of a held net behind a new buffer. Any
# buffer that it put on the response of the middle or north row, other than
# the north row's relays in channel 2 and the landing buffers in the south
# strip (row_crossings.tcl), is taken out again, so the response runs
# straight down to its landing buffer. A held net keeps its buffers, so the
# hold is lifted while they are removed.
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
set total 0
for {set pass 0} {$pass < 32} {incr pass} {
  set nets [crossings::held_nets $block]
  set removed {}
  foreach net $nets {
    foreach load [$net getITerms] {
      set inst [$load getInst]
      set master [$inst getMaster]
      if {![$master isBlock] && [regexp {^(BUF|HB)} [$master getName]] \
          && ![regexp {^rsp_(relay|landing)} [$inst getName]]} {
        lappend removed [$inst getName]
      }
    }
  }
  set removed [lsort -unique $removed]
  if {![llength $removed]} {
    break
  }
  foreach net $nets {
    $net setDoNotTouch 0
  }
  remove_buffers [get_cells $removed]
  foreach net [crossings::held_nets $block] {
    $net setDoNotTouch 1
  }
  incr total [llength $removed]
}
if {[llength $removed]} {
  utl::error FLW 864 "buffers remain on the upper rows' responses after $pass passes"
}
puts "Row crossings: $total buffers taken off the upper rows' responses"
