# ============================================================================
# hold_report.tcl : the top's hold buffers, sorted by cause
# ============================================================================

# ----------------------------------------------------------------------------
# Design, constraints and extracted wires
# ----------------------------------------------------------------------------
foreach lef $::env(HOLD_LEFS) {
  read_lef $lef
}
foreach library $::env(HOLD_LIBS) {
  read_liberty $library
}
read_def $::env(HOLD_DEF)

set ::clock_tree_built 1
read_sdc $::env(HOLD_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(HOLD_SPEF)

# Every driver must carry extracted wires, or the slacks below mean nothing.
with_output_to_variable annotation {report_parasitic_annotation}
if {![regexp {Found 0 unannotated drivers} $annotation] || ![regexp {Found 0 partially unannotated drivers} $annotation]} {
  error "parasitics incomplete:\n$annotation"
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set out   $::env(HOLD_OUT)
file mkdir $out

namespace eval hold {}

# ----------------------------------------------------------------------------
# Netlist helpers
# ----------------------------------------------------------------------------
proc hold::is_hold {inst} {
  return [regexp {(^|/)hold[0-9]+$} [$inst getName]]
}

proc hold::is_repeater {inst} {
  return [regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]
}

proc hold::is_iterm {object} {
  return [string match *dbITerm $object]
}

# Net driver, a cell output or an input port
proc hold::driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return $bterm
    }
  }
  return NULL
}

proc hold::escape {name} {
  return [string map {[ \\[ ] \\]} $name]
}

# Timing pin of a database pin or port
proc hold::sta_pin {object} {
  if {[hold::is_iterm $object]} {
    set name "[[$object getInst] getName]/[hold::escape [[$object getMTerm] getName]]"
    set pin [get_pins -quiet $name]
  } else {
    set name [hold::escape [$object getName]]
    set pin [get_ports -quiet $name]
  }
  if {[llength $pin] != 1} {
    error "no single timing pin for $name"
  }
  return $pin
}

proc hold::label {object} {
  if {[hold::is_iterm $object]} {
    return "[[$object getInst] getName]/[[$object getMTerm] getName]"
  }
  return [$object getName]
}

proc hold::location {object} {
  if {[hold::is_iterm $object]} {
    set inst [$object getInst]
    if {[[$inst getMaster] isBlock]} {
      lassign [$object getAvgXY] found x y
      if {!$found} {
        error "no pin shape at [hold::label $object]"
      }
      return [list $x $y]
    }
    set box [$inst getBBox]
  } else {
    set box [$object getBBox]
  }
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc hold::distance {from to} {
  lassign [hold::location $from] x0 y0
  lassign [hold::location $to] x1 y1
  return [expr {double(abs($x0 - $x1) + abs($y0 - $y1)) / $::dbu}]
}

# Walks from a sink back through repeaters to the pin that drives the
# data, counting hold buffers and other repeaters on the way. A lock-up
# latch is passed through to its own data input.
proc hold::trace_back {sink} {
  set hold_count 0
  set other_count 0
  set latch ""
  set object $sink
  while 1 {
    set net [$object getNet]
    if {$net eq "NULL"} {
      error "[hold::label $object] is not connected"
    }
    set driver [hold::driver $net]
    if {$driver eq "NULL"} {
      error "net [$net getName] has no driver"
    }
    if {![hold::is_iterm $driver]} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[hold::is_repeater $inst]} {
      if {[hold::is_hold $inst]} {
        incr hold_count
      } else {
        incr other_count
      }
      set object [$inst findITerm A]
    } elseif {[string match DLL* $master] && $latch eq ""} {
      set latch [$inst getName]
      set object [$inst findITerm D]
    } else {
      break
    }
  }
  return [list $driver $hold_count $other_count $latch]
}

# Terminal loads of a repeater's output, through further repeaters
proc hold::loads {inst} {
  set found {}
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL"} {
    return {}
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set load [$iterm getInst]
    if {[hold::is_repeater $load]} {
      lappend found {*}[hold::loads $load]
    } else {
      lappend found $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    lappend found $bterm
  }
  return $found
}

