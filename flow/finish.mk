# ----------------------------------------------------------------------------
# finish.mk  Settings of the stages after detailed routing
# ----------------------------------------------------------------------------

# Read in place of a level's config.mk from global route on, so that a
# change here does not rebuild the stages before it.
FINISH_DIR := $(dir $(lastword $(MAKEFILE_LIST)))
include $(FINISH_DIR)$(MDS_LEVEL)/config.mk

# ============================================================================
# ECO repair
# ============================================================================

export SETUP_SLACK_MARGIN = 0.05
# Repair works from estimates of the nets that it changes, and sign-off
# extracts them: run r16's repair left a reset net at 2.89 ns against a
# limit of 2.51 and an output at 302 fF against 300, so repair aims 10 %
# under both limits.
export SLEW_MARGIN        = 10
export CAP_MARGIN         = 10
export ECO_GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -verbose
# Metal5 is 15 % used in the partition, and the ECO's route gives it every
# track. With an adjustment of 0.15, run r22's third round stopped on
# GRT-0116 with 4 tracks over in a column of gcells at x 770 to 778 um
# beside a summarizer SRAM (and on DRT-0352 when they were kept for
# detailed routing); with 0.05, r23's first round stopped there with 2.
export ECO_ROUTING_ADJUSTMENTS ?= $(wordlist 1,3,$(ROUTING_ADJUSTMENTS)) 0.0
export ECO_ANTENNA_PASSES    = 3
# Each round is a global and detailed route of the whole level
export ECO_ROUNDS         = 4
export ECO_FIRST_ROUND    ?= 0
# Every SRAM pin gets a buffer of its own (see eco_repair.tcl), unless a
# level sets this to 0
export ECO_PIN_BUFFER_ALL ?= 1
# Hold misses of the shift mode are timed on the routed database and
# repaired in round 0 (eco_shift_hold.tcl), where a level sets this to 1
export ECO_SHIFT_HOLD     ?= 0
# Drivers on a path that misses setup, whose wire reaches this far (um),
# are strengthened, and wires to one load this long get a repeater
# (eco_repair.tcl); 0 leaves them to timing repair
export ECO_DRIVER_DISTANCE ?= 0
# Diodes at the pins of hardened partitions and at the gates that they
# drive, in round 0 (eco_repair.tcl)
export ECO_PARTITION_DIODES ?= 0
export ECO_REPEAT_DISTANCE ?= 0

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

# ============================================================================
# Settings of the level
# ============================================================================

-include $(FINISH_DIR)$(MDS_LEVEL)/finish.mk
