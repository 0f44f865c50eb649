# ----------------------------------------------------------------------------
# Makefile  Clock phase check during group stop and restart
# ----------------------------------------------------------------------------

ROOT     := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
BUILD    ?= $(ROOT)/build/clockphase
PDK_ROOT ?= /opt/pdk
THREADS  ?= 4

CELLS    := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
SRAMS    := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
KIT      := $(CELLS)/sg13g2_udp.v \
            $(CELLS)/sg13g2_stdcell.v \
            $(SRAMS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
            $(SRAMS)/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
            $(SRAMS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
            $(SRAMS)/RM_IHPSG13_2P_256x32_c2_bm_bist.v

# GATE may name another model of the clock gate, for example one without
# its latch to show that the check fails.
GATE     ?= $(ROOT)/rtl/mds_clock_gate.sv
RTL      := $(patsubst $(ROOT)/rtl/mds_clock_gate.sv,$(GATE),$(addprefix $(ROOT)/,$(shell python3 -c \
              "import json; print(' '.join(json.load(open('$(ROOT)/designs/mds_top.json'))['files']))")))

CHECK    := $(addprefix $(ROOT)/tests/clockphase/,mds_clock_phase_pkg.sv mds_clock_phase_monitor.sv \
              mds_stop_offset_monitor.sv mds_clock_phase_report.sv mds_clock_phase_binds.sv)

# Each run is a test and a core_clk period in ns. The longer core_clk
# periods move the core edges against every group clock, which spreads the
# stop and restart requests over more of the group clock phase.
RUNS     := stop_order:7.0 stop_order:7.013 stop_order:7.041 slow_clock:7.0 workload:7.0 backpressure:7.0
LOGS     := $(addprefix $(BUILD)/,$(addsuffix .log,$(subst :,_,$(RUNS))))

# The kit's cell and SRAM models are read as they are, so their warnings
# are switched off.
define KIT_WAIVER
`verilator_config
lint_off -file "$(PDK_ROOT)/*"
endef

.PHONY: clockphase

# Every net must show phases in one run at least, or it was never checked.
# Over all runs, the stop and restart requests of every group must fall in
# at least 6 of the 8 bins of its clock period.
clockphase: $(BUILD)/sim/Vmds_top_tb
	set -e; for run in $(RUNS); do \
	  test=$${run%%:*}; period=$${run##*:}; log=$(BUILD)/$${test}_$$period.log; \
	  cd $(ROOT) && $(BUILD)/sim/Vmds_top_tb +test=$$test +period_ns=$$period > $$log; \
	  grep "^run\|^BENCH\|^clockphase:\|^CLOCKPHASE" $$log; \
	  grep -q "^BENCH PASS" $$log; \
	  grep -q "^CLOCKPHASE PASS" $$log; \
	done
	awk -f $(ROOT)/tests/clockphase/runs.awk $(LOGS) > $(BUILD)/clockphase.log; \
	  status=$$?; grep "^clockphase\|^CLOCKPHASE" $(BUILD)/clockphase.log; exit $$status

$(BUILD)/sim/Vmds_top_tb: $(CHECK) $(RTL) $(wildcard $(ROOT)/tb/*) | $(BUILD)/kit.vlt
	verilator --binary --timing -j $(THREADS) -Wno-fatal -Wno-SPECIFYIGN -DFUNCTIONAL \
	  --top-module mds_top_tb -Mdir $(BUILD)/sim -I$(ROOT)/tb \
	  $(BUILD)/kit.vlt $(CHECK) $(ROOT)/tb/mds_top_tb.sv $(RTL) $(KIT) > $(BUILD)/verilator.log 2>&1 \
	  || { tail -40 $(BUILD)/verilator.log; exit 1; }

$(BUILD):
	mkdir -p $@

$(BUILD)/kit.vlt: | $(BUILD)
	$(file > $@,$(KIT_WAIVER))