# Kind of a path's end, or of a buffer's load
proc hold::end_kind {object} {
  if {![hold::is_iterm $object]} {
    return "output port"
  }
  set inst [$object getInst]
  set master [[$inst getMaster] getName]
  set pin [[$object getMTerm] getName]
  if {[[$inst getMaster] isBlock]} {
    if {[string match scan_in* $pin]} {
      return "partition scan_in"
    }
    return "partition input"
  }
  if {[string match SDF* $master] || [string match DFF* $master]} {
    switch -- $pin {
      SI      {return "flop SI"}
      SE      {return "flop SE"}
      D       {return "flop D"}
      default {return "flop $pin"}
    }
  }
  if {[string match DLL* $master]} {
    return "lock-up latch D"
  }
  if {[string match ICG* $master]} {
    return "clock gate $pin"
  }
  return "gate input"
}

# Kind of a path's start
proc hold::start_kind {object} {
  if {![hold::is_iterm $object]} {
    return "input port"
  }
  set inst [$object getInst]
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock]} {
    return "partition output"
  }
  if {[string match SDF* $master] || [string match DFF* $master]} {
    return "top flop"
  }
  if {[string match DLL* $master]} {
    return "lock-up latch"
  }
  return "gate output"
}

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# Driving cells from the leaf to the root, clock gates included
array set clock_path_of_net {}
proc hold::clock_path {iterm} {
  set net [$iterm getNet]
  set first [$net getName]
  if {[info exists ::clock_path_of_net($first)]} {
    return $::clock_path_of_net($first)
  }
  set path {}
  while {$net ne "NULL"} {
    set driver [hold::driver $net]
    if {$driver eq "NULL"} {
      error "clock net [$net getName] has no driver"
    }
    if {![hold::is_iterm $driver]} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    lappend path [$inst getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[hold::is_repeater $inst]} {
      set net [[$inst findITerm A] getNet]
    } else {
      error "clock of [hold::label $iterm] passes $master [$inst getName]"
    }
  }
  set ::clock_path_of_net($first) $path
  return $path
}

# Stages from the leaves to the last shared stage, 0 on one leaf
proc hold::stages_apart {launch_path capture_path} {
  set launch_up [lreverse $launch_path]
  set capture_up [lreverse $capture_path]
  set common 0
  foreach a $launch_up b $capture_up {
    if {$a ne $b} {
      break
    }
    incr common
  }
  return [expr {max([llength $launch_path], [llength $capture_path]) - $common}]
}

# The clock gate nearest the leaf, or "" for an ungated register
proc hold::gate {path} {
  foreach name $path {
    if {[string match ICG* [[[$::block findInst $name] getMaster] getName]]} {
      return $name
    }
  }
  return ""
}

proc hold::clock_pin {inst} {
  if {[[$inst getMaster] isBlock]} {
    return [$inst findITerm core_clk]
  }
  return [$inst findITerm CLK]
}

