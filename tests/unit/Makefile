# ----------------------------------------------------------------------------
# Makefile  Unit testbenches
# ----------------------------------------------------------------------------

ROOT  := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
RTL   := $(ROOT)/rtl
UNIT  := $(ROOT)/tests/unit
BUILD := $(ROOT)/build/unit

VERILATOR := verilator --binary --timing -Wall -j 2
IVERILOG  := iverilog -g2012

.PHONY: sova

# ----------------------------------------------------------------------------
# Detector
# ----------------------------------------------------------------------------

SOVA_BUILD  := $(BUILD)/sova
SOVA_DEPTHS := 12 16 24

# The wrapper around the kit's gate cell cannot be simulated by Verilator, so
# the unit test clocks the detector through this model of the latch gate.
define SOVA_CLOCK_GATE
module mds_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);
  logic enable_latch;
  always_latch begin
    if (!clk) begin
      enable_latch = enable | test_enable;
    end
  end
  assign gated_clk = clk & enable_latch;
endmodule
endef

sova: $(SOVA_BUILD)/mds_clock_gate.sv
	set -e; for depth in $(SOVA_DEPTHS); do \
	  work=$(SOVA_BUILD)/depth$$depth; \
	  python3 $(UNIT)/sova_vectors.py --depth $$depth --out $$work; \
	  $(VERILATOR) -GSURVIVOR_DEPTH=$$depth --top-module mds_sova_tb -Mdir $$work/verilator \
	    $(UNIT)/mds_sova_tb.sv $(RTL)/mds_sova.sv $< > $$work/verilator.log; \
	  $$work/verilator/Vmds_sova_tb +vectors=$$work | tee $$work/verilator_run.log; \
	  grep -q "^[1-9][0-9]* passed, 0 failed" $$work/verilator_run.log; \
	  $(IVERILOG) -P mds_sova_tb.SURVIVOR_DEPTH=$$depth -s mds_sova_tb -o $$work/icarus.vvp \
	    $(UNIT)/mds_sova_tb.sv $(RTL)/mds_sova.sv $<; \
	  vvp -n $$work/icarus.vvp +vectors=$$work | tee $$work/icarus_run.log; \
	  grep -q "^[1-9][0-9]* passed, 0 failed" $$work/icarus_run.log; \
	done

$(SOVA_BUILD):
	mkdir -p $@

$(SOVA_BUILD)/mds_clock_gate.sv: $(UNIT)/Makefile | $(SOVA_BUILD)
	$(file > $@,$(SOVA_CLOCK_GATE))

# ----------------------------------------------------------------------------
# Top control units and the top
# ----------------------------------------------------------------------------

.PHONY: topctl ring_node clock_reset defect_log top_ring

TOPCTL_BUILD := $(BUILD)/topctl
KIT_CELLS    := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
KIT_SRAMS    := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

