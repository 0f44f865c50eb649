# ----------------------------------------------------------------------------
# Makefile  Physical flow of both levels
# ----------------------------------------------------------------------------

# Each stage runs again only when the content of its inputs changes. A stage
# keeps a hash of its own inputs and of the stage before it, and the hash
# file is rewritten only when it differs.

THREADS ?= 8
LEVEL   ?= mds_group
BUILD   ?= $(CURDIR)/build
PYTHON  ?= python3
SHELL   := /bin/bash
.SHELLFLAGS := -o pipefail -c

export PDK_ROOT  ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow

GROUP := mds_group
TOP   := mds_top

# The stock flow's steps run one at a time, because "clean_X X" in one call
# races under -j. Levels and CI steps may still run side by side.
orfs    = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
            DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk WORK_HOME=$(BUILD)/$(1) \
            MDS_BUILD=$(BUILD) NUM_CORES=$(THREADS)
# Stages from global route on read finish.mk, which includes the level's
# config.mk, so that their settings can change without a new synthesis.
finish  = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
            DESIGN_CONFIG=$(CURDIR)/flow/finish.mk MDS_LEVEL=$(1) WORK_HOME=$(BUILD)/$(1) \
            MDS_BUILD=$(BUILD) NUM_CORES=$(THREADS)
results = $(BUILD)/$(1)/results/ihp-sg13g2/$(1)/base
reports = $(BUILD)/$(1)/reports/ihp-sg13g2/$(1)/base
stamps  = $(BUILD)/$(1)/stamps
sources = $(addprefix $(CURDIR)/,$(shell $(PYTHON) -c \
            "import json; print(' '.join(json.load(open('designs/$(1).json'))['files']))"))

# ============================================================================
# Stage inputs
# ============================================================================