# ----------------------------------------------------------------------------
# Partition clock insertion from its timing model
# ----------------------------------------------------------------------------
# The partition's model times its pins from its clock pin and gives its own
# tree's delay only as the min and max clock tree path tables, read here at
# the clock pin's slew.
proc hold::tree_path {text type slew} {
  set pin_start [string first {pin("core_clk")} $text]
  set type_start [string first "timing_type : $type;" $text $pin_start]
  if {$pin_start < 0 || $type_start < 0} {
    error "no $type table on core_clk in the partition model"
  }
  if {![regexp -start $type_start {cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"\)} $text -> template values]} {
    error "no rise table for $type"
  }
  set pattern "lu_table_template\\($template\\)"
  append pattern {\s*\{[^\}]*index_1\("([^"]+)"\)}
  if {![regexp $pattern $text -> index]} {
    error "no template $template"
  }
  set index [split $index ,]
  set values [split $values ,]
  if {[llength $index] != [llength $values]} {
    error "$type: [llength $values] values for [llength $index] slews"
  }
  for {set i 1} {$i < [llength $index] - 1 && [lindex $index $i] < $slew} {incr i} {}
  set x0 [lindex $index [expr {$i - 1}]]
  set x1 [lindex $index $i]
  set y0 [lindex $values [expr {$i - 1}]]
  set y1 [lindex $values $i]
  return [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
}

set model [open $::env(HOLD_PARTITION_LIB)]
set model_text [read $model]
close $model

array set partition_tree {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set clock_pin [hold::sta_pin [$inst findITerm core_clk]]
  set slew [get_property $clock_pin slew_max_rise]
  set partition_tree([$inst getName]) [list \
    [hold::tree_path $model_text min_clock_tree_path $slew] \
    [hold::tree_path $model_text max_clock_tree_path $slew]]
}

# ----------------------------------------------------------------------------
# Timing of one path
# ----------------------------------------------------------------------------
proc hold::ps {seconds} {
  return [sta::time_sta_ui $seconds]
}

# Database object of a timing pin or port
proc hold::db_object {pin} {
  if {[get_property $pin is_port]} {
    set object [$::block findBTerm [get_full_name $pin]]
  } else {
    set object [sta::sta_to_db_pin $pin]
  }
  if {$object eq "NULL" || $object eq ""} {
    error "no database object for [get_full_name $pin]"
  }
  return $object
}

# Clock arrival of the register behind a path's end, early and nominal.
# A partition's own tree is added at the mean of its model's two tables.
proc hold::clock_arrival {object} {
  set inst [$object getInst]
  set pin [hold::sta_pin [hold::clock_pin $inst]]
  set early [get_property $pin arrival_min_rise]
  set nominal [expr {($early + [get_property $pin arrival_max_rise]) / 2}]
  if {[info exists ::partition_tree([$inst getName])]} {
    lassign $::partition_tree([$inst getName]) tree_min tree_max
    set nominal [expr {$nominal + ($tree_min + $tree_max) / 2}]
  }
  return [list $early $nominal]
}

# Worst early path with its slack, clock term, nominal skew, hold buffer
# delay and ends. The clock term is capture late less launch early less
# the common path's credit, as the check takes them at the pins. A port's
# side is taken at its own arrival or at the output delay's reference.
proc hold::early_path {args} {
  set ends [find_timing_paths -path_delay min {*}$args]
  if {![llength $ends]} {
    return {}
  }
  set end [lindex $ends 0]
  set slack [get_property $end slack]
  set points [get_property $end points]

  set buffer_delay 0.0
  set previous ""
  foreach point $points {
    if {$previous ne "" && [regexp {(^|/)hold[0-9]+/Y$} [get_full_name [get_property $point pin]]]} {
      set buffer_delay [expr {$buffer_delay + [get_property $point arrival] - [get_property $previous arrival]}]
    }
    set previous $point
  }

  set start [hold::db_object [get_property $end startpoint]]
  set finish [hold::db_object [get_property $end endpoint]]
  set capture_late [hold::ps [$end target_clk_delay]]
  set credit [expr {-[hold::ps [$end check_crpr]]}]
  if {[hold::is_iterm $start]} {
    lassign [hold::clock_arrival $start] launch_early launch_nominal
  } else {
    set launch_early [get_property [lindex $points 0] arrival]
    set launch_nominal $launch_early
  }
  if {[hold::is_iterm $finish]} {
    lassign [hold::clock_arrival $finish] - capture_nominal
  } else {
    set capture_nominal $capture_late
  }
  set check [expr {$capture_late - $launch_early - $credit}]
  set nominal [expr {$capture_nominal - $launch_nominal}]
  return [list $slack $check $nominal $buffer_delay $start $finish]
}

# ----------------------------------------------------------------------------
# Hold buffers by the path that they delay
# ----------------------------------------------------------------------------
# Each buffer is counted by the worst early path through its output, and
# by its own loads past further repeaters.
set buffers {}
foreach inst [$block getInsts] {
  if {[hold::is_hold $inst]} {
    lappend buffers $inst
  }
}
puts "Hold report: [llength $buffers] hold buffers"

set buffer_file [open $out/hold_buffers.csv w]
puts $buffer_file "buffer,master,start,end,start_pin,end_pin,loads,leaf,stages_apart,slack_ps,skew_check_ps,skew_nominal_ps,hold_delay_ps"
array set by_cause {}
array set by_load {}
array set by_leaf {}
set numbers {}
set not_buffers 0
foreach inst $buffers {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![string match BUF* $master]} {
    incr not_buffers
  }

  set load_kinds {}
  foreach load [hold::loads $inst] {
    set kind [hold::end_kind $load]
    if {$kind ni $load_kinds} {
      lappend load_kinds $kind
    }
  }
  set load_kinds [lsort $load_kinds]
  incr by_load([join $load_kinds " + "])

  # A mode's constants can leave a buffer on no timed path, and it is
  # counted as untimed.
  set timing [hold::early_path -through [hold::sta_pin [$inst findITerm Y]]]
  if {![llength $timing]} {
    incr by_cause(untimed,untimed)
    regexp {hold([0-9]+)$} $name -> number
    lappend numbers [list $number "untimed in this mode"]
    puts $buffer_file [join [list $name $master untimed untimed "" "" [join $load_kinds " + "] "" "" "" "" "" ""] ,]
    continue
  }
  lassign $timing slack check nominal buffer_delay start_object end_object
  set start [hold::start_kind $start_object]
  set end [hold::end_kind $end_object]
  incr by_cause($start,$end)

  # Flop to flop: one leaf of the tree or two
  set leaf ""
  set apart ""
  if {$start eq "top flop" && [string match "flop *" $end]} {
    set launch_path [hold::clock_path [hold::clock_pin [$start_object getInst]]]
    set capture_path [hold::clock_path [hold::clock_pin [$end_object getInst]]]
    if {[lindex $launch_path end] eq [lindex $capture_path end]} {
      set leaf [expr {[lindex $launch_path 0] eq [lindex $capture_path 0] ? "same" : "different"}]
      set apart [hold::stages_apart $launch_path $capture_path]
      incr by_leaf($end,$leaf)
    }
  }

  regexp {hold([0-9]+)$} $name -> number
  lappend numbers [list $number "$start to $end"]

  puts $buffer_file [join [list $name $master $start $end [hold::label $start_object] [hold::label $end_object] \
    [join $load_kinds " + "] $leaf $apart [format %.1f $slack] [format %.1f $check] [format %.1f $nominal] \
    [format %.1f $buffer_delay]] ,]
}
close $buffer_file
if {$not_buffers} {
  error "$not_buffers cells named hold* are not buffers"
}

# Blocks of consecutive numbers, each from one repair
set blocks {}
set block_start ""
foreach entry [lsort -integer -index 0 $numbers] {
  lassign $entry number cause
  if {$block_start eq "" || $number - $previous_number > 1000} {
    set block_start $number
    lappend blocks $block_start
  }
  dict incr block_count($block_start) $cause
  set block_last($block_start) $number
  set previous_number $number
}

# ----------------------------------------------------------------------------
# Scan links in chain order
# ----------------------------------------------------------------------------
# Chain p runs from scan_in[p] through bank p's two chains (scan_out[0]
# back into scan_in[1] over the top), from the bank's scan_out[1] through
# the top's flops in the order of the stitch, and ends on scan_out[p].
set chains {}
set chain_file [open $::env(HOLD_CHAINS)]
while {[gets $chain_file line] >= 0} {
  if {[regexp {^chain (\d+) (\S+) (\S+) (\d+)$} $line -> chain in_port out_port count]} {
    lappend chains $chain
    set chain_in($chain) $in_port
    set chain_out($chain) $out_port
    set chain_count($chain) $count
    set chain_flops($chain) {}
  } elseif {[regexp {^\s+(\S+)$} $line -> name] && [llength $chains]} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "chain $chain: no cell $name"
    }
    lappend chain_flops($chain) $inst
  } elseif {[string trim $line] ne ""} {
    error "chain file: unread line '$line'"
  }
}
close $chain_file
if {![llength $chains]} {
  error "no chains in $::env(HOLD_CHAINS)"
}

