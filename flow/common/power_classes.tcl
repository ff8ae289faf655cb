# ============================================================================
# power_classes.tcl : instance roles, clock paths and clock-pin power
# ============================================================================

# The netlist, parasitics, loads and activity are those of the sign-off
# power run, read in the same order and with the same units.
foreach library $::env(POWER_LIBS) {
  read_liberty $library
}
read_db $::env(POWER_ODB)
sta::set_path_divider $::env(POWER_SPEF_DIVIDER)
read_spef $::env(POWER_SPEF)
sta::set_path_divider /
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $::env(POWER_SDC)
namespace eval ::so {}
source $::env(POWER_ACTIVITY)

set blocks $::env(POWER_BLOCKS)
set scene [sta::cmd_scene]

proc plain_name {object} {
  return [string map {\\ {}} [get_full_name $object]]
}

proc connected_pins {inst} {
  set pins {}
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
    lappend pins $pin
  }
  return $pins
}

# ----------------------------------------------------------------------------
# Roles
# ----------------------------------------------------------------------------
# A register has a register clock pin. A clock gate has a clock pin that
# clocks no storage of its own, and a memory says so in its Liberty.
proc cell_facts {ref inst} {
  global facts
  if {![info exists facts($ref)]} {
    set library_cell [get_lib_cells -of_objects $inst]
    set pins [dict create]
    foreach library_pin [get_lib_pins -of_objects $library_cell] {
      dict set pins [get_property $library_pin name] \
        [list [get_property $library_pin is_clock] [get_property $library_pin is_register_clock]]
    }
    set facts($ref) [list [get_property $library_cell is_memory] [get_property $library_cell is_buffer] \
                       [get_property $library_cell is_inverter] $pins]
  }
  return $facts($ref)
}

proc is_clock_pin {ref inst pin} {
  return [lindex [dict get [lindex [cell_facts $ref $inst] 3] [[$pin liberty_port] name]] 0]
}

set role [dict create]
set clock_pins {}
foreach inst [sta::network_leaf_instances] {
  set name [plain_name $inst]
  if {[$inst liberty_cell] eq "NULL"} {
    dict set role $name none
    continue
  }
  set ref [get_property $inst ref_name]
  lassign [cell_facts $ref $inst] memory buffer inverter pins
  set register 0
  set clock {}
  set signals [connected_pins $inst]
  foreach pin $signals {
    lassign [dict get $pins [[$pin liberty_port] name]] is_clock is_register_clock
    if {$is_register_clock} { set register 1 }
    if {$is_clock} { lappend clock $pin }
  }
  if {[lsearch -exact $blocks $ref] >= 0} {
    set kind block
  } elseif {$memory} {
    set kind memory
  } elseif {$register} {
    set kind register
  } elseif {[llength $clock] > 0} {
    set kind gate
  } elseif {$buffer} {
    set kind buffer
  } elseif {$inverter} {
    set kind inverter
  } elseif {[llength $signals] == 0} {
    set kind physical
  } else {
    set kind logic
  }
  dict set role $name $kind
  foreach pin $clock {
    lappend clock_pins [list $pin $inst $kind]
  }
}

# ----------------------------------------------------------------------------
# Clock paths
# ----------------------------------------------------------------------------
# Each clock pin is traced back through buffers and inverters to the nearest
# clock gate or to a port. Any other driver stops the script, because the
# gating figures would then be wrong.
set tree [dict create]
set source_of [dict create]

proc clock_source {pin} {
  global role tree source_of
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} { error "clock pin [plain_name $pin] has no net" }
  set key [plain_name $net]
  if {[dict exists $source_of $key]} { return [dict get $source_of $key] }

  set drivers [get_pins -quiet -of_objects $net -filter "direction==output"]
  set ports [get_ports -quiet -of_objects $net -filter "direction==input"]
  if {[llength $drivers] + [llength $ports] != 1} {
    error "clock net $key has [llength $drivers] driving pins and [llength $ports] input ports"
  }
  if {[llength $ports] == 1} {
    set found [list - [plain_name $ports]]
  } else {
    set driver [lindex $drivers 0]
    set inst [get_cells -of_objects $driver]
    set name [plain_name $inst]
    set kind [dict get $role $name]
    if {$kind eq "gate"} {
      set found [list $name [lindex [clock_source [gate_clock_pin $inst]] 1]]
    } elseif {$kind eq "buffer" || $kind eq "inverter"} {
      dict set tree $name 1
      set inputs [get_pins -of_objects $inst -filter "direction==input"]
      if {[llength $inputs] != 1} { error "clock $kind $name has [llength $inputs] inputs" }
      set found [clock_source [lindex $inputs 0]]
    } else {
      error "clock net $key is driven by $kind $name ([get_property $inst ref_name])"
    }
  }
  dict set source_of $key $found
  return $found
}

