# ============================================================================
# eco_short.tcl : routed partition with a supply short, for the ECO's test
# ============================================================================

# A VSS bar on M5 across the first VDD strap of M5, which no reroute of a
# signal net can clear
read_db $::env(DESIGN_ODB)
set block [ord::get_db_block]
set layer [[ord::get_db_tech] findLayer M5]
set strap ""
foreach swire [[$block findNet VDD] getSWires] {
  foreach wire [$swire getWires] {
    if {$strap eq "" && ![$wire isVia] && [[$wire getTechLayer] getName] eq "M5" && [$wire getDY] > [$wire getDX]} {
      set strap $wire
    }
  }
}
if {$strap eq ""} {
  error "no VDD strap on M5"
}
set x [expr {([$strap xMin] + [$strap xMax]) / 2}]
set y [expr {([$strap yMin] + [$strap yMax]) / 2}]
set ground [lindex [[$block findNet VSS] getSWires] 0]
odb::dbSBox_create $ground $layer [expr {$x - 200}] [expr {$y - 24}] [expr {$x + 200}] [expr {$y + 24}] STRIPE
write_db $::env(OUT_ODB)
