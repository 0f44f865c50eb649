# ----------------------------------------------------------------------------
# finish.mk  Settings of the stages after detailed routing
# ----------------------------------------------------------------------------

# Read in place of a level's config.mk from global route on, so that a
# change here does not rebuild the stages before it.
include $(dir $(lastword $(MAKEFILE_LIST)))$(MDS_LEVEL)/config.mk

# ============================================================================
# Routing
# ============================================================================

# The top's band does not route in its present floorplan: global route
# overflowed in 5,360 x 1,045 and 5,360 x 1,116 um (runs t3 and t4), most
# of it forced over the partitions. It is routed with the overflow left
# in and a bounded detailed route, so that the first full pass reaches
# GDS and sign-off, which then list the routing misses. Nine passes took
# 62 minutes and left 7,400 violations (12,700 after three), and each
# round of antenna repair would start the passes again.
ifeq ($(MDS_LEVEL),mds_top)
export GLOBAL_ROUTE_ARGS = -congestion_iterations 10 -allow_congestion -verbose
export DETAILED_ROUTE_END_ITERATION = 2
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/../finish/clear_ndr.tcl
endif

# ============================================================================
# ECO repair
# ============================================================================

export SETUP_SLACK_MARGIN = 0.05

# Each round is a full global and detailed route. The top's setup misses
# are logic depth that no round of repair closes, and its global route
# does not converge, so its ECO only reports the routed timing.
ifeq ($(MDS_LEVEL),mds_top)
export ECO_ROUNDS = 0
else
export ECO_ROUNDS = 3
endif

# ============================================================================
# Fill
# ============================================================================

# Decap cells placed after routing break the kit's Metal1 spacing
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2

# ============================================================================
# Views
# ============================================================================

# The hand-off views cover the typical corner too
MACRO_TYP_LIBS = $(subst _slow.lib,_typ.lib,$(subst _slow_1p08V_125C,_typ_1p20V_25C,$(MACRO_SLOW_LIBS)))
export TYP_LIB_FILES = $(CELL_LIB_DIR)/sg13g2_stdcell_typ_1p20V_25C.lib $(MACRO_TYP_LIBS)
