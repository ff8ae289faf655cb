# ============================================================================
# sram_gate_timing.tcl : SRAM clock gate enables and clock arrivals
# ============================================================================

# One corner a session, so that each corner's clock arrivals are its own.
set corner $::env(TIMING_CORNER)
define_corners $corner
foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty -corner $corner $library
}
read_db $::env(DESIGN_ODB)
set ::clock_tree_built 1
read_sdc $::env(DESIGN_SDC)
set_propagated_clock [all_clocks]
read_spef -corner $corner $::env(DESIGN_SPEF)

proc rising_arrival {pin} {
  with_output_to_variable text [list report_arrival -digits 1 $pin]
  if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no rising core_clk arrival at $pin"
  }
  return [list $early $late]
}

# Register clock pins, SRAMs apart
set arrivals {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {[[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] getType] eq "BLOCK"} {
    continue
  }
  lassign [rising_arrival $pin] early late
  lappend arrivals [expr {($early + $late) / 2.0}]
}
set register_mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]

set report [open $::env(OUT_FILE) w]
puts $report [format "corner %s, registers %d, mean clock arrival %.1f ps" $corner [llength $arrivals] $register_mean]
puts $report [format "%-24s %-18s %9s %9s %9s %9s %-s" sram gate gate_clk sram_clk setup hold "enable launched by (clock arrival)"]
set gates 0
foreach inst [lsort [get_cells -hierarchical -filter "ref_name =~ fakeram7_*" *]] {
  set sram [get_full_name $inst]
  set gate_pin [get_pins -of_objects [get_nets -of_objects [get_pins $sram/clk]] -filter "direction == output"]
  set gate [get_cells -of_objects $gate_pin]
  set gate_name [get_full_name $gate]
  if {![string match ICG* [get_property $gate ref_name]]} {
    error "$sram is not clocked by a clock gate"
  }
  set setup_path [find_timing_paths -to $gate_name/ENA -path_delay max]
  set hold_path  [find_timing_paths -to $gate_name/ENA -path_delay min]
  if {[llength $setup_path] != 1 || [llength $hold_path] != 1} {
    error "no timed path to $gate_name/ENA"
  }
  set start [get_full_name [get_property $setup_path startpoint]]
  set start_arrival [lindex [rising_arrival $start] 1]
  puts $report [format "%-24s %-18s %9.1f %9.1f %9.1f %9.1f %s (%.1f)" $sram \
    [get_property $gate ref_name] [lindex [rising_arrival $gate_name/CLK] 1] \
    [lindex [rising_arrival $sram/clk] 1] [get_property $setup_path slack] \
    [get_property $hold_path slack] $start $start_arrival]
  incr gates
}
if {$gates == 0} {
  error "no SRAM found"
}
close $report
puts "SRAM gates reported: $gates"
