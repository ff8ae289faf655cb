# ============================================================================
# top_netlist.tcl : netlist and estimated wires of the placed top
# ============================================================================

foreach lef $::env(FLAT_LEFS) {
  read_lef $lef
}
foreach library $::env(FLAT_LIBS) {
  read_liberty $library
}
read_def $::env(FLAT_TOP_DEF)
set out $::env(FLAT_OUT_PREFIX)

# ----------------------------------------------------------------------------
# Wires estimated from placement
# ----------------------------------------------------------------------------
# The top is not routed yet, so its wires are Steiner trees over the placed
# pins with the platform's layer and wire resistance and capacitance.
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement -spef_file $out.spef

# ----------------------------------------------------------------------------
# Netlist without taps, fill and decaps
# ----------------------------------------------------------------------------
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {![$master isBlock] && [get_lib_cells -quiet */[$master getName]] eq ""} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $out.v

set partitions 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    incr partitions
  }
}
puts "top netlist $out.v: [llength [[ord::get_db_block] getInsts]] instances, $partitions partitions"
if {$partitions == 0} {
  error "no partition instance in $::env(FLAT_TOP_DEF)"
}
