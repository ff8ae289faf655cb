# ============================================================================
# config.mk : flow settings of the top level
# ============================================================================

RNC_FLOW_DIR  := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
ROOT_DIR      ?= $(abspath $(RNC_FLOW_DIR)/../..)
include $(ROOT_DIR)/flow/common/platform.mk
export RNC_FLOW_DIR
export ROOT_DIR

export DESIGN_NAME      = rnc
export DESIGN_NICKNAME  = rnc
export PLATFORM         = asap7
export PLATFORM_DIR

# ----------------------------------------------------------------------------
# Netlist, partition views and constraints
# ----------------------------------------------------------------------------
# SYNTH_NETLIST_FILES, SDC_FILE and the partition's views (BANK_LEF,
# BANK_SLOW_LIB, BANK_FAST_LIB) are passed in by rnc.mk.
export ASAP7_USE_VT     = $(VT_FLAVORS)
export CORNER           = WC
export CORNERS          = slow fast
export ADDITIONAL_LEFS += $(BANK_LEF)
export SLOW_LIB_FILES   = $(SLOW_CELL_LIBS) $(BANK_SLOW_LIB)
export FAST_LIB_FILES   = $(FAST_CELL_LIBS) $(BANK_FAST_LIB)
export ADDITIONAL_LIBS  = $(BANK_SLOW_LIB)
export TOP_SDC_FILE     = $(SDC_FILE)

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# The outline follows from the partition's size, read from its LEF, and the
# strips and channels below (um); doc/floorplan.rst derives them. The
# partition size here is that of its routed abstract, for the provisional
# views and the wire plan when no abstract exists.
export RNC_BANK_WIDTH      = 126.144
export RNC_BANK_HEIGHT     = 83.43
export RNC_SOUTH_STRIP     = 55.35
export RNC_NORTH_STRIP     = 17.82
export RNC_ROW_CHANNEL_1   = 2.16
export RNC_ROW_CHANNEL_2   = 6.48
export RNC_COLUMN_CHANNEL  = 2.16
export RNC_NOTCH_STRIP     = 17.28
export RNC_LEG_CHANNEL     = 2.16
export RNC_DIE_SHAPE      ?= polygon

