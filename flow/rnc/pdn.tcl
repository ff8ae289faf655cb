# ============================================================================
# pdn.tcl : cell rails, M7 straps and the M8 and M9 mesh
# ============================================================================

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------
# Rails on M1 and M2 and straps on M5 and M6 as in the partition, cut where a
# partition stands. M7 straps run over everything and land on the
# partitions' M6 supply pins; the M8 and M9 mesh feeds them.
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width $::env(RNC_M7_STRAP_WIDTH) -spacing 0.544 \
  -pitch $::env(RNC_M7_STRAP_PITCH) -offset $::env(RNC_M7_STRAP_OFFSET)
add_pdn_stripe -grid core -layer M8 -width $::env(RNC_MESH_WIDTH) -spacing 1.6 \
  -pitch $::env(RNC_MESH_PITCH) -offset 5.0
add_pdn_stripe -grid core -layer M9 -width $::env(RNC_MESH_WIDTH) -spacing 1.6 \
  -pitch $::env(RNC_MESH_PITCH) -offset 5.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The kit's deck wants 45 nm between via cuts above M6, wider than pdngen's
# default arrays, so the cut pitch is set on each of these layers.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------
# The core grid's M7 straps cross each partition; this grid only joins them
# to its M6 supply pins.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells rnc_bank \
  -halo [list $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y)]
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.078 0.078}
