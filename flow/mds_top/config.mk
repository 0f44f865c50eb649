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

# The partitions stand flush with the core's west edge as the rows snap it
# (x 4.32 um), 39.84 um apart (83 tracks), within the requirements' 40 um
# channel, 1.76 um short of the core's east edge. Under them the core keeps
# one row (y 3.78 to 7.56 um) for the sample inputs' buffers, and they stand
# two tracks above it (y 8.40 um, top_south_row.tcl). The band above them
# holds the top SRAMs and is sized for 48.5 % from the top's cell area after
# the tree in run e3 (661,200 um2), the low side of 50 +- 2, to leave the
# band room to route.
export OUTLINE_WIDTH  = 5430.72
export OUTLINE_HEIGHT = 1108.08
export CORE_INSET     = 4
export CORE_SOUTH     = 3.78
export DIE_AREA  = 0 0 $(OUTLINE_WIDTH) $(OUTLINE_HEIGHT)
export CORE_AREA = $(CORE_INSET) $(CORE_SOUTH) \
                   $(shell $(PYTHON_EXE) -c 'print($(OUTLINE_WIDTH) - $(CORE_INSET))') \
                   $(shell $(PYTHON_EXE) -c 'print($(OUTLINE_HEIGHT) - $(CORE_INSET))')

export MACRO_PLACEMENT_TCL  = $(FLOW_SCRIPTS)/top_macros.tcl
export PARTITION_X          = 4.32 1369.44 2734.56 4099.68
export PARTITION_Y          = 8.40
export MACRO_KEEPOUT        = 4
# Registers with a fixed partner stand beside it (top_regions.tcl): those
# of each partition over its north pins, the SRAMs' interface registers
# under their pins, the record registers under the record pins and the
# intake heads at the centre. They are released after global placement.
export TOP_SRAM_SPACING      = 40
export TOP_REGION_MARGIN     = 100
export TOP_REGION_HEIGHT     = 40
export TOP_CENTRE_SPAN       = 300
export TOP_HEAD_SPAN         = 600
export TOP_CLOSING_SPAN      = 400
# The intake heads and the closing test keep a register's width free beside
# each register (top_regions.tcl). The heads' rows grow from 60 um to
# 100 um and the closing test's span from 300 um to 400 um to hold them.
export TOP_REGISTER_PITCH    = 2
export TOP_HEAD_HEIGHT       = 100
export POST_MACRO_PLACE_TCL  = $(FLOW_SCRIPTS)/top_regions.tcl
# The rows beside each top SRAM, over its height, hold no cells
# (top_pockets.tcl): cells there drew the global route over the SRAM's
# corner, where no track is free.
export PRE_GLOBAL_PLACE_TCL  = $(FLOW_SCRIPTS)/top_pockets.tcl
export TOP_SRAM_POCKET       = 30
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/top_release.tcl
export PDN_TCL              = $(FLOW_SCRIPTS)/top_pdn.tcl
export POST_PDN_TCL         = $(FLOW_SCRIPTS)/top_south_row.tcl
export PRE_IO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/top_pins.tcl
export SUPPLY_PIN_LAYER     = TopMetal2

# ============================================================================
# Scan
# ============================================================================

export SCAN_CHAINS = 16 17 18 19

# ============================================================================
# Placement
# ============================================================================

# The correlator and the merger fill the band from region A to region B at
# this density. At 0.52 the correlator spread past region A's west end
# (421 of its nets across x 1500 um in run t24a) and the detailed route
# did not converge there. At 0.60 it keeps to the centre (1 net at x 250
# um, against 99, in run t24c).
export PLACE_DENSITY        = 0.60

# ============================================================================
# Clock tree
# ============================================================================

# Buffers every 100 um along the 5.4 mm strip put core_clk at 5.4 to 6.4 ns;
# at 500 um it came to 3.8 to 4.6 ns with the same clock slews (run e1)
export CTS_BUF_DISTANCE     = 500

# core_clk runs on hand-built trunks (top_clock_trunk.tcl), and the tree
# builder grows only the leaf, gated, ring, scan and group trees. Its
# arguments then replace the two settings above, so they are repeated here.
# Delay chains balance the leaves. Three buffers ahead of each leaf's
# registers match them to the gated registers, and seven ahead of each
# partition pin match the partition's own 0.6 ns read tree to the top's.
export PRE_CTS_TCL              = $(FLOW_SCRIPTS)/top_pre_cts.tcl
export POST_CTS_TCL             = $(FLOW_SCRIPTS)/top_post_cts.tcl
export TOP_POST_CTS_SLEW_MARGIN = 10
export TOP_POST_CTS_CAP_MARGIN  = 10
export CTS_ARGS                 = -sink_clustering_enable -repair_clock_nets \
                                  -sink_clustering_size 8 -distance_between_buffers 500
export TOP_TRUNK_REGISTER_DELAY = 3
export TOP_TRUNK_PIN_DELAY      = 7

# Timing repair after the tree and at global route leaves out rebuffering.
# With the fitted wire capacitance it strung up to 50 sg13g2_buf_1 in one
# chain along the long nets from gap_q to the correlator's rows (run t9,
# 3 ns of one path, -5.81 ns after the tree). repair_design buffers those
# nets with large repeaters ahead of it.
export SETUP_MOVE_SEQUENCE      = unbuffer,sizeup,swap,clone,split

# ============================================================================
# Routing
# ============================================================================

# The band's wires run along the strip on Metal3 and Metal5, and its cells
# stand at half density, so less of those layers is kept back for pin
# access than in the partition. Metal5 carries no cell pins and nothing is
# kept back on it, as in the ECO's route. With 0.05 there, the global
# route's second pass after repair detoured nets by millimetres round the
# overflow under region A (runs t24c and t25a: -5.85 ns from -1.38 ns).
# Under each top SRAM the band is 194 um high, and the global router
# gives no track over the SRAM, Metal5 included. At region B's west end
# about 830 nets of the merger, the ring node and the correlator cross
# that cut in trial t30a, against about as many tracks of Metal3 and
# Metal5, and with 0.20 on Metal3 its first global route overflowed by
# 600 tracks, all at x 3,200 to 3,500 um; with 0.10 the same tree
# overflowed by 115 (trial t30b). The adjustments are set with the
# floorplan and kept in the database, so placement reads them too.
export ROUTING_ADJUSTMENTS  = 0.50 0.10 0.05 0.00

# Wire capacitance in pF/um for every estimate, fitted to sign-off's
# extraction of t7's routed top (set_rc.tcl). The signal value is per um
# of the placement's Steiner length. Clock wires keep the platform's value:
# with the fitted 2.10E-04 the tree builder's clock net repair tried to
# buffer a hand-built trunk net, which is dont_touch (ODB-0372, run t8).
export WIRE_CAPACITANCE        = Metal2 1.98E-04 Metal3 2.38E-04 Metal4 1.88E-04 Metal5 2.56E-04
export WIRE_CAPACITANCE_SIGNAL = 2.51E-04
export PICTURE_UM_PER_PIXEL = 3
