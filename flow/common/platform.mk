# ============================================================================
# platform.mk : platform copy, libraries and cell rules for every level
# ============================================================================

ROOT_DIR      ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
BUILD_DIR     ?= $(ROOT_DIR)/build
FLOW_HOME     ?= /opt/orfs/flow
PLATFORM_DIR  ?= $(BUILD_DIR)/platform/asap7
PLATFORM_LIBS  = $(PLATFORM_DIR)/lib/NLDM

# ----------------------------------------------------------------------------
# Threshold voltages
# ----------------------------------------------------------------------------
# LVT first: it gives the flops, clock buffers, taps and ties. SLVT follows for
# late paths, held to 32% of cells by cell_counts.py. RVT is left out, because
# synthesis then builds nearly every cell in RVT and the placed bank loses
# about 100 ps of its 170 ps margin, and no limit asks for less leakage.
VT_FLAVORS    ?= LVT SLVT
VT_TAGS        = $(patsubst %VT,%,$(VT_FLAVORS))

cell_libs      = $(foreach vt,$(VT_TAGS), \
                   $(PLATFORM_LIBS)/asap7sc7p5t_AO_$(vt)VT_$(1)_nldm_211120.lib.gz \
                   $(PLATFORM_LIBS)/asap7sc7p5t_INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz \
                   $(PLATFORM_LIBS)/asap7sc7p5t_OA_$(vt)VT_$(1)_nldm_211120.lib.gz \
                   $(PLATFORM_LIBS)/asap7sc7p5t_SEQ_$(vt)VT_$(1)_nldm_220123.lib \
                   $(PLATFORM_LIBS)/asap7sc7p5t_SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz)

SLOW_CELL_LIBS    = $(call cell_libs,SS)
TYPICAL_CELL_LIBS = $(call cell_libs,TT)
FAST_CELL_LIBS    = $(call cell_libs,FF)

# ----------------------------------------------------------------------------
# SRAM macros
# ----------------------------------------------------------------------------
# The kit gives one typical view of each SRAM, used at both corners. The
# constraints derate it.
MACRO_NAMES   ?= fakeram7_128x64 fakeram7_64x28
MACRO_LEFS     = $(foreach m,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(m).lef)
MACRO_LIBS     = $(foreach m,$(MACRO_NAMES),$(PLATFORM_LIBS)/$(m).lib)

# ----------------------------------------------------------------------------
# Cell rules
# ----------------------------------------------------------------------------
# Flops must have a scan twin (DFFHQNx1 to x3 become SDFHx1 to x3), so the
# flops with Q, the asynchronous flop and the latches are barred. Scan flops
# come only from the scan swap, clock gates only from the RTL.
KIT_DONT_USE   = *x1p*_ASAP7* *xp*_ASAP7*
FLOP_DONT_USE  = DFFHQx4_* DFFLQx4_* DFFLQN*_* DFFASRHQN*_* DHL*_* DLL*_*
SYNTH_DONT_USE_CELLS ?= $(KIT_DONT_USE) $(FLOP_DONT_USE) SDF* ICG*
PNR_DONT_USE_CELLS   ?= $(KIT_DONT_USE) $(FLOP_DONT_USE) SDFL* ICG*

# Flops with a scan twin, as pairs of master prefixes
SCAN_FLOP_MAP ?= DFFHQNx1:SDFHx1 DFFHQNx2:SDFHx2 DFFHQNx3:SDFHx3
SCAN_FLOP_MASTERS ?= SDFH*

# ----------------------------------------------------------------------------
# Platform copy
# ----------------------------------------------------------------------------
$(PLATFORM_DIR)/.inputs.sha256: FORCE
	python3 $(ROOT_DIR)/flow/common/make_platform.py --dest $(PLATFORM_DIR)

.PHONY: FORCE
FORCE:
