# ============================================================================
# hold_spef.tcl : hold buffers taken out in the timer on SPEF
# ============================================================================

namespace eval hold {
  variable header {}
  variable hold_index {}
  variable fragment ""
  variable corner_args {}
  variable spef_name
  variable spef_index
  variable net_lines
  variable pin_net
  variable merged_into
}

# Cell delay of a buffer on the early paths, as the ECO prices it
proc hold::cell_delay {name} {
  set delay 0.0
  foreach edge {rise fall} {
    set input [get_property [get_pins $name/A] arrival_min_$edge]
    set output [get_property [get_pins $name/Y] arrival_min_$edge]
    if {[string is double -strict $input] && [string is double -strict $output]} {
      set delay [expr {max($delay, $output - $input)}]
    }
  }
  return $delay
}

proc hold::pin_slack {object} {
  set slack [get_property $object slack_min]
  if {![string is double -strict $slack]} {
    return 1e30
  }
  return $slack
}

# ----------------------------------------------------------------------------
# Extracted nets around the hold buffers
# ----------------------------------------------------------------------------
# The SPEF is kept only for the nets that touch a hold buffer. Each net's
# section is held as lines, with names by index of the name map. The
# sections that change are written to the fragment file and read with the
# given read_spef options (every corner when there are none).
proc hold::read_nets {spef_file fragment_file corners} {
  variable fragment
  variable corner_args
  variable header
  variable hold_index
  variable spef_name
  variable spef_index
  variable net_lines
  variable pin_net
  variable merged_into
  set fragment $fragment_file
  set corner_args $corners

  set channel [open $spef_file]
  set spef_lines [split [read $channel] \n]
  close $channel

  set header {}
  set hold_index {}
  array unset spef_name
  array unset spef_index
  array unset net_lines
  array unset pin_net
  array unset merged_into
  array set spef_name {}
  array set spef_index {}
  array set net_lines {}
  array set pin_net {}
  array set merged_into {}
  set section header
  set current {}
  foreach line $spef_lines {
    switch -- $section {
      header {
        if {$line eq "*NAME_MAP"} {
          set section names
        } else {
          lappend header $line
        }
      }
      names {
        if {[regexp {^\*(\d+) (\S+)$} $line -> index name]} {
          set plain [regsub -all {\\(.)} $name {\1}]
          set spef_name($index) $name
          set spef_index($plain) $index
          if {[regexp {(^|/)hold[0-9]+$} $plain]} {
            dict set hold_index $index 1
          }
        } elseif {[string match {\*D_NET *} $line]} {
          set section nets
          set current [list $line]
        }
      }
      nets {
        if {[string match {\*D_NET *} $line]} {
          set current [list $line]
        } elseif {$line eq "*END"} {
          lappend current $line
          regexp {^\*D_NET \*(\d+) } [lindex $current 0] -> net_index
          foreach item $current {
            if {[regexp {^\*I \*(\d+):(\S+) } $item -> instance pin] && [dict exists $hold_index $instance]} {
              set net_lines($net_index) $current
              break
            }
          }
          set current {}
        } elseif {[llength $current]} {
          lappend current $line
        }
      }
    }
  }
  if {$section ne "nets"} {
    error "no nets in $spef_file"
  }

  # Hold buffer pins by net index, from each net's connections
  foreach net_index [array names net_lines] {
    foreach item $net_lines($net_index) {
      if {[regexp {^\*I \*(\d+):(A|Y) } $item -> instance pin] && [dict exists $hold_index $instance]} {
        set pin_net($instance,$pin) $net_index
      }
    }
  }
}

# A buffer with extracted nets on both pins
proc hold::has_nets {name} {
  variable spef_index
  variable pin_net
  return [expr {[info exists spef_index($name)] && [info exists pin_net($spef_index($name),A)]
    && [info exists pin_net($spef_index($name),Y)]}]
}

# Nets merged so far, each pointing at the net that took it over
proc hold::current_net {index} {
  variable merged_into
  while {[info exists merged_into($index)]} {
    set index $merged_into($index)
  }
  return $index
}

proc hold::has_port {index} {
  variable net_lines
  return [expr {[lsearch -glob $net_lines($index) {\*P *}] >= 0}]
}