# The design description enters through its file list alone, which the
# source hashes name, so a change of its bench runs rebuilds nothing
SETTINGS   = flow/common.mk flow/$(1)/config.mk constraints/$(1).sdc
SYNTH_IN   = $(call SETTINGS,$(1)) $(call sources,$(1)) $(VIEWS_OF_$(1))
# Each level reads the shared scripts and its own, not the other level's
SCRIPTS_OF = $(filter-out $(if $(filter $(TOP),$(1)),flow/scripts/group_%,flow/scripts/top_%), \
               $(wildcard flow/scripts/*.tcl))
FLOORPLAN_IN = $(call stamps,$(1))/synth.hash $(call SETTINGS,$(1)) $(call SCRIPTS_OF,$(1))
PLACE_IN   = $(call stamps,$(1))/floorplan.hash $(call SCRIPTS_OF,$(1))
VIEWS_IN   = $(call stamps,$(1))/place.hash
FINISH_IN  = flow/finish.mk flow/$(1)/config.mk $(wildcard flow/$(1)/finish.mk) \
             $(filter-out $(if $(filter $(TOP),$(1)),,flow/finish/%_top.tcl flow/finish/clear_ndr.tcl), \
               $(wildcard flow/finish/*.tcl))

# $(call content,files): hash of the files, written only when it changes.
# A hash reads the one before it, so each names that one as a prerequisite
# and a fresh build does not hash a file that is not yet there.
define content
	@mkdir -p $(@D)
	@sha256sum $(1) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: FORCE
FORCE:

# ============================================================================
# Stages of one level
# ============================================================================

# $(call level_rules,LEVEL)
define level_rules

$(call stamps,$(1))/synth.hash: FORCE
	$$(call content,$(call SYNTH_IN,$(1)))

$(call stamps,$(1))/floorplan.hash: FORCE $(call stamps,$(1))/synth.hash
	$$(call content,$(call FLOORPLAN_IN,$(1)))

$(call stamps,$(1))/place.hash: FORCE $(call stamps,$(1))/floorplan.hash
	$$(call content,$(call PLACE_IN,$(1)))

$(call stamps,$(1))/views.hash: FORCE $(call stamps,$(1))/place.hash
	$$(call content,$(call VIEWS_IN,$(1)))

$(call stamps,$(1))/synth.done: $(call stamps,$(1))/synth.hash
	$(call orfs,$(1)) clean_synth synth
	$(call figures,$(1),1_synth.odb,1_synth.sdc,1_synth)
	cp $$< $$@

$(call stamps,$(1))/floorplan.done: $(call stamps,$(1))/floorplan.hash | $(call stamps,$(1))/synth.done
	$(call orfs,$(1)) clean_floorplan floorplan
	cp $$< $$@

$(call stamps,$(1))/gp.done: $(call stamps,$(1))/place.hash | $(call stamps,$(1))/floorplan.done
	$(call orfs,$(1)) clean_place 3_3_place_gp
	$(call figures,$(1),3_3_place_gp.odb,2_floorplan.sdc,3_3)
	cp $$< $$@

$(call stamps,$(1))/place.done: $(call stamps,$(1))/gp.done
	$(call orfs,$(1)) place place_repair_timing
	$(call figures,$(1),3_4_place_resized.odb,2_floorplan.sdc,3_4)
	$(call figures,$(1),3_5_place_dp.odb,3_place.sdc,3_5)
	$(call figures,$(1),3_6_place_repair_timing.odb,3_place.sdc,3_6)
	$(call orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/scripts/picture.tcl RUN_LOG_NAME_STEM=3_picture
	cp $$< $$@

$(call stamps,$(1))/cts.done: $(call stamps,$(1))/place.done
	$(call orfs,$(1)) cts
	$(call figures,$(1),4_1_cts.odb,4_cts.sdc,4_1)
	cp $$< $$@

$(call stamps,$(1))/grt.done: $(call stamps,$(1))/cts.done $(call stamps,$(1))/finish.hash
	$(call finish,$(1)) $(if $(filter $(TOP),$(1)),run RUN_LOG_NAME_STEM=5_1_grt \
	  RUN_SCRIPT=$(CURDIR)/flow/finish/global_route_top.tcl,do-5_1_grt)
	cp $$< $$@

$(call stamps,$(1))/route.done: $(call stamps,$(1))/grt.done
	$(call finish,$(1)) do-5_2_route
	cp $(call results,$(1))/5_2_route.odb $(call results,$(1))/5_2_drt.odb
	cp $$< $$@

$(call stamps,$(1))/finish.hash: FORCE
	$$(call content,$(call FINISH_IN,$(1)))

$(call stamps,$(1))/eco.done: $(call stamps,$(1))/finish.hash $(call stamps,$(1))/route.done
	$(if $(filter $(TOP),$(1)),$(call finish,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/finish/eco_clock_pads_top.tcl \
	  RUN_LOG_NAME_STEM=5_4_eco_pads)
	for corner in slow fast; do \
	  $(call finish,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/finish/eco_shift_hold.tcl \
	    RUN_LOG_NAME_STEM=5_4_eco_shift_$$$$corner CORNERS=$$$$corner || exit 1; \
	done
	$(call finish,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/finish/eco_repair.tcl RUN_LOG_NAME_STEM=5_4_eco
	$(call finish,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/finish/eco_clean.tcl RUN_LOG_NAME_STEM=5_5_clean
	$(if $(filter $(TOP),$(1)),$(call finish,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/finish/eco_electrical_top.tcl \
	  RUN_LOG_NAME_STEM=5_6_electrical)
	cp $$< $$@

$(call stamps,$(1))/final.done: $(call stamps,$(1))/eco.done
	$(call finish,$(1)) do-5_3_fillcell do-5_route do-5_route.sdc do-finish do-gds
	cp $$< $$@

$(call stamps,$(1))/final_views.done: $(call stamps,$(1))/final.done
	$(call finish,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/finish/final_views.tcl \
	  RUN_LOG_NAME_STEM=6_views_slow CORNERS=slow
	$(call finish,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/finish/final_views.tcl \
	  RUN_LOG_NAME_STEM=6_views_fast CORNERS=fast
	$(call finish,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/finish/final_views.tcl \
	  RUN_LOG_NAME_STEM=6_views_typ CORNERS=typ
	for corner in slow fast typ; do \
	  $(call finish,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/finish/final_views.tcl \
	    RUN_LOG_NAME_STEM=6_views_shift_$$$$corner CORNERS=$$$$corner VIEW_MODE=shift || exit 1; \
	done
	cp $$< $$@

$(call stamps,$(1))/views.done: $(call stamps,$(1))/views.hash $(call stamps,$(1))/cts.done
	$(call orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/scripts/write_views.tcl \
	  RUN_LOG_NAME_STEM=4_views_slow CORNERS=slow VIEW_SOURCE=4_cts
	$(call orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/scripts/write_views.tcl \
	  RUN_LOG_NAME_STEM=4_views_fast CORNERS=fast VIEW_SOURCE=4_cts
	cp $$< $$@

$(call stamps,$(1))/check.done: $(call stamps,$(1))/place.done FORCE
	$(call orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.py \
	  RUN_LOG_NAME_STEM=3_check_floorplan CHECK_DB=3_place.odb

endef

# $(call figures,LEVEL,DATABASE,SDC,STEM): timing, cells and area of a stage
figures = $(call orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/scripts/stage_figures.tcl \
            RUN_LOG_NAME_STEM=$(4)_figures STAGE_DB=$(2) STAGE_SDC=$(3) \
            STAGE_FIGURES=$(call reports,$(1))/$(4)_figures.txt \
            STAGE_PATHS=$(call reports,$(1))/$(4)_paths.txt

# The top synthesizes against the partition's views
VIEWS_OF_$(TOP) = $(addprefix $(call results,$(GROUP))/,mds_group.lef mds_group_slow.lib mds_group_fast.lib)

$(eval $(call level_rules,$(GROUP)))
$(eval $(call level_rules,$(TOP)))

# The top reads the partition's abstract and its views of both corners,
# written from the routed partition
$(call stamps,$(TOP))/synth.hash: $(call stamps,$(GROUP))/final_views.done

# ============================================================================
# Targets
# ============================================================================

.PHONY: synth-group floorplan-group gp-group place-group cts-group grt-group route-group views-group check-group
.PHONY: eco-group final-group final-views-group
synth-group:     $(call stamps,$(GROUP))/synth.done
floorplan-group: $(call stamps,$(GROUP))/floorplan.done
gp-group:        $(call stamps,$(GROUP))/gp.done
place-group:     $(call stamps,$(GROUP))/place.done
cts-group:       $(call stamps,$(GROUP))/cts.done
grt-group:       $(call stamps,$(GROUP))/grt.done
route-group:     $(call stamps,$(GROUP))/route.done
eco-group:       $(call stamps,$(GROUP))/eco.done
final-group:     $(call stamps,$(GROUP))/final.done
final-views-group: $(call stamps,$(GROUP))/final_views.done
views-group:     $(call stamps,$(GROUP))/views.done
check-group:     $(call stamps,$(GROUP))/check.done

.PHONY: synth-top floorplan-top place-top check-top cts-top grt-top route-top eco-top final-top
synth-top:       $(call stamps,$(TOP))/synth.done
floorplan-top:   $(call stamps,$(TOP))/floorplan.done
place-top:       $(call stamps,$(TOP))/place.done
check-top:       $(call stamps,$(TOP))/check.done
cts-top:         $(call stamps,$(TOP))/cts.done
grt-top:         $(call stamps,$(TOP))/grt.done
route-top:       $(call stamps,$(TOP))/route.done
eco-top:         $(call stamps,$(TOP))/eco.done
final-top:       $(call stamps,$(TOP))/final.done

.PHONY: synth floorplan place check
synth:     $(call stamps,$(LEVEL))/synth.done
floorplan: $(call stamps,$(LEVEL))/floorplan.done
place:     $(call stamps,$(LEVEL))/place.done
check:     $(call stamps,$(LEVEL))/check.done

# ============================================================================
# CI: the partition through global placement, both levels' early sign-off
# ============================================================================

# The top is judged on its own synthesized netlist, with the partition as a
# black box, because the partition's views take longer than CI allows.
CI_THREADS ?= 4
BOX        := $(BUILD)/mds_top_box
BOX_NETLIST = $(BOX)/results/ihp-sg13g2/$(TOP)/base/1_2_yosys.v
GP_DB       = $(call results,$(GROUP))/3_3_place_gp.odb
GROUP_SIGNOFF ?= signoff/$(GROUP).toml
TOP_SIGNOFF   ?= signoff/$(TOP).toml

.PHONY: ci-flow ci-group-check ci-group-early ci-top-synth ci-top-early
ci-flow: THREADS = $(CI_THREADS)
ci-flow: ci-group-check ci-group-early ci-top-early
	@echo "ci-flow: every step passed"

ci-group-check: gp-group
	$(call orfs,$(GROUP)) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.py \
	  RUN_LOG_NAME_STEM=3_3_check_floorplan CHECK_DB=3_3_place_gp.odb CHECK_LEGALIZED=0

ci-group-early: gp-group
	signoff run $(GROUP_SIGNOFF) --early $(GP_DB) --out $(BUILD)/signoff/$(GROUP).early

ci-top-synth:
	$(call orfs,$(TOP)) WORK_HOME=$(BOX) GROUP_BLACK_BOX=1 $(BOX_NETLIST)

ci-top-early: ci-top-synth
	signoff run $(TOP_SIGNOFF) --early $(BOX_NETLIST) --out $(BUILD)/signoff/$(TOP).early

.PHONY: clean-group clean-top
clean-group:
	rm -rf $(BUILD)/$(GROUP)
clean-top:
	rm -rf $(BUILD)/$(TOP)

# ============================================================================
# CI: model, unit benches, sign-off of the function, flow to global placement
# ============================================================================

.PHONY: ci ci-model ci-unit ci-fourstate ci-function-group ci-function-top
ci: ci-model ci-unit ci-fourstate ci-function-group ci-function-top ci-flow
	@echo "ci: every step passed"

ci-model:
	$(PYTHON) -m pytest -q model

ci-unit:
	$(MAKE) -C tests/unit sova topctl group topcore intake_rate BUILD=$(BUILD)/unit

ci-fourstate:
	$(MAKE) -C tests/fourstate BUILD=$(BUILD)/fourstate

ci-function-group:
	signoff run $(GROUP_SIGNOFF) --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff/$(GROUP).function

ci-function-top:
	signoff run $(TOP_SIGNOFF) --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff/$(TOP).function

# ============================================================================
# Flat timing and utilization, outside CI
# ============================================================================

# Flat timing reads the sign-off runs' netlists and parasitics by default.
# Another source, such as the flow's 6_final.v and an extracted SPEF, can
# be given per level. In a SPEF path, % stands for the sign-off's name of
# the corner (slow_1p08V_125C, fast_1p32V_m40C or typ_1p20V_25C).
# FLAT_NO_PARASITICS=top (or group, or both) times a level without
# parasitics, and its figures are then marked as estimates.
FLAT_GROUP_RUN     ?= $(BUILD)/signoff/$(GROUP)
FLAT_TOP_RUN       ?= $(BUILD)/signoff/$(TOP)
FLAT_GROUP_NETLIST ?= $(FLAT_GROUP_RUN)/layout/final.v
FLAT_TOP_NETLIST   ?= $(FLAT_TOP_RUN)/layout/final.v
FLAT_GROUP_SPEF    ?= $(FLAT_GROUP_RUN)/parasitics/%.spef
FLAT_TOP_SPEF      ?= $(FLAT_TOP_RUN)/parasitics/%.spef
FLAT_NO_PARASITICS ?=
FLAT_MODES         ?= func shift
FLAT_CORNERS       ?= slow fast
FLAT_THREADS       ?= 4
FLAT_OUT           ?= $(BUILD)/flat_timing

GROUP_FINAL_DB     ?= $(call results,$(GROUP))/6_final.odb
TOP_FINAL_DB       ?= $(call results,$(TOP))/6_final.odb
UTILIZATION_OUT    ?= $(BUILD)/utilization

# Every mode and corner is timed, and the target fails if any of them does
.PHONY: flat-timing utilization
flat-timing:
	@mkdir -p $(FLAT_OUT)
	@status=0; \
	for mode in $(FLAT_MODES); do for corner in $(FLAT_CORNERS); do \
	  case $$corner in \
	    slow)    name=slow_1p08V_125C ;; \
	    fast)    name=fast_1p32V_m40C ;; \
	    typical) name=typ_1p20V_25C ;; \
	    *)       name=$$corner ;; \
	  esac; \
	  MODE=$$mode CORNER=$$corner FIGURES=$(FLAT_OUT)/$$mode-$$corner.txt \
	  GROUP_NETLIST=$(FLAT_GROUP_NETLIST) TOP_NETLIST=$(FLAT_TOP_NETLIST) \
	  GROUP_SPEF=$(subst %,$$name,$(FLAT_GROUP_SPEF)) \
	  TOP_SPEF=$(subst %,$$name,$(FLAT_TOP_SPEF)) \
	  NO_PARASITICS="$(FLAT_NO_PARASITICS)" \
	  sta -no_splash -threads $(FLAT_THREADS) -exit $(CURDIR)/scripts/flat_timing.tcl \
	    > $(FLAT_OUT)/$$mode-$$corner.log 2>&1 || status=1; \
	  tail -n 1 $(FLAT_OUT)/$$mode-$$corner.txt | sed "s/^/$$mode $$corner: /"; \
	done; done; \
	exit $$status

utilization:
	@mkdir -p $(UTILIZATION_OUT)
	@status=0; \
	openroad -no_splash -exit -python $(CURDIR)/scripts/utilization.py $(GROUP_FINAL_DB) \
	  --figures $(UTILIZATION_OUT)/$(GROUP).txt || status=1; \
	openroad -no_splash -exit -python $(CURDIR)/scripts/utilization.py $(TOP_FINAL_DB) \
	  --figures $(UTILIZATION_OUT)/$(TOP).txt || status=1; \
	exit $$status

# Antenna ratios of the top's GDS under a stricter reading of the kit's
# deck, which also sees the nets across a partition's edge (about 20
# minutes). Another GDS can be given.
ANTENNA_GDS ?= $(call results,$(TOP))/6_final.gds
ANTENNA_TOP ?= $(TOP)
ANTENNA_OUT ?= $(BUILD)/antenna_strict

.PHONY: antenna-strict
antenna-strict:
	$(PYTHON) scripts/antenna_strict.py $(ANTENNA_GDS) $(ANTENNA_TOP) --out $(ANTENNA_OUT)

# Register distances of the placed top, at the slow corner with placement
# parasitics. Another database, such as an earlier run's, can be given.
DISTANCE_SRAMS   = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
DISTANCE_DB      ?= $(call results,$(TOP))/6_final.odb
DISTANCE_SDC     ?= $(CURDIR)/constraints/$(TOP).sdc
DISTANCE_LIBERTY ?= $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                    $(DISTANCE_SRAMS)/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib \
                    $(DISTANCE_SRAMS)/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib \
                    $(call results,$(GROUP))/$(GROUP)_slow.lib
DISTANCE_THREADS ?= 2
DISTANCE_OUT     ?= $(BUILD)/distance

.PHONY: distance-table
distance-table:
	@mkdir -p $(DISTANCE_OUT)
	@status=0; \
	DATABASE=$(DISTANCE_DB) SDC=$(DISTANCE_SDC) LIBERTY="$(DISTANCE_LIBERTY)" \
	TABLE=$(DISTANCE_OUT)/$(TOP).txt \
	openroad -no_splash -threads $(DISTANCE_THREADS) -exit $(CURDIR)/scripts/distance_table.tcl \
	  > $(DISTANCE_OUT)/$(TOP).log 2>&1 || status=1; \
	tail -n 2 $(DISTANCE_OUT)/$(TOP).txt; \
	exit $$status

# Wire capacitance per layer of a routed top, fitted to sign-off's
# extraction (the values of WIRE_CAPACITANCE in flow/mds_top/config.mk)
WIRE_DB   ?= $(call results,$(TOP))/6_final.odb
WIRE_SPEF ?= $(BUILD)/signoff/$(TOP)/parasitics/slow_1p08V_125C.spef
WIRE_OUT  ?= $(BUILD)/wire_capacitance

.PHONY: wire-capacitance
wire-capacitance:
	@mkdir -p $(WIRE_OUT)
	DATABASE=$(WIRE_DB) SDC=$(DISTANCE_SDC) LIBERTY="$(DISTANCE_LIBERTY)" SPEF=$(WIRE_SPEF) \
	PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 SET_RC=$(CURDIR)/flow/scripts/set_rc.tcl \
	TABLE=$(WIRE_OUT)/nets.tsv DEF=$(WIRE_OUT)/routed.def \
	openroad -no_splash -threads 2 -exit $(CURDIR)/scripts/wire_capacitance.tcl > $(WIRE_OUT)/nets.log 2>&1
	$(PYTHON) scripts/wire_capacitance.py $(WIRE_OUT)/nets.tsv $(WIRE_OUT)/routed.def > $(WIRE_OUT)/fit.txt
	@cat $(WIRE_OUT)/fit.txt

# Reset trees of the partition alone, the top alone and flat, from the same
# sign-off runs as flat timing. The top alone reads the partition's Liberty
# view, in whose path % stands for slow, fast or typ. Each level gets one
# table, and the target fails if a session or a table does.
RESET_GROUP_RUN  ?= $(FLAT_GROUP_RUN)
RESET_TOP_RUN    ?= $(FLAT_TOP_RUN)
RESET_GROUP_VIEW ?= $(call results,$(GROUP))/mds_group_%.lib
RESET_LEVELS     ?= group top flat
RESET_MODES      ?= func shift
RESET_CORNERS    ?= slow fast typical
RESET_THREADS    ?= 4
# A session that runs longer fails (t12's top in shift had not ended after
# two hours); its section is then missing and the level's summary fails
RESET_TIME_LIMIT ?= 1800
RESET_OUT        ?= $(BUILD)/reset_timing

.PHONY: reset-timing
reset-timing:
	@mkdir -p $(RESET_OUT)
	@status=0; \
	for level in $(RESET_LEVELS); do \
	  for mode in $(RESET_MODES); do for corner in $(RESET_CORNERS); do \
	    section=$(RESET_OUT)/$$level-$$mode-$$corner; \
	    rm -f $$section.txt; \
	    LEVEL=$$level MODE=$$mode CORNER=$$corner FIGURES=$$section.txt \
	    GROUP_NETLIST=$(RESET_GROUP_RUN)/layout/final.v GROUP_SPEF=$(RESET_GROUP_RUN)/parasitics/%.spef \
	    TOP_NETLIST=$(RESET_TOP_RUN)/layout/final.v TOP_SPEF=$(RESET_TOP_RUN)/parasitics/%.spef \
	    GROUP_VIEW=$(RESET_GROUP_VIEW) \
	    timeout $(RESET_TIME_LIMIT) sta -no_splash -threads $(RESET_THREADS) -exit $(CURDIR)/scripts/reset_timing.tcl \
	      > $$section.log 2>&1 || { echo "reset-timing: session failed or ran over $(RESET_TIME_LIMIT) s" >> $$section.log; status=1; }; \
	  done; done; \
	  rm -f $(RESET_OUT)/$$level.txt; \
	  LEVEL=$$level TABLE=$(RESET_OUT)/$$level.txt SECTIONS=$(RESET_OUT) \
	  MODES="$(RESET_MODES)" CORNERS="$(RESET_CORNERS)" \
	  sta -no_splash -exit $(CURDIR)/scripts/reset_timing.tcl > $(RESET_OUT)/$$level.log 2>&1 || status=1; \
	  tail -n 2 $(RESET_OUT)/$$level.txt; \
	done; \
	exit $$status

# ============================================================================
# Reset and clock-stop timing hand-off
# ============================================================================

# doc/reset_timing.rst is written from the reset tables of make reset-timing,
# the stop path timed flat here at both corners, the top sign-off run's
# bench logs and the clock phase check. TIMING_RESET may list several
# reset-timing folders, and each level's table is taken from the first that
# holds it. The target fails when an input is missing or a figure misses.
TIMING_GROUP_RUN  ?= $(FLAT_GROUP_RUN)
TIMING_TOP_RUN    ?= $(FLAT_TOP_RUN)
TIMING_RESET      ?= $(RESET_OUT)
TIMING_CLOCKPHASE ?= $(BUILD)/clockphase
TIMING_THREADS    ?= 4
TIMING_OUT        ?= $(BUILD)/timing_handoff
TIMING_DOC        ?= $(CURDIR)/doc/reset_timing.rst

.PHONY: timing-handoff
timing-handoff:
	@mkdir -p $(TIMING_OUT)
	@status=0; \
	for corner in slow fast; do \
	  rm -f $(TIMING_OUT)/stop-$$corner.txt; \
	  CORNER=$$corner FIGURES=$(TIMING_OUT)/stop-$$corner.txt \
	  GROUP_NETLIST=$(TIMING_GROUP_RUN)/layout/final.v GROUP_SPEF=$(TIMING_GROUP_RUN)/parasitics/%.spef \
	  TOP_NETLIST=$(TIMING_TOP_RUN)/layout/final.v TOP_SPEF=$(TIMING_TOP_RUN)/parasitics/%.spef \
	  sta -no_splash -threads $(TIMING_THREADS) -exit $(CURDIR)/scripts/clock_stop_timing.tcl \
	    > $(TIMING_OUT)/stop-$$corner.log 2>&1 || status=1; \
	  tail -n 1 $(TIMING_OUT)/stop-$$corner.txt | sed "s/^/stop path $$corner: /"; \
	done; \
	$(PYTHON) $(CURDIR)/scripts/timing_handoff.py --group-run $(TIMING_GROUP_RUN) --top-run $(TIMING_TOP_RUN) \
	  --reset $(TIMING_RESET) --stop $(TIMING_OUT) --clockphase $(TIMING_CLOCKPHASE) \
	  --out $(TIMING_DOC) || status=1; \
	exit $$status

# ============================================================================
# Full sign-off, outside CI
# ============================================================================

# Both levels from the checkout to GDS, the sign-off command on each, and
# the project's own checks. Every step runs, and the target fails if any
# of them fails.
FINAL_GROUP_DB = $(call results,$(GROUP))/6_final.odb
FINAL_TOP_DB   = $(call results,$(TOP))/6_final.odb

.PHONY: signoff
signoff: final-views-group final-top
	@status=0; \
	signoff run $(GROUP_SIGNOFF) || status=1; \
	signoff run $(TOP_SIGNOFF) || status=1; \
	$(MAKE) --no-print-directory flat-timing || status=1; \
	$(MAKE) --no-print-directory utilization || status=1; \
	$(MAKE) --no-print-directory -C tests/scan LEVEL=$(GROUP) ODB=$(FINAL_GROUP_DB) \
	  BUILD=$(BUILD)/scan/$(GROUP) || status=1; \
	$(MAKE) --no-print-directory -C tests/scan LEVEL=$(TOP) ODB=$(FINAL_TOP_DB) \
	  PARTITION_ODB=$(FINAL_GROUP_DB) BUILD=$(BUILD)/scan/$(TOP) || status=1; \
	$(MAKE) --no-print-directory -C tests/clockphase BUILD=$(BUILD)/clockphase || status=1; \
	$(MAKE) --no-print-directory -C tests/fourstate BUILD=$(BUILD)/fourstate || status=1; \
	$(MAKE) --no-print-directory -C tests/topbench BUILD=$(BUILD)/topbench || status=1; \
	$(MAKE) --no-print-directory antenna-strict || status=1; \
	exit $$status

# ============================================================================
# Hand-off views
# ============================================================================

# GDS, LEF, Liberty and SPEF of three corners, netlist and the SDC of each
# mode, for both levels, copied from the routed databases into $(HANDOFF)
# with a manifest. Each SDC is written from the project's constraints and
# then read alone in a second session, whose timing figures must match.
HANDOFF ?= $(BUILD)/handoff

# A mode reads the SDC files that the level's sign-off configuration lists
# for it, because shift adds its own.
mode_sdc    = $(addprefix $(CURDIR)/,$(shell $(PYTHON) -c "import tomllib; \
                modes = tomllib.load(open('signoff/$(1).toml', 'rb'))['mode']; \
                print(' '.join(sum([mode['sdc'] for mode in modes if mode['name'] == '$(2)'], [])))"))
handoff_sdc = $(call finish,$(1)) run RUN_SCRIPT=$(CURDIR)/scripts/handoff_sdc.tcl \
                HANDOFF_MODE=$(2) HANDOFF_SDC_FILES="$(call mode_sdc,$(1),$(2))" CORNERS="slow typ fast"

.PHONY: handoff
handoff: $(call stamps,$(GROUP))/final_views.done $(call stamps,$(TOP))/final_views.done
	rm -rf $(HANDOFF)
	rm -f $(foreach level,$(GROUP) $(TOP),$(call reports,$(level))/7_handoff_*.txt \
	  $(call results,$(level))/$(level)_func.sdc $(call results,$(level))/$(level)_shift.sdc)
	$(call handoff_sdc,$(GROUP),func) RUN_LOG_NAME_STEM=7_handoff_func
	$(call handoff_sdc,$(GROUP),func) RUN_LOG_NAME_STEM=7_handoff_func_readback HANDOFF_READBACK=1
	$(call handoff_sdc,$(GROUP),shift) RUN_LOG_NAME_STEM=7_handoff_shift
	$(call handoff_sdc,$(GROUP),shift) RUN_LOG_NAME_STEM=7_handoff_shift_readback HANDOFF_READBACK=1
	$(call handoff_sdc,$(TOP),func) RUN_LOG_NAME_STEM=7_handoff_func
	$(call handoff_sdc,$(TOP),func) RUN_LOG_NAME_STEM=7_handoff_func_readback HANDOFF_READBACK=1
	$(call handoff_sdc,$(TOP),shift) RUN_LOG_NAME_STEM=7_handoff_shift
	$(call handoff_sdc,$(TOP),shift) RUN_LOG_NAME_STEM=7_handoff_shift_readback HANDOFF_READBACK=1
	$(PYTHON) $(CURDIR)/scripts/handoff.py --build $(BUILD) --out $(HANDOFF)

# ============================================================================
# Integration tables
# ============================================================================

# Pin and supply tables of doc/integration.rst, from the partition's LEF
# abstract and the top's routed DEF. The run names are written into the
# tables' notes, so they must be given.
PIN_GROUP_LEF ?= $(call results,$(GROUP))/$(GROUP).lef
PIN_TOP_DEF   ?= $(call results,$(TOP))/6_final.def

.PHONY: integration-tables
integration-tables:
	@test -n "$(PIN_GROUP_RUN)" && test -n "$(PIN_TOP_RUN)" \
	  || { echo "integration-tables: set PIN_GROUP_RUN and PIN_TOP_RUN"; exit 1; }
	$(PYTHON) scripts/pin_table.py --level $(GROUP) --lef $(PIN_GROUP_LEF) \
	  --run $(PIN_GROUP_RUN) --doc doc/integration.rst
	$(PYTHON) scripts/pin_table.py --level $(TOP) --def $(PIN_TOP_DEF) \
	  --run $(PIN_TOP_RUN) --placed $(GROUP) --doc doc/integration.rst