# Each link: chain, place in the chain, kind, launch object, sink object
set links {}
foreach chain $chains {
  set flops $chain_flops($chain)
  if {[llength $flops] != $chain_count($chain)} {
    error "chain $chain lists [llength $flops] flops, not $chain_count($chain)"
  }
  set in_port [$block findBTerm $chain_in($chain)]
  set out_port [$block findBTerm $chain_out($chain)]
  if {$in_port eq "NULL" || $out_port eq "NULL"} {
    error "chain $chain: no port $chain_in($chain) or $chain_out($chain)"
  }

  # The partition behind the first flop
  lassign [hold::trace_back [[lindex $flops 0] findITerm SI]] bank_out
  if {![hold::is_iterm $bank_out] || ![[[$bank_out getInst] getMaster] isBlock]} {
    error "chain $chain: first flop is fed by [hold::label $bank_out], not a partition"
  }
  set bank [$bank_out getInst]
  set chain_start($chain) $bank_out
  set chain_end($chain) $out_port
  lappend links [list $chain 0 "port to partition" $in_port [$bank findITerm {scan_in[0]}]]
  lappend links [list $chain 1 "partition to partition" [$bank findITerm {scan_out[0]}] [$bank findITerm {scan_in[1]}]]
  lappend links [list $chain 2 "partition to top" $bank_out [[lindex $flops 0] findITerm SI]]
  set place 3
  foreach launch [lrange $flops 0 end-1] capture [lrange $flops 1 end] {
    lappend links [list $chain $place "top" [$launch findITerm QN] [$capture findITerm SI]]
    incr place
  }
  lappend links [list $chain $place "top to port" [[lindex $flops end] findITerm QN] $out_port]
}