# One section with the buffer's two nets joined at its site. The dropped
# net's nodes take new numbers in the kept net, and the buffer's two pins
# become one new node of it.
proc hold::merged_section {keep drop instance} {
  variable net_lines
  set last 0
  foreach {- node} [regexp -all -inline "\\*$keep:(\\d+)" [join $net_lines($keep) \n]] {
    set last [expr {max($last, $node)}]
  }
  set junction "*$keep:[incr last]"
  set renumbered [dict create]
  set total 0.0
  set connections {}
  set caps {}
  set resistors {}
  foreach index [list $keep $drop] {
    set part ""
    foreach line $net_lines($index) {
      if {[regexp {^\*D_NET \S+ (\S+)} $line -> cap]} {
        set total [expr {$total + $cap}]
        continue
      }
      if {$line in {*CONN *CAP *RES *END} || [string trim $line] eq ""} {
        set part $line
        continue
      }
      if {$part eq "*CONN"} {
        if {![regexp "^\\*I \\*$instance:\[AY\] " $line]} {
          lappend connections $line
        }
        continue
      }
      set fields [lrange $line 1 end]
      set nodes {}
      foreach field [lrange $fields 0 end-1] {
        if {[regexp "^\\*$instance:\[AY\]\$" $field]} {
          set field $junction
        } elseif {[regexp "^\\*$drop:(\\d+)\$" $field -> node]} {
          if {![dict exists $renumbered $node]} {
            dict set renumbered $node [incr last]
          }
          set field "*$keep:[dict get $renumbered $node]"
        }
        lappend nodes $field
      }
      set entry [concat $nodes [lindex $fields end]]
      if {$part eq "*CAP"} {
        lappend caps $entry
      } elseif {$part eq "*RES"} {
        lappend resistors $entry
      }
    }
  }
  # A coupling between the two nets now lies within one net. Each side
  # keeps its share as a ground capacitance, as the two sections had it.
  set own [dict create]
  foreach entry $caps {
    dict set own [lindex $entry 0] 1
  }
  foreach entry $resistors {
    dict set own [lindex $entry 0] 1
    dict set own [lindex $entry 1] 1
  }
  set lines [list "*D_NET *$keep $total" *CONN {*}$connections *CAP]
  set count 0
  foreach entry $caps {
    if {[llength $entry] == 3 && [dict exists $own [lindex $entry 1]]} {
      set entry [lreplace $entry 1 1]
    }
    lappend lines "[incr count] [join $entry]"
  }
  lappend lines *RES
  set count 0
  foreach entry $resistors {
    lappend lines "[incr count] [join $entry]"
  }
  lappend lines *END
  return $lines
}

# A SPEF of the given sections, with the names they use
proc hold::read_sections {sections} {
  variable fragment
  variable corner_args
  variable header
  variable spef_name
  set used [dict create]
  foreach section $sections {
    foreach token [regexp -all -inline {\*\d+} [join $section \n]] {
      dict set used [string range $token 1 end] 1
    }
  }
  set channel [open $fragment w]
  puts $channel [join $header \n]
  puts $channel "*NAME_MAP"
  foreach index [dict keys $used] {
    if {[info exists spef_name($index)]} {
      puts $channel "*$index $spef_name($index)"
    }
  }
  puts $channel ""
  foreach section $sections {
    puts $channel [join $section \n]
    puts $channel ""
  }
  close $channel
  read_spef {*}$corner_args $fragment
}

# ----------------------------------------------------------------------------
# Taking a buffer out in the timer
# ----------------------------------------------------------------------------
# Each move of a pin would warn that the net's parasitics lack it, which
# the section read after it mends.
suppress_message STA 3192

# The net on the port side is kept, else the input net. The pins of the
# other net move over, and the buffer stays in the netlist, unconnected on
# the kept side, so that it can be put back exactly.
proc hold::take_out {name} {
  variable spef_index
  variable pin_net
  set instance $spef_index($name)
  set in_index [hold::current_net $pin_net($instance,A)]
  set out_index [hold::current_net $pin_net($instance,Y)]
  set in_net [get_nets -of_objects [get_pins $name/A]]
  set out_net [get_nets -of_objects [get_pins $name/Y]]
  if {[hold::has_port $in_index] && [hold::has_port $out_index]} {
    return {}
  }
  if {[hold::has_port $out_index]} {
    set edit [list $out_net $in_net [get_pins $name/Y] [get_pins $name/A] $out_index $in_index]
  } else {
    set edit [list $in_net $out_net [get_pins $name/A] [get_pins $name/Y] $in_index $out_index]
  }
  lassign $edit keep_net drop_net keep_pin drop_pin keep drop
  set moved {}
  foreach pin [get_pins -of_objects $drop_net] {
    if {$pin ne $drop_pin} {
      lappend moved $pin
    }
  }
  foreach pin $moved {
    disconnect_pin $drop_net $pin
    connect_pin $keep_net $pin
  }
  disconnect_pin $keep_net $keep_pin
  set section [hold::merged_section $keep $drop $instance]
  hold::read_sections [list $section]
  return [list {*}$edit $moved $section]
}

# The buffer's pins as they were, without parasitics
proc hold::reconnect {edit} {
  lassign $edit keep_net drop_net keep_pin drop_pin keep drop moved
  foreach pin $moved {
    disconnect_pin $keep_net $pin
    connect_pin $drop_net $pin
  }
  connect_pin $keep_net $keep_pin
}

proc hold::put_back {edit} {
  variable net_lines
  hold::reconnect $edit
  lassign $edit - - - - keep drop
  hold::read_sections [list $net_lines($keep) $net_lines($drop)]
}

# A buffer kept out: later ones see its two nets as one
proc hold::keep_out {edit} {
  variable net_lines
  variable merged_into
  lassign $edit - - - - keep drop moved section
  set net_lines($keep) $section
  set merged_into($drop) $keep
}

# Worst hold slack at the buffer's former loads
proc hold::loads_slack {loads} {
  set slack 1e30
  foreach load $loads {
    set slack [expr {min($slack, [hold::pin_slack $load])}]
  }
  return $slack
}

proc hold::loads {name} {
  set loads {}
  set net [get_nets -of_objects [get_pins $name/Y]]
  foreach pin [get_pins -of_objects $net] {
    if {[get_full_name $pin] ne "$name/Y"} {
      lappend loads $pin
    }
  }
  lappend loads {*}[get_ports -quiet -of_objects $net]
  return $loads
}
