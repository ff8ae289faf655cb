# ============================================================================
# pdn.tcl : partition grid up to M6, supply pins on M6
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
# M5 straps carry the rails and the SRAMs' M4 supply bars; M6 straps are the
# partition's supply pins, which the top reaches through M7.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 \
  -pitch $::env(PDN_STRAP_PITCH) -offset $::env(PDN_STRAP_OFFSET)
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# ----------------------------------------------------------------------------
# SRAM grids
# ----------------------------------------------------------------------------
# An SRAM's supply bars are 0.096 um M4, and the core straps cross them only
# every 5.4 um, which dropped 8 mV at a tag macro's centre against a budget
# of 3.5 mV. Each SRAM has M5 straps of its own that join the bars to the M6
# straps above, narrower and sparser over the data macros, where the node
# nets cross on M5.
define_pdn_grid -name tag -voltage_domains CORE -macro -cells $::env(TAG_MACRO) \
  -halo [list $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y)]
add_pdn_stripe -grid tag -layer M5 -width $::env(TAG_STRAP_WIDTH) -spacing 0.072 \
  -pitch $::env(TAG_STRAP_PITCH) -offset 0.3
add_pdn_connect -grid tag -layers {M4 M5}
add_pdn_connect -grid tag -layers {M5 M6}

define_pdn_grid -name sram -voltage_domains CORE -macro -default \
  -halo [list $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y)]
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 \
  -pitch $::env(DATA_STRAP_PITCH) -offset 0.3
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
