# ============================================================================
# reset_cells.tcl : core reset synchronizer fixed beside its pin
# ============================================================================

# The core reset closes the walker handshakes at once, through the
# synchronizer's asynchronous clear and its test bypass, within 1,000 ps
# less the walker pins' 445 ps. Left to placement, the synchronizer sat at
# the notch corner, 300 um from its pin, so the synchronizer and the gates
# that it drives are fixed beside the pin before global placement.

namespace eval reset_cells {
  variable block [ord::get_db_block]
}

# Lowest free site at or east of x in the row nearest y that reaches x.
proc reset_cells::place_near {inst x y} {
  variable block
  set master [$inst getMaster]
  set width  [$master getWidth]
  set best {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] > $x || [$box xMax] < $x + $width} {
      continue
    }
    set distance [expr {abs([$box yMin] - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $row]
    }
  }
  if {$best eq ""} {
    utl::error FLW 831 "no row near ([expr {$x / 1000.0}], [expr {$y / 1000.0}]) for [$inst getName]"
  }
  set row   [lindex $best 1]
  set box   [$row getBBox]
  set site  [[$row getSite] getWidth]
  set y_row [$box yMin]

  set taken {}
  foreach other [$block getInsts] {
    if {![$other isPlaced] || $other eq $inst} {
      continue
    }
    set other_box [$other getBBox]
    if {[$other_box yMin] < [$box yMax] && [$other_box yMax] > $y_row} {
      lappend taken [list [$other_box xMin] [$other_box xMax]]
    }
  }

  set x_site [expr {[$box xMin] + (($x - [$box xMin] + $site - 1) / $site) * $site}]
  while {$x_site + $width <= [$box xMax]} {
    set clash {}
    foreach span $taken {
      if {[lindex $span 0] < $x_site + $width && [lindex $span 1] > $x_site} {
        set clash $span
        break
      }
    }
    if {$clash eq ""} {
      $inst setOrient [$row getOrient]
      $inst setLocation $x_site $y_row
      $inst setPlacementStatus FIRM
      $inst setDoNotTouch 1
      return
    }
    set x_site [expr {[$box xMin] + (([lindex $clash 1] - [$box xMin] + $site - 1) / $site) * $site}]
  }
  utl::error FLW 832 "row [$row getName] has no room for [$inst getName]"
}

# ----------------------------------------------------------------------------
# Cells of the synchronizer
# ----------------------------------------------------------------------------
# The flops and the bypass inverter read the pin; the bypass gate and the
# inverter between the stages read the flops.
set pin [$reset_cells::block findBTerm core_rst_n]
if {$pin eq "NULL"} {
  utl::error FLW 833 "no port core_rst_n"
}

set cells {}
foreach iterm [[$pin getNet] getITerms] {
  lappend cells [$iterm getInst]
}
foreach flop [lsearch -all -inline -glob [lmap inst $cells {$inst getName}] u_reset_ctrl.u_core_sync.*] {
  foreach iterm [[$reset_cells::block findInst $flop] getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      foreach sink [[$iterm getNet] getITerms] {
        if {[$sink isInputSignal] && ![[$sink getInst] isBlock]} {
          lappend cells [$sink getInst]
        }
      }
    }
  }
}
set cells [lsort -unique $cells]
if {[llength [lsearch -all -inline -glob [lmap inst $cells {$inst getName}] u_reset_ctrl.u_core_sync.stage*]] != 2} {
  utl::error FLW 834 "core reset synchronizer flops not found on core_rst_n"
}

# ----------------------------------------------------------------------------
# Input buffer
# ----------------------------------------------------------------------------
# Every port that switches meets a buffer first. The stock port buffering
# leaves this net alone, since its cells are fixed here, so the buffer is
# put in by hand, ahead of the synchronizer.
set port_net [$pin getNet]
set buffer_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
if {$buffer_master eq "NULL"} {
  utl::error FLW 835 "no buffer master BUFx4f_ASAP7_75t_L"
}
set buffer [odb::dbInst_create $reset_cells::block $buffer_master core_rst_n_input_buffer]
set buffered_net [odb::dbNet_create $reset_cells::block core_rst_n_buffered]
foreach iterm [$port_net getITerms] {
  $iterm disconnect
  $iterm connect $buffered_net
}
[$buffer findITerm A] connect $port_net
[$buffer findITerm Y] connect $buffered_net
set cells [linsert $cells 0 $buffer]
global_connect

# ----------------------------------------------------------------------------
# Placement beside the pin
# ----------------------------------------------------------------------------
set pin_box [[lindex [$pin getBPins] 0] getBBox]
set x [expr {[$pin_box xMax] + round(2.0 * [$reset_cells::block getDbUnitsPerMicron])}]
set y [$pin_box yMin]
foreach inst $cells {
  reset_cells::place_near $inst $x $y
  set x [[$inst getBBox] xMax]
}
puts "Reset cells: [llength $cells] fixed beside core_rst_n: [lmap inst $cells {$inst getName}]"
