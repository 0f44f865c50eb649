# ----------------------------------------------------------------------------
# common.mk  Flow settings shared by the partition and the top
# ----------------------------------------------------------------------------

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_SCRIPTS := $(PROJECT_ROOT)/flow/scripts
SRAM_DIR     := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
CELL_LIB_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2/lib

export PLATFORM   = ihp-sg13g2
export NUM_CORES ?= 8
export OR_SEED    = 1

# Sources listed once, in the design description of the level
export VERILOG_FILES = $(addprefix $(PROJECT_ROOT)/,$(shell $(PYTHON_EXE) -c \
  "import json; print(' '.join(json.load(open('$(PROJECT_ROOT)/designs/$(DESIGN_NAME).json'))['files']))"))
export SDC_FILE = $(PROJECT_ROOT)/constraints/$(DESIGN_NAME).sdc

# ============================================================================
# Corners
# ============================================================================

export CORNERS        = slow fast
export SLOW_LIB_FILES = $(CELL_LIB_DIR)/sg13g2_stdcell_slow_1p08V_125C.lib $(MACRO_SLOW_LIBS)
export FAST_LIB_FILES = $(CELL_LIB_DIR)/sg13g2_stdcell_fast_1p32V_m40C.lib $(MACRO_FAST_LIBS)
export ADDITIONAL_LIBS = $(MACRO_SLOW_LIBS)
export LIB_FILES      = $(SLOW_LIB_FILES)

# ============================================================================
# Synthesis
# ============================================================================

export SYNTH_HDL_FRONTEND      = slang
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 1000
export ABC_AREA                = 1
export ABC_CLOCK_PERIOD_IN_PS  = 7000
export REMOVE_ABC_BUFFERS      = 1

# Flops with both outputs have no single-output scan twin, and the scan
# swap takes only sg13g2_sdfrbpq_1.
export DONT_USE_CELLS += sg13g2_dfrbp_1 sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfbbp_1

# ============================================================================
# Floorplan
# ============================================================================

export MAKE_TRACKS        = $(FLOW_SCRIPTS)/make_tracks.tcl
export FASTROUTE_TCL      = $(FLOW_SCRIPTS)/fastroute.tcl
export LAYER_PARASITICS_FILE = $(FLOW_SCRIPTS)/set_rc.tcl
# Global-route capacity kept back for pin access, Metal2 to Metal5
export ROUTING_ADJUSTMENTS = 0.65 0.50 0.15 0.15
export MIN_ROUTING_LAYER  = Metal2
export MAX_ROUTING_LAYER  = Metal5
export PRE_FLOORPLAN_TCL  = $(FLOW_SCRIPTS)/keep_delay_line.tcl
export TAPCELL_TCL        = $(FLOW_SCRIPTS)/macro_keepout.tcl
export MACRO_KEEPOUT      = 10
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_replace.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_SCRIPTS)/check_macros.tcl
export POST_PDN_TCL       = $(FLOW_SCRIPTS)/check_supply.tcl

# ============================================================================
# Placement
# ============================================================================

export GPL_TIMING_DRIVEN             = 1
export GPL_ROUTABILITY_DRIVEN        = 1
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL         = $(FLOW_SCRIPTS)/check_constraints.tcl
export POST_DETAIL_PLACE_TCL         = $(FLOW_SCRIPTS)/check_legal.tcl
# The SRAM data inputs need 0.92 ns of hold at the slow corner, and with a
# margin of 0.03 ns they came out 5 ps short once legalized.
export HOLD_SLACK_MARGIN             = 0.05
export SKIP_REPORT_METRICS           = 0

# ============================================================================
# Clock tree
# ============================================================================

# The kit's fanout limit of 8 binds the tree too
export CTS_CLUSTER_SIZE       = 8
export CTS_BUF_DISTANCE       = 100
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(FLOW_SCRIPTS)/pre_cts.tcl
export POST_CTS_TCL           = $(FLOW_SCRIPTS)/post_cts.tcl

# ============================================================================
# Global route
# ============================================================================

# Timing is met after the tree, and the repair round at global route left
# one net routed over an SRAM, where no track is free, so it is skipped.
export SKIP_INCREMENTAL_REPAIR = 1

# Names the hooks read in every stage
export FLOW_SCRIPTS
export MDS_SDC := $(SDC_FILE)