set link_file [open $out/scan_links.csv w]
puts $link_file "chain,place,kind,launch,capture,domain,latch,leaf,stages_apart,distance_um,hold_buffers,other_repeaters,slack_ps,skew_check_ps,skew_nominal_ps,hold_delay_ps,slack_without_ps,clock_gates"
set link_rows {}
foreach link $links {
  lassign $link chain place kind source sink
  lassign [hold::trace_back $sink] driver hold_count other_count latch
  if {$driver ne $source} {
    error "chain $chain, link $place: [hold::label $sink] is fed by [hold::label $driver], not [hold::label $source]"
  }

  set launch [expr {[hold::is_iterm $source] ? [$source getInst] : ""}]
  set capture [expr {[hold::is_iterm $sink] ? [$sink getInst] : ""}]
  set domain ""
  set leaf ""
  set apart ""
  set gates ""
  if {$launch ne "" && $capture ne ""} {
    set launch_path [hold::clock_path [hold::clock_pin $launch]]
    set capture_path [hold::clock_path [hold::clock_pin $capture]]
    set launch_root [lindex $launch_path end]
    set capture_root [lindex $capture_path end]
    set domain [expr {$launch_root eq $capture_root ? "same" : "crossing"}]
    set leaf [expr {[lindex $launch_path 0] eq [lindex $capture_path 0] ? "same" : "different"}]
    set apart [hold::stages_apart $launch_path $capture_path]
    set launch_gate [hold::gate $launch_path]
    set capture_gate [hold::gate $capture_path]
    if {$launch_gate eq "" && $capture_gate eq ""} {
      set gates "none"
    } else {
      set gates [expr {$launch_gate eq $capture_gate ? "same" : "different"}]
    }
  }
  set distance [hold::distance $source $sink]

  set timing [hold::early_path -to [hold::sta_pin $sink]]
  if {[llength $timing]} {
    lassign $timing slack check nominal buffer_delay
    set without [expr {$slack - $buffer_delay}]
    set row [list $chain $place $kind [hold::label $source] [hold::label $sink] $domain $latch $leaf $apart \
      [format %.2f $distance] $hold_count $other_count [format %.1f $slack] [format %.1f $check] \
      [format %.1f $nominal] [format %.1f $buffer_delay] [format %.1f $without] $gates]
  } else {
    # No hold check here (a crossing between the clocks)
    set row [list $chain $place $kind [hold::label $source] [hold::label $sink] $domain $latch $leaf $apart \
      [format %.2f $distance] $hold_count $other_count "" "" "" "" "" $gates]
  }
  puts $link_file [join $row ,]
  lappend link_rows $row
}
close $link_file

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------
# A link is short of hold where its estimated slack without its hold
# buffers is below the repair's margin (ps).
set margin $::env(HOLD_MARGIN)

set report [open $out/hold_report.txt w]
proc hold::line {args} {
  puts $::report [format {*}$args]
}

