# ============================================================================
# gates.tcl : constraint, placement and supply gates of a placed level
# ============================================================================

define_corners slow fast
foreach library $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $library
}
foreach library $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $library
}
read_db $::env(DESIGN_ODB)
if {[info exists ::env(GATE_BREAK)]} {
  source $::env(GATE_BREAK)
}

set failures 0
proc gate {name passed detail} {
  global failures
  puts [format "GATE %-24s %s  %s" $name [expr {$passed ? "pass" : "FAIL"}] $detail]
  if {!$passed} {
    incr failures
  }
}

# ----------------------------------------------------------------------------
# Constraint sweep
# ----------------------------------------------------------------------------
# Every object query of the constraints must match something. The queries are
# wrapped while the file is read, and each empty answer is noted.
namespace eval sweep {
  variable misses {}
}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$command ::sweep::$command
  proc ::$command {args} [string map [list COMMAND $command] {
    set result [uplevel 1 [list ::sweep::COMMAND {*}$args]]
    if {[llength $result] == 0 && "-quiet" ni $args} {
      lappend ::sweep::misses "COMMAND $args"
    }
    return $result
  }]
}
foreach sdc $::env(DESIGN_SDC) {
  read_sdc $sdc
}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$command {}
  rename ::sweep::$command ::$command
}
foreach miss $sweep::misses {
  puts "  matches nothing: $miss"
}
gate sdc_objects [expr {[llength $sweep::misses] == 0}] "[llength $sweep::misses] queries match nothing"

# ----------------------------------------------------------------------------
# Timing setup
# ----------------------------------------------------------------------------
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
set setup_report $::env(OUT_PREFIX).check_setup.txt
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks > $setup_report
set channel [open $setup_report]
set findings [string trim [read $channel]]
close $channel
if {$findings ne ""} {
  puts [join [lrange [split $findings \n] 0 20] \n]
}
gate check_setup [expr {$findings eq ""}] "see [file tail $setup_report]"

if {![info exists ::env(GATE_LAYOUT)] || !$::env(GATE_LAYOUT)} {
  exit [expr {$failures > 0}]
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
set block [ord::get_db_block]
set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
gate placed_cells [expr {$unplaced == 0}] "$unplaced unplaced"

set placement_report $::env(OUT_PREFIX).check_placement.txt
set legal [expr {![catch {check_placement -verbose -report_file_name $placement_report} message]}]
gate legal_placement $legal [expr {$legal ? "check_placement clean" : $message}]

# macros inside the core, on the manufacturing grid, apart from each other
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macro_faults {}
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend macro_faults "[$inst getName] outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    lappend macro_faults "[$inst getName] off the manufacturing grid"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend macro_faults "[$inst getName] is not fixed"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend macro_faults "[$inst getName] overlaps [$other getName]"
    }
  }
  lappend macros $inst
}
foreach fault $macro_faults {
  puts "  $fault"
}
gate legal_macros [expr {[llength $macro_faults] == 0}] "[llength $macros] macros, [llength $macro_faults] faults"

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  set connected [expr {![catch {check_power_grid -net $name -error_file $::env(OUT_PREFIX).grid_$name.txt} message]}]
  gate "supply_$name" $connected [expr {$connected ? "every shape and pin joined" : $message}]
}
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr floating
    }
  }
}
gate supply_pins [expr {$floating == 0}] "$floating supply pins on no net"

exit [expr {$failures > 0}]