export PRE_FLOORPLAN_TCL   = $(RNC_FLOW_DIR)/outline.tcl
export FOOTPRINT_TCL       = $(RNC_FLOW_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(RNC_FLOW_DIR)/partitions.tcl
export TAPCELL_TCL         = $(RNC_FLOW_DIR)/tapcell.tcl
export PDN_TCL             = $(RNC_FLOW_DIR)/pdn.tcl
export POST_PDN_TCL        = $(RNC_FLOW_DIR)/reset_cells.tcl
# Rows stop 2.16 um below and above a partition, so that channel 1 holds
# no row, channel 2 only the repeaters of its own buses, and the strips
# keep room for the partitions' pin access.
export MACRO_ROWS_HALO_X   = 1.08
export MACRO_ROWS_HALO_Y   = 2.16
# The placement stage drops the floorplan's variables, so its regions read
# the halo under a name of their own.
export RNC_ROWS_HALO       = $(MACRO_ROWS_HALO_Y)
export RNC_ROWS_HALO_X     = $(MACRO_ROWS_HALO_X)
export MACRO_PLACE_HALO    = 1.08 1.08

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
# Chain p runs from scan_in[p] through bank p's chains, then from the bank's
# last scan output through a share of the top's flops to scan_out[p], so the
# banks' scan inputs stay on the ports as in the RTL. The reset
# synchronizers' flops have no scan twin and stay off the chains.
export SCAN_FLOP_MAP
export SCAN_FLOP_MASTERS
export SCAN_ENABLE_PORT    = scan_en
export SCAN_EXEMPT         = u_reset_ctrl.u_*_sync.stage*
export SCAN_IN_PORTS       = $(foreach chain,0 1 2 3 4 5 6 7,scan_in[$(chain)])
export SCAN_OUT_PORTS      = $(foreach chain,0 1 2 3 4 5 6 7,scan_out[$(chain)])
export SCAN_START_PINS     = $(foreach chain,0 1 2 3 4 5 6 7,u_bank$(chain)/scan_out[1])
export SCAN_DOMAINS        = core_clk link_clk
export SCAN_LOCKUP_LATCH   = DLLx1_ASAP7_75t_L
export SCAN_NOT_LAST       = *_sync.stage1_q*

# ----------------------------------------------------------------------------
# Routing layers and capacity
# ----------------------------------------------------------------------------
# M1 to M7 carry signals; over a partition only M7 is free. M8 and M9 carry
# the supply mesh. The router takes out the supply straps itself; the
# adjustments take out M2's pin access in the cell rows and the via stacks
# of the wires that turn between layers (doc/floorplan.rst, section 5.1).
# The wire plan counts with the same figures. Clock nets that reach no
# register or partition, the trunk and the trees' upper levels, stay on M6
# and M7, the layers of the trunk's plan; with M4 and M5 open to them the
# global route put bank 7's clock 16 ps later (trial D9).
export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M6
export MAX_ROUTING_LAYER     = M7
export RNC_PIN_ACCESS        = 0.5
export RNC_CLIMB_VIAS        = 0.1
export FASTROUTE_TCL         = $(RNC_FLOW_DIR)/fastroute.tcl

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
export PLACE_DENSITY          = 0.55
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export SKIP_REPORT_METRICS    = 1
export PRE_GLOBAL_PLACE_TCL   = $(RNC_FLOW_DIR)/regions.tcl
export POST_GLOBAL_PLACE_TCL  = $(RNC_FLOW_DIR)/regions_release.tcl
export PRE_RESIZE_TCL         = $(RNC_FLOW_DIR)/pre_resize.tcl
export POST_DETAIL_PLACE_TCL  = $(RNC_FLOW_DIR)/repair_placed.tcl

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# RNC_FLOW_SDC is passed in by rnc.mk, because SDC_FILE is gone by the time
# post_cts.tcl reads the constraints again. clock_trunk.tcl builds the
# trunk of core_clk (doc/specification.rst, section 6.5) from repeaters of
# RNC_TRUNK_CELL at most RNC_TRUNK_STEP um apart, and the register taps of
# RNC_TAP_CELL below which the tree builder builds, and a tap of
# RNC_PARTITION_TAP_CELL beside each partition clock pin. The balance
# after the tree brings the partitions and register groups together with
# delay cells of RNC_CLOCK_DELAY_CELL, the last of each sized among
# RNC_CLOCK_TRIM_CELLS.
export PRE_CTS_TCL                   = $(RNC_FLOW_DIR)/pre_cts.tcl
export POST_CTS_TCL                  = $(RNC_FLOW_DIR)/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING        = 1
export RNC_TRUNK_CELL                = BUFx12f_ASAP7_75t_SL
export RNC_TRUNK_STEP                = 110
export RNC_TAP_CELL                  = BUFx12f_ASAP7_75t_L
export RNC_PARTITION_TAP_CELL        = BUFx6f_ASAP7_75t_SL
export RNC_CLOCK_GATE_CELLS          = ICG*
export RNC_CLOCK_TREE_CELLS          = ^(BUF|INV|ICG)
export RNC_CLOCK_DELAY_CELL          = BUFx2_ASAP7_75t_L
export RNC_CLOCK_TRIM_CELLS          = BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx4f_ASAP7_75t_L

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------
# Times in ps.
export SETUP_SLACK_MARGIN = 20
export HOLD_SLACK_MARGIN  = 10

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
# The global route is allowed to end with overflow, so that a run reaches
# its end and the overflow check of rnc.mk records what is left.
export PRE_GLOBAL_ROUTE_TCL        = $(RNC_FLOW_DIR)/fastroute.tcl
export GLOBAL_ROUTE_ARGS           = -allow_congestion -congestion_iterations 30 -verbose
# The stock design repair after global routing is skipped; the hook below
# repairs setup and hold on the route's parasitics.
export SKIP_INCREMENTAL_REPAIR     = 1
export POST_GLOBAL_ROUTE_TCL       = $(RNC_FLOW_DIR)/post_global_route.tcl
export DETAILED_ROUTE_END_ITERATION ?= 30
export POST_DETAIL_ROUTE_TCL        = $(RNC_FLOW_DIR)/post_detail_route.tcl

# ----------------------------------------------------------------------------
# Finish
# ----------------------------------------------------------------------------
# The partitions' GDS is merged in; their SRAMs are empty cells there.
export ADDITIONAL_GDS       = $(BANK_GDS)
export GDS_ALLOW_EMPTY      = fakeram7_.*
export PRE_FINAL_REPORT_TCL = $(RNC_FLOW_DIR)/pre_final_report.tcl

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
# M7 straps land on the partitions' M6 supply pins and carry the M8 and M9
# mesh down to the cell rails (um). The mesh pitch was halved from 21.6 um
# after run W6, whose drop at the partitions (3.7 % on VDD, 3.9 % on VSS
# against 2 %) ran mostly along M8 from the nearest M9 strap. In W9 (2.45 %
# and 2.47 %) most of it ran along each partition's M6 straps, from the
# middle of the partition, where the drop analysis draws its power, to the
# nearest M7 strap, 2.7 um away. The partitions' middles lie 128.304 um
# apart, twelve M7 pitches of 10.692 um, so with this offset a VDD and a VSS
# strap stand either side of each middle.
export RNC_M7_STRAP_WIDTH  = 0.544
export RNC_M7_STRAP_PITCH  = 10.692
export RNC_M7_STRAP_OFFSET = 4.692
export RNC_MESH_WIDTH      = 1.6
export RNC_MESH_PITCH      = 10.8