proc gate_clock_pin {inst} {
  global clock_of
  return $clock_of([plain_name $inst])
}

foreach entry $clock_pins {
  lassign $entry pin inst kind
  set clock_of([plain_name $inst]) $pin
}

set table [open $::env(POWER_OUT)/clock_pins.tsv w]
puts $table "pin\tinstance\tkind\tgate\troot\tdensity\tduty\tsource"
foreach entry $clock_pins {
  lassign $entry pin inst kind
  lassign [clock_source $pin] gate root
  lassign [get_property $pin activity] density duty origin
  puts $table [join [list [plain_name $pin] [plain_name $inst] $kind $gate $root $density $duty $origin] \t]
}
close $table

# Free clocks at the ports and gated clocks
set table [open $::env(POWER_OUT)/roots.tsv w]
puts $table "root\tdensity\tduty\tsource"
set roots {}
foreach entry $clock_pins {
  lappend roots [lindex [clock_source [lindex $entry 0]] 1]
}
foreach root [lsort -unique $roots] {
  puts $table [join [list $root {*}[get_property [get_ports $root] activity]] \t]
}
close $table

set table [open $::env(POWER_OUT)/gates.tsv w]
puts $table "gate\troot\tdensity\tduty\tsource"
foreach entry $clock_pins {
  lassign $entry pin inst kind
  if {$kind ne "gate"} continue
  set outputs [get_pins -of_objects $inst -filter "direction==output"]
  if {[llength $outputs] != 1} { error "clock gate [plain_name $inst] has [llength $outputs] outputs" }
  set root [lindex [clock_source $pin] 1]
  puts $table [join [list [plain_name $inst] $root {*}[get_property [lindex $outputs 0] activity]] \t]
}
close $table

# ----------------------------------------------------------------------------
# Instance power
# ----------------------------------------------------------------------------
# Power as sign-off computed it, then the internal power of each register and
# memory with every pin but its clock pins at zero toggle density. Duties are
# kept, so the state conditions of the clock pin's Liberty tables weigh as
# before, and what remains is the clock pin's own internal power.
set measured [dict create]
foreach inst [sta::network_leaf_instances] {
  set name [plain_name $inst]
  if {[$inst liberty_cell] eq "NULL"} continue
  dict set measured $name [sta::instance_power $inst $scene]
}

# Every duty is read before the first change, since each change makes the
# timer propagate the activity of the whole design again at the next read.
set clocked {}
set quiet {}
foreach inst [sta::network_leaf_instances] {
  set kind [dict get $role [plain_name $inst]]
  if {$kind ne "register" && $kind ne "memory"} continue
  lappend clocked $inst
  set ref [get_property $inst ref_name]
  foreach pin [connected_pins $inst] {
    if {[is_clock_pin $ref $inst $pin]} continue
    lappend quiet [list $pin [lindex [get_property $pin activity] 1]]
  }
}
foreach entry $quiet {
  lassign $entry pin duty
  sta::set_power_pin_activity $pin 0 $duty
}
set clock_pin_power [dict create]
foreach inst $clocked {
  dict set clock_pin_power [plain_name $inst] [lindex [sta::instance_power $inst $scene] 0]
}

set table [open $::env(POWER_OUT)/instances.tsv w]
puts $table "instance\tcell\tkind\ton_clock_tree\tinternal_w\tswitching_w\tleakage_w\ttotal_w\tclock_pin_w"
foreach inst [sta::network_leaf_instances] {
  set name [plain_name $inst]
  set kind [dict get $role $name]
  set power {- - - -}
  if {[dict exists $measured $name]} { set power [dict get $measured $name] }
  set clock_pin -
  if {[dict exists $clock_pin_power $name]} { set clock_pin [dict get $clock_pin_power $name] }
  puts $table [join [list $name [get_property $inst ref_name] $kind [dict exists $tree $name] {*}$power $clock_pin] \t]
}
close $table
puts "POWER CLASSES DONE"
