# ----------------------------------------------------------------------------
# Makefile  Four-state simulation of the top in Icarus
# ----------------------------------------------------------------------------

ROOT     := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
BUILD    ?= $(ROOT)/build/fourstate
PDK_ROOT ?= /opt/pdk

CELLS    := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
SRAMS    := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
KIT      := $(CELLS)/sg13g2_udp.v \
            $(CELLS)/sg13g2_stdcell.v \
            $(SRAMS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
            $(SRAMS)/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
            $(SRAMS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
            $(SRAMS)/RM_IHPSG13_2P_256x32_c2_bm_bist.v

# RTL may name other copies of the sources, for example to show that the
# check fails on a flop without reset.
RTL      ?= $(addprefix $(ROOT)/,$(shell python3 -c \
              "import json; print(' '.join(json.load(open('$(ROOT)/designs/mds_top.json'))['files']))"))

.PHONY: fourstate

# FUNCTIONAL selects the SRAM models without timing checks. The cell models
# warn about ifnone paths, which Icarus does not time.
fourstate:
	mkdir -p $(BUILD)
	iverilog -g2012 -DFUNCTIONAL -s mds_fourstate_tb -o $(BUILD)/fourstate.vvp \
	  $(ROOT)/tests/fourstate/mds_fourstate_tb.sv $(RTL) $(KIT) 2> $(BUILD)/compile.log \
	  || { cat $(BUILD)/compile.log; exit 1; }
	cd $(ROOT) && vvp -n $(BUILD)/fourstate.vvp | tee $(BUILD)/fourstate.log
	grep -q "^FOURSTATE PASS" $(BUILD)/fourstate.log