hold::line "Worst hold slack                            %6.1f ps" [sta::worst_slack -min]
hold::line "Hold buffers (cells named hold*)            %6d" [llength $buffers]
hold::line ""
hold::line "By the worst early path through the buffer"
hold::line "  %-20s %-20s %6s" start end buffers
foreach key [lsort [array names by_cause]] {
  lassign [split $key ,] start end
  hold::line "  %-20s %-20s %6d" $start $end $by_cause($key)
}
hold::line ""
hold::line "By the buffer's own loads, past further repeaters"
foreach key [lsort [array names by_load]] {
  hold::line "  %-42s %6d" $key $by_load($key)
}
hold::line ""
hold::line "Flop to flop, by leaves of the tree"
foreach key [lsort [array names by_leaf]] {
  lassign [split $key ,] end leaf
  hold::line "  %-20s %-9s leaf %6d" $end $leaf $by_leaf($key)
}
hold::line ""
hold::line "By blocks of consecutive numbers"
foreach first $blocks {
  set total [tcl::mathop::+ {*}[dict values $block_count($first)]]
  hold::line "  hold%d to hold%d: %d" $first $block_last($first) $total
  dict for {cause count} $block_count($first) {
    hold::line "    %-40s %6d" $cause $count
  }
}

# Scan links between top flops of one clock
set top_links [lsearch -all -inline -exact -index 2 $link_rows top]
set timed [lsearch -all -inline -exact -index 5 $top_links same]
proc hold::bin_table {title rows column edges} {
  hold::line ""
  hold::line $title
  hold::line "  %-16s %6s %8s %8s %8s %8s" range links buffered buffers per_link short
  set low ""
  foreach high [concat $edges [list ""]] {
    set count 0
    set buffered 0
    set buffer_sum 0
    set failing 0
    foreach row $rows {
      set value [lindex $row $column]
      if {($low eq "" || $value >= $low) && ($high eq "" || $value < $high)} {
        incr count
        set buffers [lindex $row 10]
        incr buffer_sum $buffers
        if {$buffers > 0} {
          incr buffered
        }
        if {[lindex $row 16] < $::margin} {
          incr failing
        }
      }
    }
    set range [expr {$low eq "" ? "< $high" : ($high eq "" ? ">= $low" : "$low to $high")}]
    hold::line "  %-16s %6d %8d %8d %8.2f %8d" $range $count $buffered $buffer_sum \
      [expr {$count ? double($buffer_sum) / $count : 0}] $failing
    set low $high
  }
}

hold::line ""
hold::line "Scan links between top flops: %d, of one clock %d" [llength $top_links] [llength $timed]
hold::line "  capture later than launch (nominal skew > 0)  %6d" \
  [llength [lmap row $timed {if {[lindex $row 14] > 0} {set row} else continue}]]
hold::line "  hold check's clock term > 0                  %6d" \
  [llength [lmap row $timed {if {[lindex $row 13] > 0} {set row} else continue}]]
hold::line "  with hold buffers                            %6d" \
  [llength [lmap row $timed {if {[lindex $row 10] > 0} {set row} else continue}]]
hold::line "  hold buffers on them                         %6d" [tcl::mathop::+ {*}[lmap row $timed {lindex $row 10}]]
hold::line "  short of the margin without them (estimate)   %6d" \
  [llength [lmap row $timed {if {[lindex $row 16] < $margin} {set row} else continue}]]

hold::bin_table "By nominal skew, capture less launch (ps)" $timed 14 {-10 0 5 10 15 20 30 50}
hold::bin_table "By the hold check's clock term (ps)" $timed 13 {-10 0 5 10 15 20 30 50}
hold::bin_table "By stages apart in the tree (0: one leaf)" $timed 8 {1 2 3 4 5 6 8 10}
hold::bin_table "By distance (um)" $timed 9 {5 10 20 40 80}

hold::line ""
hold::line "Leaves"
foreach relation {same different} {
  set rows [lsearch -all -inline -exact -index 7 $timed $relation]
  set count [llength $rows]
  set buffer_sum [tcl::mathop::+ 0 {*}[lmap row $rows {lindex $row 10}]]
  set nominal_sum [tcl::mathop::+ 0.0 {*}[lmap row $rows {lindex $row 14}]]
  set check_sum [tcl::mathop::+ 0.0 {*}[lmap row $rows {lindex $row 13}]]
  hold::line "  %-9s leaf: %6d links, %6d buffers, %5.2f a link, mean skew %6.1f ps nominal, %6.1f ps in the check" \
    $relation $count $buffer_sum [expr {$count ? double($buffer_sum) / $count : 0}] \
    [expr {$count ? $nominal_sum / $count : 0}] [expr {$count ? $check_sum / $count : 0}]
}

