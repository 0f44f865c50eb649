# ----------------------------------------------------------------------------
# Makefile  Top testbench runs outside the sign-off runs
# ----------------------------------------------------------------------------

ROOT     := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
BUILD    ?= $(ROOT)/build/topbench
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
RTL      := $(addprefix $(ROOT)/,$(shell python3 -c \
              "import json; print(' '.join(json.load(open('$(ROOT)/designs/mds_top.json'))['files']))"))

# A run is a test name, followed by further plusargs after commas
# (train_phases,phases=2). wrap takes about ten minutes and is given by hand
# (TESTS=wrap).
comma    := ,
PHASES   := 0 1 2 3 4 5 6 7
TESTS    ?= idle_end intake drain burst16 gaps merge_wait stop_full clock_stop_full \
            start_after_reset close_burst dropout_train intake_rate intake_margin write_wait survivor_wrap \
            join_order $(foreach set,$(PHASES),train_phases$(comma)phases=$(set))

define KIT_WAIVER
`verilator_config
lint_off -file "$(PDK_ROOT)/*"
endef

.PHONY: topbench

# Every run must end with BENCH PASS
topbench: $(BUILD)/sim/Vmds_top_tb
	@status=0; for run in $(TESTS); do \
	  log=$(BUILD)/$$(echo $$run | tr ',=' '__').log; \
	  ( cd $(ROOT) && $(BUILD)/sim/Vmds_top_tb +test=$$(echo $$run | sed 's/,/ +/g') +period_ns=7.0 > $$log 2>&1 ); \
	  if grep -q "^BENCH PASS" $$log && ! grep -q "BENCH FAIL" $$log; then \
	    echo "topbench $$run: pass"; \
	  else \
	    echo "topbench $$run: FAIL, $$(grep -m1 'error\|FAIL' $$log)"; status=1; \
	  fi; \
	done; exit $$status

$(BUILD)/sim/Vmds_top_tb: $(RTL) $(wildcard $(ROOT)/tb/*) | $(BUILD)/kit.vlt
	verilator --binary --timing -j $(THREADS) -Wno-fatal -Wno-SPECIFYIGN -DFUNCTIONAL \
	  --x-initial unique --x-assign unique \
	  --top-module mds_top_tb -Mdir $(BUILD)/sim -I$(ROOT)/tb \
	  $(BUILD)/kit.vlt $(ROOT)/tb/mds_top_tb.sv $(RTL) $(KIT) > $(BUILD)/verilator.log 2>&1 \
	  || { tail -40 $(BUILD)/verilator.log; exit 1; }

$(BUILD):
	mkdir -p $@

$(BUILD)/kit.vlt: | $(BUILD)
	$(file > $@,$(KIT_WAIVER))