# These benches run the kit's own cell and SRAM models, whose warnings are
# switched off here so that -Wall applies to the design and the bench alone.
define TOPCTL_KIT_WAIVER
`verilator_config
lint_off -file "$(PDK_ROOT)/*"
endef

TOPCTL_KIT := $(KIT_CELLS)/sg13g2_stdcell.v $(KIT_CELLS)/sg13g2_udp.v \
  $(KIT_SRAMS)/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
  $(KIT_SRAMS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $(KIT_SRAMS)/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
  $(KIT_SRAMS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v

ring_node:   TOPCTL_RTL := $(RTL)/mds_ring_node.sv $(RTL)/mds_clock_gate.sv $(RTL)/mds_sync.sv
clock_reset: TOPCTL_RTL := $(RTL)/mds_clock_reset.sv $(RTL)/mds_clock_mux.sv $(RTL)/mds_delay_cell.sv $(RTL)/mds_reset_sync.sv $(RTL)/mds_sync.sv
defect_log:  TOPCTL_RTL := $(RTL)/mds_defect_log.sv $(RTL)/mds_sram_2p.sv $(RTL)/mds_clock_gate.sv $(RTL)/mds_sync.sv
top_ring:    TOPCTL_RTL := $(addprefix $(ROOT)/,$(shell python3 -c "import json; print(' '.join(json.load(open('$(ROOT)/designs/mds_top.json'))['files']))"))

topctl: ring_node clock_reset defect_log top_ring

ring_node clock_reset defect_log top_ring: %: $(TOPCTL_BUILD)/kit.vlt
	$(VERILATOR) -Wno-SPECIFYIGN -DFUNCTIONAL --top-module mds_$*_tb -Mdir $(TOPCTL_BUILD)/$* \
	  $< $(UNIT)/mds_$*_tb.sv $(TOPCTL_RTL) $(TOPCTL_KIT) > $(TOPCTL_BUILD)/$*.log
	$(TOPCTL_BUILD)/$*/Vmds_$*_tb | tee $(TOPCTL_BUILD)/$*_run.log
	grep -q "^[1-9][0-9]* passed, 0 failed" $(TOPCTL_BUILD)/$*_run.log

$(TOPCTL_BUILD):
	mkdir -p $@

$(TOPCTL_BUILD)/kit.vlt: $(UNIT)/Makefile | $(TOPCTL_BUILD)
	$(file > $@,$(TOPCTL_KIT_WAIVER))

# ----------------------------------------------------------------------------
# Top data path: correlator, region merger and record output
# ----------------------------------------------------------------------------

.PHONY: topcore intake_rate

CORE_BUILD := $(BUILD)/core
CORE_RTL   := $(addprefix $(RTL)/,mds_correlator.sv mds_region_merger.sv mds_record_output.sv \
  mds_clock_gate.sv mds_sram_1p.sv)
CORE_KIT   := $(KIT_CELLS)/sg13g2_stdcell.v $(KIT_CELLS)/sg13g2_udp.v \
  $(KIT_SRAMS)/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
  $(KIT_SRAMS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v

# Event streams and records from the reference model
topcore: $(CORE_BUILD)/kit.vlt
	python3 $(UNIT)/topcore_vectors.py --out $(CORE_BUILD)/topcore_cases > $(CORE_BUILD)/topcore_cases.log
	$(VERILATOR) -Wno-SPECIFYIGN -DFUNCTIONAL --top-module mds_top_core_tb -Mdir $(CORE_BUILD)/topcore \
	  $< $(UNIT)/mds_top_core_tb.sv $(CORE_RTL) $(CORE_KIT) > $(CORE_BUILD)/topcore.log
	$(CORE_BUILD)/topcore/Vmds_top_core_tb +cases=$(CORE_BUILD)/topcore_cases | tee $(CORE_BUILD)/topcore_run.log
	grep -q "^[1-9][0-9]* passed, 0 failed" $(CORE_BUILD)/topcore_run.log

# The groups' run detectors and event FIFOs in front, driven with
# reliabilities, so that the FIFOs overflow when the merger falls behind
intake_rate: $(CORE_BUILD)/kit.vlt
	python3 $(UNIT)/intake_rate_vectors.py --out $(CORE_BUILD)/intake_rate_cases > $(CORE_BUILD)/intake_rate_cases.log
	$(VERILATOR) -Wno-SPECIFYIGN -DFUNCTIONAL --top-module mds_intake_rate_tb -Mdir $(CORE_BUILD)/intake_rate \
	  $< $(UNIT)/mds_intake_rate_tb.sv $(RTL)/mds_run_detector.sv $(RTL)/mds_event_fifo.sv $(RTL)/mds_sync.sv \
	  $(CORE_RTL) $(CORE_KIT) > $(CORE_BUILD)/intake_rate.log
	$(CORE_BUILD)/intake_rate/Vmds_intake_rate_tb +cases=$(CORE_BUILD)/intake_rate_cases | tee $(CORE_BUILD)/intake_rate_run.log
	python3 $(UNIT)/intake_rate_vectors.py --out $(CORE_BUILD)/intake_rate_cases --replay | tee $(CORE_BUILD)/intake_rate_replay.log
	grep -q "^[1-9][0-9]* passed, 0 failed" $(CORE_BUILD)/intake_rate_run.log
	grep -q "^[1-9][0-9]* passed, 0 failed" $(CORE_BUILD)/intake_rate_replay.log

$(CORE_BUILD):
	mkdir -p $@

$(CORE_BUILD)/kit.vlt: $(UNIT)/Makefile | $(CORE_BUILD)
	$(file > $@,$(TOPCTL_KIT_WAIVER))

# ----------------------------------------------------------------------------
# Group partition
# ----------------------------------------------------------------------------

.PHONY: group

GROUP_BUILD := $(BUILD)/group
GROUP_RTL   := $(addprefix $(RTL)/,mds_clock_mux.sv mds_clock_gate.sv mds_delay_cell.sv mds_sync.sv \
  mds_reset_sync.sv mds_sram_1p.sv mds_group_clocking.sv mds_sample_input.sv mds_sova.sv \
  mds_run_detector.sv mds_segment_summarizer.sv mds_event_fifo.sv mds_group_regs.sv mds_group.sv)
GROUP_KIT   := $(KIT_CELLS)/sg13g2_stdcell.v $(KIT_CELLS)/sg13g2_udp.v \
  $(KIT_SRAMS)/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
  $(KIT_SRAMS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v

# Icarus prints a "sorry" for each specify path of the kit cells, so its
# compile messages go to a log.
group: $(GROUP_BUILD)/kit.vlt
	$(VERILATOR) -Wno-SPECIFYIGN -DFUNCTIONAL --top-module mds_group_tb -Mdir $(GROUP_BUILD)/verilator \
	  $< $(UNIT)/mds_group_tb.sv $(GROUP_RTL) $(GROUP_KIT) > $(GROUP_BUILD)/verilator.log
	$(GROUP_BUILD)/verilator/Vmds_group_tb | tee $(GROUP_BUILD)/verilator_run.log
	grep -q "^[1-9][0-9]* passed, 0 failed" $(GROUP_BUILD)/verilator_run.log
	$(IVERILOG) -DFUNCTIONAL -s mds_group_tb -o $(GROUP_BUILD)/icarus.vvp \
	  $(UNIT)/mds_group_tb.sv $(GROUP_RTL) $(GROUP_KIT) 2> $(GROUP_BUILD)/icarus.log
	vvp -n $(GROUP_BUILD)/icarus.vvp | tee $(GROUP_BUILD)/icarus_run.log
	grep -q "^[1-9][0-9]* passed, 0 failed" $(GROUP_BUILD)/icarus_run.log

$(GROUP_BUILD):
	mkdir -p $@

$(GROUP_BUILD)/kit.vlt: $(UNIT)/Makefile | $(GROUP_BUILD)
	$(file > $@,$(TOPCTL_KIT_WAIVER))
