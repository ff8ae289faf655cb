# ============================================================================
# row_crossings_check.tcl : upper rows' responses kept free of repeaters
# ============================================================================

# Setup repair rebuffers the loads of a held net behind a new buffer. Any
# buffer that it put on the response of the middle or north row is taken
# out again, so the response runs straight down to the lane gates. A held
# net keeps its buffers, so the hold is lifted while they are removed.
set block [ord::get_db_block]
set total 0
for {set pass 0} {$pass < 32} {incr pass} {
  set removed {}
  set held {}
  foreach bank {2 3 4 5} {
    foreach iterm [[$block findInst u_bank$bank] getITerms] {
      if {![$iterm isOutputSignal] || ![regexp {^rsp_(node|tag|retry)} [[$iterm getMTerm] getName]]} {
        continue
      }
      foreach load [[$iterm getNet] getITerms] {
        set master [[$load getInst] getMaster]
        if {![$master isBlock] && [regexp {^(BUF|HB)} [$master getName]]} {
          lappend removed [[$load getInst] getName]
          lappend held [$iterm getNet]
        }
      }
    }
  }
  if {![llength $removed]} {
    break
  }
  foreach net $held {
    $net setDoNotTouch 0
  }
  remove_buffers [get_cells $removed]
  foreach bank {2 3 4 5} {
    foreach iterm [[$block findInst u_bank$bank] getITerms] {
      if {[$iterm isOutputSignal] && [regexp {^rsp_(node|tag|retry)} [[$iterm getMTerm] getName]]} {
        [$iterm getNet] setDoNotTouch 1
      }
    }
  }
  incr total [llength $removed]
}
if {[llength $removed]} {
  utl::error FLW 864 "buffers remain on the upper rows' responses after $pass passes"
}
puts "Row crossings: $total buffers taken off the upper rows' responses"
