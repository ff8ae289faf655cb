# ============================================================================
# wiring_check.tcl : open nets of a routed design, the tool's own check
# ============================================================================
#
# Sourced by the ECOs of both levels (flow/rnc/eco.tcl and
# flow/rnc_bank/eco.tcl). The router's check of the wiring by metal
# alone lists each net whose metal does not reach all its pins as "Open".
# In run C8 the ECO's reroutes left four nets at the west edge (scan_en,
# test_mode, two scan outputs) short of their ports, which only sign-off's
# routing and LVS checks then found.
proc rnc_open_nets {} {
  with_output_to_variable text {check_wiring -verbose}
  set nets {}
  foreach line [split $text "\n"] {
    if {[regexp {^Open (\S+) } $line -> name]} {
      lappend nets $name
    }
  }
  return [lsort -unique $nets]
}