hold::line ""
hold::line "Clock gates nearest the two leaves"
foreach relation {same different none} {
  set rows [lsearch -all -inline -exact -index 17 $timed $relation]
  set count [llength $rows]
  set buffer_sum [tcl::mathop::+ 0 {*}[lmap row $rows {lindex $row 10}]]
  hold::line "  %-9s gate: %6d links, %6d buffers, %5.2f a link" \
    $relation $count $buffer_sum [expr {$count ? double($buffer_sum) / $count : 0}]
}

# Links at the partitions and ports
hold::line ""
hold::line "Links at the partitions and ports"
hold::line "  %-5s %-22s %-9s %8s %8s %8s %8s %8s" chain kind buffers slack check nominal delay without
foreach row $link_rows {
  if {[lindex $row 2] eq "top"} {
    continue
  }
  lassign $row chain place kind launch capture domain latch leaf apart distance hold_count other slack check nominal delay without
  hold::line "  %-5s %-22s %-9s %8s %8s %8s %8s %8s" $chain $kind $hold_count $slack $check $nominal $delay $without
}
foreach name [lsort [array names partition_tree]] {
  lassign $partition_tree($name) tree_min tree_max
  set pin [hold::sta_pin [[$block findInst $name] findITerm core_clk]]
  hold::line "  %-8s clock pin %6.1f ps early, %6.1f ps late, tree inside %5.1f to %5.1f ps" $name \
    [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise] $tree_min $tree_max
}

# ----------------------------------------------------------------------------
# Chains taken group by group, an estimate
# ----------------------------------------------------------------------------
# Each chain keeps its flops and its runs of one clock. Within a run the
# flops are taken group by group, by clock-tree leaf or by the clock gate
# nearest the leaf (the leaf for an ungated flop), and nearest first within
# a group. By leaf, the next group is the nearest in the tree and then in
# place. By gate, which a stitch ahead of the tree can do, it is the
# nearest in place. Each new link is priced at the hold buffers that links
# as far apart in the tree carry now.
array set rate_links {}
array set rate_buffers {}
foreach row $timed {
  set apart [lindex $row 8]
  incr rate_links($apart)
  incr rate_buffers($apart) [lindex $row 10]
}

# Only distances in the tree with 20 links or more set a price. A link
# farther apart than all of them takes the dearest.
set known_apart [lsort -integer [lmap apart [array names rate_links] {
  if {$rate_links($apart) >= 20} {set apart} else continue
}]]
proc hold::rate {apart} {
  set rates [lmap known $::known_apart {expr {double($::rate_buffers($known)) / $::rate_links($known)}}]
  if {$apart > [lindex $::known_apart end]} {
    return [tcl::mathfunc::max {*}$rates]
  }
  set below [lmap known $::known_apart {
    if {$known <= $apart} {set known} else continue
  }]
  return [lindex $rates [lsearch -exact $::known_apart [lindex $below end]]]
}

proc hold::manhattan {a b} {
  lassign $a x0 y0
  lassign $b x1 y1
  return [expr {double(abs($x0 - $x1) + abs($y0 - $y1)) / $::dbu}]
}

proc hold::group_key {inst by} {
  set path [hold::clock_path [$inst findITerm CLK]]
  if {$by eq "gate" && [hold::gate $path] ne ""} {
    return [hold::gate $path]
  }
  return [lindex $path 0]
}

# Members {inst x y} nearest first from a position, with the wire
proc hold::nearest_first {members position} {
  set order {}
  set wire 0.0
  while {[llength $members]} {
    set index 0
    set best_index 0
    set best_distance ""
    foreach member $members {
      set distance [hold::manhattan $position [lrange $member 1 2]]
      if {$best_distance eq "" || $distance < $best_distance} {
        set best_index $index
        set best_distance $distance
      }
      incr index
    }
    set member [lindex $members $best_index]
    set members [lreplace $members $best_index $best_index]
    lappend order [lindex $member 0]
    set wire [expr {$wire + $best_distance}]
    set position [lrange $member 1 2]
  }
  return [list $order $wire $position]
}

