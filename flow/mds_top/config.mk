# ----------------------------------------------------------------------------
# config.mk  Flow settings of the scanner top mds_top
# ----------------------------------------------------------------------------

export DESIGN_NAME     = mds_top
export DESIGN_NICKNAME = mds_top

include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

# ============================================================================
# Macros
# ============================================================================

SRAM_1P = RM_IHPSG13_1P_256x64_c2_bm_bist
SRAM_2P = RM_IHPSG13_2P_256x32_c2_bm_bist

# The partition enters as its abstract and its views of each corner
MDS_BUILD  ?= $(PROJECT_ROOT)/build
GROUP_VIEWS = $(MDS_BUILD)/mds_group/results/ihp-sg13g2/mds_group/base
GROUP_LEF       = $(GROUP_VIEWS)/mds_group.lef
GROUP_SLOW_LIB  = $(GROUP_VIEWS)/mds_group_slow.lib
GROUP_FAST_LIB  = $(GROUP_VIEWS)/mds_group_fast.lib
GROUP_GDS       = $(GROUP_VIEWS)/6_final.gds

# CI synthesizes the top alone, before the partition has views, so the
# partition is then a black box with its RTL ports. Yosys keeps no
# hierarchy around a black box without a size, so that netlist is flat.
# Otherwise the partition is a cell of its Liberty views, so its module is
# left out of the sources and the instances link to that cell.
ifeq ($(GROUP_BLACK_BOX),1)
export SYNTH_BLACKBOXES       = mds_group
export SYNTH_HIERARCHICAL     = 0
export SYNTH_CANONICALIZE_TCL = $(FLOW_SCRIPTS)/box_parameters.tcl
GROUP_LEF       =
GROUP_SLOW_LIB  =
GROUP_FAST_LIB  =
GROUP_GDS       =
else
export VERILOG_FILES := $(filter-out %/rtl/mds_group.sv,$(VERILOG_FILES))
endif

export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(SRAM_1P).lef $(SRAM_DIR)/lef/$(SRAM_2P).lef $(GROUP_LEF)
export ADDITIONAL_GDS  = $(SRAM_DIR)/gds/$(SRAM_1P).gds $(SRAM_DIR)/gds/$(SRAM_2P).gds $(GROUP_GDS)
MACRO_SLOW_LIBS        = $(SRAM_DIR)/lib/$(SRAM_1P)_slow_1p08V_125C.lib \
                         $(SRAM_DIR)/lib/$(SRAM_2P)_slow_1p08V_125C.lib $(GROUP_SLOW_LIB)
MACRO_FAST_LIBS        = $(SRAM_DIR)/lib/$(SRAM_1P)_fast_1p32V_m55C.lib \
                         $(SRAM_DIR)/lib/$(SRAM_2P)_fast_1p32V_m55C.lib $(GROUP_FAST_LIB)

# ============================================================================
# Floorplan
# ============================================================================

# The band above the partitions is sized for 50 % from the top's cell area
# after its tree (705,000 um2 in run t3) and 5 % growth in routing and
# repair, with the partitions kept in a row
export OUTLINE_WIDTH  = 5360
export OUTLINE_HEIGHT = 1116
export CORE_INSET     = 4
export DIE_AREA  = 0 0 $(OUTLINE_WIDTH) $(OUTLINE_HEIGHT)
export CORE_AREA = $(CORE_INSET) $(CORE_INSET) \
                   $(shell $(PYTHON_EXE) -c 'print($(OUTLINE_WIDTH) - $(CORE_INSET))') \
                   $(shell $(PYTHON_EXE) -c 'print($(OUTLINE_HEIGHT) - $(CORE_INSET))')

export MACRO_PLACEMENT_TCL  = $(FLOW_SCRIPTS)/top_macros.tcl
export PARTITION_X          = 20 1360 2700 4040
export PARTITION_Y          = 20
export MACRO_KEEPOUT        = 4
export PDN_TCL              = $(FLOW_SCRIPTS)/top_pdn.tcl
export PRE_IO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/top_pins.tcl
export SUPPLY_PIN_LAYER     = TopMetal2

# ============================================================================
# Scan
# ============================================================================

export SCAN_CHAINS = 16 17 18 19

# ============================================================================
# Placement
# ============================================================================

export PLACE_DENSITY        = 0.60
export PICTURE_UM_PER_PIXEL = 3
