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