# Returns the priced buffers, links, groups, wire and a dict of links by
# stages apart.
proc hold::regroup {by} {
  set expected 0.0
  set links 0
  set group_total 0
  set wire 0.0
  set by_apart [dict create]
  foreach chain $::chains {
    set flops $::chain_flops($chain)

    # runs of one clock, in chain order
    set runs {}
    set run {}
    set run_root ""
    foreach inst $flops {
      set root [lindex [hold::clock_path [$inst findITerm CLK]] end]
      if {$root ne $run_root && [llength $run]} {
        lappend runs $run
        set run {}
      }
      set run_root $root
      lappend run $inst
    }
    lappend runs $run

    set position [hold::location $::chain_start($chain)]
    foreach run $runs {
      set groups [dict create]
      foreach inst $run {
        dict lappend groups [hold::group_key $inst $by] [list $inst {*}[hold::location [$inst findITerm QN]]]
      }
      incr group_total [dict size $groups]

      set previous ""
      while {[dict size $groups]} {
        set best ""
        set best_key {}
        dict for {key members} $groups {
          set apart 0
          if {$by eq "leaf" && $previous ne ""} {
            set apart [hold::stages_apart [hold::clock_path [$previous findITerm CLK]]               [hold::clock_path [[lindex $members 0 0] findITerm CLK]]]
          }
          set nearest [tcl::mathfunc::min {*}[lmap member $members {hold::manhattan $position [lrange $member 1 2]}]]
          if {$best eq "" || $apart < [lindex $best_key 0] || ($apart == [lindex $best_key 0] && $nearest < [lindex $best_key 1])} {
            set best $key
            set best_key [list $apart $nearest]
          }
        }
        lassign [hold::nearest_first [dict get $groups $best] $position] order group_wire position
        dict unset groups $best
        set wire [expr {$wire + $group_wire}]

        foreach inst $order {
          if {$previous ne ""} {
            set apart [hold::stages_apart [hold::clock_path [$previous findITerm CLK]] \
              [hold::clock_path [$inst findITerm CLK]]]
            set expected [expr {$expected + [hold::rate $apart]}]
            dict incr by_apart $apart
            incr links
          }
          set previous $inst
        }
      }
    }
    set wire [expr {$wire + [hold::manhattan $position [hold::location $::chain_end($chain)]]}]
  }
  return [list $expected $links $group_total $wire $by_apart]
}

# Chain wire as stitched
set wire_now 0.0
foreach chain $chains {
  set previous [hold::location $chain_start($chain)]
  foreach inst $chain_flops($chain) {
    set here [hold::location [$inst findITerm QN]]
    set wire_now [expr {$wire_now + [hold::manhattan $previous $here]}]
    set previous $here
  }
  set wire_now [expr {$wire_now + [hold::manhattan $previous [hold::location $chain_end($chain)]]}]
}

set buffers_now [tcl::mathop::+ {*}[lmap row $timed {lindex $row 10}]]
foreach by {leaf gate} {
  lassign [hold::regroup $by] expected new_links group_total wire_new by_apart
  hold::line ""
  hold::line "Chains taken %s by %s (estimate)" $by $by
  hold::line "  groups over all runs of one clock           %8d" $group_total
  hold::line "  links between flops of one clock            %8d now, %8d %s by %s" [llength $timed] $new_links $by $by
  hold::line "  hold buffers on them                        %8d now, %8.0f %s by %s" $buffers_now $expected $by $by
  hold::line "  chain wire, point to point (um)             %8.0f now, %8.0f %s by %s" $wire_now $wire_new $by $by
  hold::line "  links by stages apart, with the buffers a link that prices them"
  foreach apart [lsort -integer [dict keys $by_apart]] {
    hold::line "    %2d apart %8d links, %5.2f a link" $apart [dict get $by_apart $apart] [hold::rate $apart]
  }
}
close $report
puts "Hold report: written to $out"
