# ============================================================================
# synth.tcl : synthesis of one level at the slow corner
# ============================================================================

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    puts stderr "synth.tcl: $name is not set"
    exit 1
  }
  return $default
}

set top       [setting SYNTH_TOP]
set out_dir   [setting SYNTH_OUT_DIR]
set threads   [setting SYNTH_THREADS 6]
file mkdir $out_dir

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# The first library sets the units, so the standard cells come first and the
# macros last.
foreach library [setting SYNTH_LIBS] {
  read_liberty $library
}
foreach library [setting SYNTH_MACRO_LIBS none] {
  if {$library ne "none"} {
    read_liberty $library
  }
}
set_dont_use [setting SYNTH_DONT_USE]
set_thread_count $threads

# ----------------------------------------------------------------------------
# Design rules
# ----------------------------------------------------------------------------
# Registers keep their names and their polarity for the equivalence check and
# the sign-off register mapping.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_tie_cells -low {TIELOx1_ASAP7_75t_L L} -high {TIEHIx1_ASAP7_75t_L H}

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
set rtl_options [list -top $top]
foreach box [setting SYNTH_BLACKBOXES none] {
  if {$box ne "none"} {
    lappend rtl_options -blackbox $box
  }
}
read_rtl {*}$rtl_options {*}[setting SYNTH_FILES]
link_design $top

# The constraints source a shared part and the sign-off helper.
set sdc_options {}
foreach folder [setting SYNTH_SDC_DIRS none] {
  if {$folder ne "none"} {
    lappend sdc_options -read_dir $folder
  }
}
read_sdc {*}$sdc_options [setting SYNTH_SDC]

# ----------------------------------------------------------------------------
# Build and write
# ----------------------------------------------------------------------------
synthesize -stages $out_dir/stages
write_netlist $out_dir/$top.v

report_results
report_cell_usage -flat > $out_dir/cell_usage.txt
report_checks -path_count 5 > $out_dir/timing.txt
report_self_check > $out_dir/self_check.txt
