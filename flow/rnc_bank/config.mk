# ============================================================================
# config.mk : flow settings of the cache-bank partition
# ============================================================================

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
ROOT_DIR ?= $(abspath $(FLOW_DIR)/../..)
include $(ROOT_DIR)/flow/common/platform.mk
export FLOW_DIR
export ROOT_DIR

export DESIGN_NAME            = rnc_bank
export DESIGN_NICKNAME        = rnc_bank
export PLATFORM               = asap7
export PLATFORM_DIR

# ----------------------------------------------------------------------------
# Netlist and libraries
# ----------------------------------------------------------------------------
# SYNTH_NETLIST_FILES and SDC_FILE are passed in by flow.mk.
export ASAP7_USE_VT           = $(VT_FLAVORS)
export CORNER                 = WC
export CORNERS                = slow fast
export SLOW_LIB_FILES         = $(SLOW_CELL_LIBS) $(MACRO_LIBS)
export FAST_LIB_FILES         = $(FAST_CELL_LIBS) $(MACRO_LIBS)
export ADDITIONAL_LIBS        = $(MACRO_LIBS)
export ADDITIONAL_LEFS       += $(MACRO_LEFS)

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# The outline is sized from the netlist by floorplan_size.tcl.
export START_UTILIZATION      = 0.52
export OUTLINE_ASPECT         = 1.511
# frozen outline: 2,316 sites by 307 rows, a die of 126.144 um by 83.430 um
export BANK_CORE_SITES        = 2316
export BANK_CORE_ROWS         = 307
export DATA_MACRO             = fakeram7_128x64
export TAG_MACRO              = fakeram7_64x28
export DATA_CHANNEL           = 10.0
export DATA_BACK_GAP          = 2.0
export TAG_GAP                = 1.08
export MACRO_ROWS_HALO_X      = 2.0
export MACRO_ROWS_HALO_Y      = 1.08
export MACRO_PLACE_HALO       = 2.0 1.08
export PIN_EDGE              ?= north
export PIN_LAYER              = M5
export PIN_PITCH_TRACKS       = 3
export NODE_PIN_PITCH_TRACKS  = 3

export PRE_FLOORPLAN_TCL      = $(FLOW_DIR)/floorplan_size.tcl
export FOOTPRINT_TCL          = $(FLOW_DIR)/pins.tcl
export POST_FLOORPLAN_TCL     = $(FLOW_DIR)/post_floorplan.tcl
export TAPCELL_TCL            = $(FLOW_DIR)/tapcell.tcl
export PDN_TCL                = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL           = $(FLOW_DIR)/post_pdn.tcl

# Each M5 strap pair (0.12 + 0.072 + 0.12 um) repeats every 2.7 um, and
# pins.tcl keeps the pins off it. The drop peaks where the response
# drivers gather below their pins in the 7 um of rows between two data
# macros, which the macro halos leave one strap pair: 0.501 % on VSS at a
# pitch of 5.4 um (run B8) and 0.504 % on VDD at 4.86 um (run B9), against
# the limit of 0.5 %.
export PDN_STRAP_PITCH        = 2.7
export PDN_STRAP_OFFSET       = 0.300
export PDN_STRAP_SPAN         = 0.312
export TAG_STRAP_WIDTH        = 0.216
export TAG_STRAP_PITCH        = 1.08
export DATA_STRAP_PITCH       = 2.16

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
export SCAN_FLOP_MAP
export SCAN_FLOP_MASTERS
export SCAN_ENABLE_PORT       = scan_en
export SCAN_IN_PORTS          = scan_in[0] scan_in[1]
export SCAN_OUT_PORTS         = scan_out[0] scan_out[1]
export SCAN_NOT_LAST          =
export SCAN_OUT_BUFFER        = BUFx4_ASAP7_75t_L
export POST_GLOBAL_PLACE_TCL  = $(FLOW_DIR)/post_global_place.tcl

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
export PLACE_DENSITY          = 0.60
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------
# Clock wires run on M5 and M6 only, the layers at which the tree is estimated.
export MIN_ROUTING_LAYER      = M2
export MIN_CLK_ROUTING_LAYER  = M5
export MAX_ROUTING_LAYER      = M6
export PRE_GLOBAL_ROUTE_TCL   = $(FLOW_DIR)/pre_global_route.tcl
export POST_GLOBAL_ROUTE_TCL  = $(FLOW_DIR)/post_global_route.tcl

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# The tree builder's own options (skew bound, slew aim, gates kept) are in
# tools/tools.mk. RNC_FLOW_SDC is passed in by flow.mk, because SDC_FILE is
# gone by the time post_cts.tcl reads the constraints again.
export PRE_CTS_TCL             = $(FLOW_DIR)/pre_cts.tcl
export POST_CTS_TCL            = $(FLOW_DIR)/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING  = 1
export SRAM_CLOCK_GATE         = ICGx4_ASAP7_75t_SL
export SRAM_CLOCK_GATE_DELAY   = 60
export SRAM_CLOCK_LEAD         = 60
export SRAM_CLOCK_TOLERANCE    = 10

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------
# Times in ps. The hold margin covers the few ps by which the top's flat
# timing reads hold inside the partition worse than the partition alone.
export SETUP_SLACK_MARGIN      = 20
export HOLD_SLACK_MARGIN       = 10
# Design repair keeps 30 % of each slew limit in hand after the tree and
# the route, and 10 % after placement (pre_resize.tcl). The response pins'
# limit of 100 ps was missed by up to 7 ps on the routed wires with no
# margin, and by up to 21 ps at sign-off with 10 % throughout once the
# denser M5 straps moved the pins (run B10).
export SLEW_MARGIN             = 30
export PLACE_SLEW_MARGIN       = 10
export PRE_RESIZE_TCL          = $(FLOW_DIR)/pre_resize.tcl

# ----------------------------------------------------------------------------
# Finish
# ----------------------------------------------------------------------------
# The SRAMs have no layout in the kit, so they stay empty cells in the GDS.
export GDS_ALLOW_EMPTY         = fakeram7_.*
