# ============================================================================
# scan_swap.tcl : plain flops to their scan twins
# ============================================================================

# The flow has no scan insertion on ASAP7, so each flop is rebuilt in place as
# its scan twin under the same name, with SE on the scan enable and SI open
# until scan_stitch.tcl strings the chains.
namespace eval scan {
  variable block [ord::get_db_block]
  variable db    [ord::get_db]
}

set scan_bterm [$scan::block findBTerm $::env(SCAN_ENABLE_PORT)]
if {$scan_bterm eq "NULL"} {
  utl::error FLW 921 "no port $::env(SCAN_ENABLE_PORT)"
}
set scan_enable [$scan_bterm getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $scan::block $::env(SCAN_ENABLE_PORT)]
  $scan_bterm connect $scan_enable
}

array unset twin
foreach pair $::env(SCAN_FLOP_MAP) {
  lassign [split $pair :] plain scan
  set twin($plain) $scan
}

set swapped 0
set unscanned {}
foreach inst [$scan::block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^([A-Za-z0-9]+)(_.*)$} [$master getName] -> kind suffix]} {
    continue
  }
  if {![info exists twin($kind)]} {
    if {[$master isSequential] && [$master getType] ne "BLOCK" && ![string match ICG* $kind]} {
      lappend unscanned "[$inst getName] ([$master getName])"
    }
    continue
  }
  set scan_master [$scan::db findMaster $twin($kind)$suffix]
  if {$scan_master eq "NULL"} {
    utl::error FLW 922 "no master $twin($kind)$suffix"
  }

  set name [$inst getName]
  set nets [dict create]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set nets [[$iterm getMTerm] getName] $net
    }
  }
  set placed [$inst isPlaced]
  set location [$inst getLocation]
  set orient [$inst getOrient]
  $inst rename "${name}__plain"

  set scan_inst [odb::dbInst_create $scan::block $scan_master $name]
  dict for {pin net} $nets {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $scan_enable
  if {$placed} {
    $scan_inst setLocation {*}$location
    $scan_inst setOrient $orient
    $scan_inst setPlacementStatus PLACED
  }
  odb::dbInst_destroy $inst
  incr swapped
}

puts "Scan swap: $swapped flops now scan flops, SE on $::env(SCAN_ENABLE_PORT)"
if {[llength $unscanned] > 0} {
  puts "Scan swap: [llength $unscanned] sequential cells have no scan twin:"
  foreach line [lrange $unscanned 0 19] {
    puts "  $line"
  }
}
