# ============================================================================
# correlation.tcl : the top's flow timing beside sign-off's
# ============================================================================

# CORRELATION_ROLE picks the side. "signoff" reads the final DEF with the
# sign-off run's parasitics and writes the worst slews at the slow corner.
# "flow" sets the timer up as the routed ECO does (both corners, the
# functional constraints, the platform's wire values) and writes the slack of
# each listed endpoint and the slew of each listed pin. correlation.py
# chooses the lists and compares.
#
# The flow side reads the final SPEF of the top, not an extraction of its
# own. It is the extraction that the ECO hands its timer: in run C3 both
# read +52.7 ps setup and +8.6 ps hold.

namespace eval correlation {}

proc correlation::fail {message} {
  puts stderr "correlation.tcl: $message"
  exit 1
}

proc correlation::setting {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    correlation::fail "$name is not set"
  }
  return $::env($name)
}

proc correlation::readable {path} {
  if {![file isfile $path] || ![file readable $path] || [file size $path] == 0} {
    correlation::fail "$path is missing or empty"
  }
  return $path
}

proc correlation::input {name} {
  set paths [correlation::setting $name]
  foreach path $paths {
    correlation::readable $path
  }
  return $paths
}

# Sign-off writes its SPEF with the divider "|", since the flat names hold
# "/". OpenSTA must be told, or a third of the drivers stay bare; the place
# and route tool reads the header itself and has no such command.
proc correlation::read_parasitics {spef} {
  set channel [open $spef]
  set divider ""
  while {[gets $channel line] >= 0} {
    if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider] || [string match {\*NAME_MAP*} $line]} {
      break
    }
  }
  close $channel
  if {$divider eq ""} {
    correlation::fail "$spef has no *DIVIDER line in its header"
  }
  set told [expr {$divider ne "/" && [info commands ::sta::set_path_divider] ne ""}]
  if {$told} {
    ::sta::set_path_divider $divider
  }
  read_spef $spef
  if {$told} {
    ::sta::set_path_divider /
  }

  with_output_to_variable annotation {report_parasitic_annotation}
  if {![regexp {Found 0 unannotated drivers} $annotation]
      || ![regexp {Found 0 partially unannotated drivers} $annotation]} {
    correlation::fail "parasitics of $spef are incomplete:\n$annotation"
  }
}

set role [correlation::setting CORRELATION_ROLE]
set out  [correlation::setting CORRELATION_OUT]
file mkdir $out

# ----------------------------------------------------------------------------
# Sign-off side
# ----------------------------------------------------------------------------
if {$role eq "signoff"} {
  foreach lef [correlation::input CORRELATION_LEFS] {
    read_lef $lef
  }
  foreach library [correlation::input CORRELATION_LIBS] {
    read_liberty $library
  }
  read_def [correlation::input CORRELATION_DEF]

  set ::clock_tree_built 1
  read_sdc [correlation::input CORRELATION_SDC]
  set_propagated_clock [all_clocks]
  correlation::read_parasitics [correlation::input CORRELATION_SPEF]

  set count [correlation::setting CORRELATION_SLEW_COUNT]
  report_check_types -max_slew -max_count $count -digits 4 -no_line_splits > $out/signoff_slews.rpt
  exit 0
}

if {$role ne "flow"} {
  correlation::fail "CORRELATION_ROLE is $role, not signoff or flow"
}

# ----------------------------------------------------------------------------
# Flow side, as the routed ECO times
# ----------------------------------------------------------------------------
define_corners slow fast
foreach library [correlation::input SLOW_LIB_FILES] {
  read_liberty -corner slow $library
}
foreach library [correlation::input FAST_LIB_FILES] {
  read_liberty -corner fast $library
}
read_db [correlation::input CORRELATION_ODB]

set ::clock_tree_built 1
read_sdc [correlation::input CORRELATION_SDC]
set_propagated_clock [all_clocks]
source [correlation::readable [file join [correlation::setting PLATFORM_DIR] setRC.tcl]]
correlation::read_parasitics [correlation::input CORRELATION_SPEF]

# ----------------------------------------------------------------------------
# Listed endpoints and pins
# ----------------------------------------------------------------------------
# Each value is the worst over both corners, as the ECO's margins read it.
proc correlation::names {path} {
  set channel [open $path]
  set names [lsearch -all -inline -not [split [read $channel] \n] {}]
  close $channel
  if {![llength $names]} {
    correlation::fail "$path lists nothing"
  }
  return $names
}

proc correlation::object {name} {
  set found [get_pins -quiet $name]
  if {![llength $found]} {
    set found [get_ports -quiet $name]
  }
  if {[llength $found] != 1} {
    correlation::fail "$name matches [llength $found] pins or ports"
  }
  return $found
}

# Pins that case analysis holds at 0 or 1 get no slew, or only the wire's,
# from this timer, while sign-off checks them all the same.
proc correlation::constant {object} {
  if {[get_property $object is_port]} {
    return 0
  }
  expr {[::sta::pin_sim_logic_value $object] in {0 1}}
}

set result [open $out/flow.tsv w]
foreach name [correlation::names [correlation::input CORRELATION_ENDPOINTS]] {
  set slack [get_property [correlation::object $name] slack_max]
  if {![string is double -strict $slack]} {
    correlation::fail "endpoint $name has no setup slack"
  }
  puts $result "endpoint\t$name\t$slack"
}
foreach name [correlation::names [correlation::input CORRELATION_PINS]] {
  set object [correlation::object $name]
  set slew [get_property $object slew_max]
  if {![string is double -strict $slew]} {
    correlation::fail "pin $name has no slew"
  }
  puts $result "pin\t$name\t$slew\t[correlation::constant $object]"
}
close $result
