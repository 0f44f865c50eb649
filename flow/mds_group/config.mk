# ----------------------------------------------------------------------------
# config.mk  Flow settings of the group partition mds_group
# ----------------------------------------------------------------------------

export DESIGN_NAME     = mds_group
export DESIGN_NICKNAME = mds_group

include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

# ============================================================================
# Macros
# ============================================================================

SRAM_1P = RM_IHPSG13_1P_256x64_c2_bm_bist

export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(SRAM_1P).lef
export ADDITIONAL_GDS  = $(SRAM_DIR)/gds/$(SRAM_1P).gds
MACRO_SLOW_LIBS        = $(SRAM_DIR)/lib/$(SRAM_1P)_slow_1p08V_125C.lib
MACRO_FAST_LIBS        = $(SRAM_DIR)/lib/$(SRAM_1P)_fast_1p32V_m55C.lib

# ============================================================================
# Floorplan
# ============================================================================

# Outline at RTL freeze: 52 % of the logic area of run r10, on the track
# pitches (2,761 x 0.48 and 1,845 x 0.42 um)
export OUTLINE_WIDTH  = 1325.28
export OUTLINE_HEIGHT = 774.9
export CORE_INSET     = 5
export DIE_AREA  = 0 0 $(OUTLINE_WIDTH) $(OUTLINE_HEIGHT)
export CORE_AREA = $(CORE_INSET) $(CORE_INSET) \
                   $(shell $(PYTHON_EXE) -c 'print($(OUTLINE_WIDTH) - $(CORE_INSET))') \
                   $(shell $(PYTHON_EXE) -c 'print($(OUTLINE_HEIGHT) - $(CORE_INSET))')

export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/group_macros.tcl
export SRAM_CHANNEL        = 80
export PDN_TCL             = $(FLOW_SCRIPTS)/group_pdn.tcl
export PRE_IO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/group_pins.tcl
export SUPPLY_PIN_LAYER    = TopMetal1

# ============================================================================
# Scan
# ============================================================================

export SCAN_CHAINS = 0 1 2 3

# ============================================================================
# Placement
# ============================================================================

export PLACE_DENSITY        = 0.60
export PICTURE_UM_PER_PIXEL = 2

# ============================================================================
# Routing
# ============================================================================

# Wire capacitance in pF/um for every estimate, fitted to sign-off's
# extraction of r16's routed partition (make wire-capacitance). Metal5
# reads 2.4 times the platform's value, and run r16's two electrical misses
# sat on nets that the estimates put under their limits.
export WIRE_CAPACITANCE        = Metal2 1.63E-04 Metal3 1.89E-04 Metal4 1.40E-04 Metal5 2.04E-04
export WIRE_CAPACITANCE_SIGNAL = 1.87E-04
export WIRE_CAPACITANCE_CLOCK  = 1.54E-04
