# ----------------------------------------------------------------------------
# Makefile  Scan shift simulation of a placed netlist
# ----------------------------------------------------------------------------

ROOT     := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
LEVEL    ?= mds_group
ODB      ?= $(ROOT)/build/$(LEVEL)/results/ihp-sg13g2/$(LEVEL)/base/3_place.odb
BUILD    ?= $(ROOT)/build/scan/$(LEVEL)
PDK_ROOT ?= /opt/pdk

# The top holds the partition as a cell, so the partition's own netlist,
# from the database whose views the top was built with, joins the run.
PARTITION     := $(if $(filter mds_top,$(LEVEL)),mds_group)
PARTITION_ODB ?= $(ROOT)/build/mds_group/results/ihp-sg13g2/mds_group/base/6_final.odb

CELLS    := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
SRAMS    := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
KIT      := $(CELLS)/sg13g2_udp.v \
            $(BUILD)/sg13g2_stdcell.v \
            $(SRAMS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
            $(SRAMS)/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
            $(SRAMS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
            $(SRAMS)/RM_IHPSG13_2P_256x32_c2_bm_bist.v

NETLISTS := $(BUILD)/$(LEVEL).v $(if $(PARTITION),$(BUILD)/$(PARTITION).v)

.PHONY: scan netlist chains simulate
.NOTPARALLEL:

scan: netlist chains simulate

# The databases are copied first, so that a flow run writing the same file
# meanwhile cannot change it under the netlist writer.
netlist:
	mkdir -p $(BUILD)
	cp $(ODB) $(BUILD)/$(LEVEL).odb
	SCAN_ODB=$(BUILD)/$(LEVEL).odb SCAN_NETLIST=$(BUILD)/$(LEVEL).v \
	  openroad -threads 1 -no_init -exit $(ROOT)/tests/scan/write_netlist.tcl > $(BUILD)/netlist.log 2>&1 \
	  || { cat $(BUILD)/netlist.log; exit 1; }
ifneq ($(PARTITION),)
	cp $(PARTITION_ODB) $(BUILD)/$(PARTITION).odb
	SCAN_ODB=$(BUILD)/$(PARTITION).odb SCAN_NETLIST=$(BUILD)/$(PARTITION).v \
	  openroad -threads 1 -no_init -exit $(ROOT)/tests/scan/write_netlist.tcl > $(BUILD)/partition_netlist.log 2>&1 \
	  || { cat $(BUILD)/partition_netlist.log; exit 1; }
endif

chains:
	python3 $(ROOT)/tests/scan/scan_chains.py $(BUILD)/$(LEVEL).v \
	  $(if $(PARTITION),--block $(BUILD)/$(PARTITION).v) --wrapper $(BUILD)/chains.svh

# The kit's cells have no delay, so after clock tree synthesis a flop on a
# deeper leaf of the tree would take its neighbour's new value in the same
# time step. The simulation copy of the cell models therefore gives every
# flop and latch output 10 ps.
simulate:
	sed -e 's/^\(\s*\)buf (Q, int_fwire_IQ);/\1buf #(0.01) (Q, int_fwire_IQ);/' \
	    -e 's/^\(\s*\)buf (Q_N, int_fwire_IQN);/\1buf #(0.01) (Q_N, int_fwire_IQN);/' \
	    $(CELLS)/sg13g2_stdcell.v > $(BUILD)/sg13g2_stdcell.v
	grep -q "buf #(0.01) (Q, int_fwire_IQ)" $(BUILD)/sg13g2_stdcell.v
	iverilog -g2012 -DFUNCTIONAL -I $(BUILD) -s mds_scan_tb -o $(BUILD)/scan.vvp \
	  $(ROOT)/tests/scan/mds_scan_tb.sv $(NETLISTS) $(KIT) 2> $(BUILD)/compile.log \
	  || { cat $(BUILD)/compile.log; exit 1; }
	vvp -n $(BUILD)/scan.vvp | tee $(BUILD)/scan.log
	grep -q "^SCAN PASS" $(BUILD)/scan.log
