# ============================================================================
# Makefile  build and check entry points
# ============================================================================
SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c

DESIGN_JSON  ?= design.json
PYTHON       ?= python3
NUM_THREADS  ?= 4
METRIC_WIDTH ?=
FLOW         := build/flow
SIGNOFF_TOML ?= signoff/crediton_tcm.toml

export DESIGN_JSON NUM_THREADS METRIC_WIDTH
export TMPDIR := /tmp
export QT_QPA_PLATFORM := offscreen

OPENROAD := openroad -no_init -no_splash -exit
YOSYS    := yosys

.PHONY: synth floorplan grid place cts groute droute eco final ci-flow check-floorplan check-flow check-sram-inputs check-free-sinks signoff-early clean-flow \
        ci ci-model ci-function

# ----------------------------------------------------------------------------
# Stage keys
# ----------------------------------------------------------------------------
# A stage's stamp is named after a digest of the content of its inputs and of
# the previous stage's key, so a stage reruns when a script, the RTL, a
# setting or an earlier stage changes, and never for a date alone.
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
digest = $(shell (cat $(1) && echo '$(2)') | sha1sum | cut -c1-16)

COMMON_INPUTS    := flow/settings.tcl flow/load.tcl
SYNTH_INPUTS     := flow/synth.tcl flow/abc.script flow/settings.tcl $(RTL_FILES)
FLOORPLAN_INPUTS := flow/floorplan.tcl flow/pin_order.tcl $(COMMON_INPUTS) constraints/func.sdc constraints/pin_order.cfg
GRID_INPUTS      := flow/grid.tcl $(COMMON_INPUTS)
PLACE_INPUTS     := flow/place.tcl flow/spare_cells.tcl flow/extraction.tcl flow/scan_chains.tcl flow/reset_tree.tcl flow/reports.tcl $(COMMON_INPUTS) constraints/func.sdc
CTS_INPUTS       := flow/cts.tcl flow/extraction.tcl flow/reports.tcl $(COMMON_INPUTS) constraints/func.sdc
GROUTE_INPUTS    := flow/groute.tcl flow/extraction.tcl flow/reports.tcl $(COMMON_INPUTS) constraints/func.sdc
DROUTE_INPUTS    := flow/droute.tcl flow/reports.tcl $(COMMON_INPUTS) constraints/func.sdc
ECO_INPUTS       := flow/eco.tcl flow/eco_rounds.sh flow/extract.tcl flow/extraction.tcl flow/reports.tcl $(COMMON_INPUTS) constraints/func.sdc
FINAL_INPUTS     := flow/final.tcl flow/timing.tcl flow/extraction.tcl flow/stream.py flow/reports.tcl $(COMMON_INPUTS) \
                    constraints/func.sdc constraints/shift.sdc

# Synthesis reads only the top, files, include folders and defines of the
# design description, so the testbench's entries there leave its key alone.
SYNTH_DESIGN  := $(shell python3 -c 'import json; d = json.load(open("$(DESIGN_JSON)")); \
                     print(json.dumps({k: d.get(k) for k in ("top", "files", "inc", "defines")}, sort_keys=True))' | sha1sum | cut -c1-16)
SYNTH_KEY     := $(call digest,$(SYNTH_INPUTS),METRIC_WIDTH=$(METRIC_WIDTH) $(SYNTH_DESIGN))
FLOORPLAN_KEY := $(call digest,$(FLOORPLAN_INPUTS),$(SYNTH_KEY))
GRID_KEY      := $(call digest,$(GRID_INPUTS),$(FLOORPLAN_KEY))
PLACE_KEY     := $(call digest,$(PLACE_INPUTS),$(GRID_KEY))
CTS_KEY       := $(call digest,$(CTS_INPUTS),$(PLACE_KEY))
GROUTE_KEY    := $(call digest,$(GROUTE_INPUTS),$(CTS_KEY))
DROUTE_KEY    := $(call digest,$(DROUTE_INPUTS),$(GROUTE_KEY))
# One ECO round a mode in turn. Scan shift has hold paths of its own, from
# the reset pins into their synchronisers, so it gets a round between
# functional ones. Each round's reroute can leave a small miss that only the
# next round sees (-0.000 ns after the third round in a trial of run 011),
# so a fourth, functional round follows; a round with nothing to do costs no
# routing.
ECO_MODES     ?= func shift func func
ECO_KEY       := $(call digest,$(ECO_INPUTS),$(DROUTE_KEY) ECO_MODES=$(ECO_MODES))

# The final views come from the ECO stage. FINAL_FROM=droute takes them from
# the routed database without it, to compare.
FINAL_FROM    ?= eco
FINAL_SOURCE  := $(if $(filter droute,$(FINAL_FROM)),droute,eco)
FINAL_KEY     := $(call digest,$(FINAL_INPUTS),$(if $(filter droute,$(FINAL_SOURCE)),$(DROUTE_KEY),$(ECO_KEY)))

SYNTH_STAMP     := $(FLOW)/synth/stamp-$(SYNTH_KEY)
FLOORPLAN_STAMP := $(FLOW)/floorplan/stamp-$(FLOORPLAN_KEY)
GRID_STAMP      := $(FLOW)/grid/stamp-$(GRID_KEY)
PLACE_STAMP     := $(FLOW)/place/stamp-$(PLACE_KEY)
CTS_STAMP       := $(FLOW)/cts/stamp-$(CTS_KEY)
GROUTE_STAMP    := $(FLOW)/groute/stamp-$(GROUTE_KEY)
DROUTE_STAMP    := $(FLOW)/droute/stamp-$(DROUTE_KEY)
ECO_STAMP       := $(FLOW)/eco/stamp-$(ECO_KEY)
FINAL_STAMP     := $(FLOW)/final/stamp-$(FINAL_KEY)

# Stage $(1) runs command $(2) in a fresh folder, with its log and run time.
define run_stage
	rm -rf $(FLOW)/$(1) && mkdir -p $(FLOW)/$(1)
	@echo "== $(1) ($(NUM_THREADS) threads), log in $(FLOW)/$(1)/$(1).log"
	@start=$$(date +%s); \
	STAGE_DIR=$(FLOW)/$(1) $(2) > $(FLOW)/$(1)/$(1).log 2>&1 || { tail -30 $(FLOW)/$(1)/$(1).log; exit 1; }; \
	echo "$$(( $$(date +%s) - start )) s" > $(FLOW)/$(1)/runtime.txt
endef

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------
synth: $(SYNTH_STAMP)
floorplan: $(FLOORPLAN_STAMP)
grid: $(GRID_STAMP)
place: $(PLACE_STAMP)
cts: $(CTS_STAMP)
groute: $(GROUTE_STAMP)
droute: $(DROUTE_STAMP)
eco: $(ECO_STAMP)
final: $(FINAL_STAMP)

$(SYNTH_STAMP):
	$(call run_stage,synth,$(YOSYS) -c flow/synth.tcl)
	@cat $(FLOW)/synth/reports/cells.txt
	touch $@

$(FLOORPLAN_STAMP): $(SYNTH_STAMP)
	$(call run_stage,floorplan,SYNTH_DIR=$(FLOW)/synth $(OPENROAD) flow/floorplan.tcl)
	@cat $(FLOW)/floorplan/reports/outline.txt
	touch $@

$(GRID_STAMP): $(FLOORPLAN_STAMP)
	$(call run_stage,grid,INPUT_DB=$(FLOW)/floorplan/crediton_tcm.odb $(OPENROAD) flow/grid.tcl)
	touch $@

$(PLACE_STAMP): $(GRID_STAMP)
	$(call run_stage,place,SYNTH_DIR=$(FLOW)/synth INPUT_DB=$(FLOW)/grid/crediton_tcm.odb $(OPENROAD) flow/place.tcl)
	@cat $(FLOW)/place/reports/wns.txt
	touch $@

$(CTS_STAMP): $(PLACE_STAMP)
	$(call run_stage,cts,INPUT_DB=$(FLOW)/place/crediton_tcm.odb $(OPENROAD) flow/cts.tcl)
	@cat $(FLOW)/cts/reports/timing_func.txt
	touch $@

$(GROUTE_STAMP): $(CTS_STAMP)
	$(call run_stage,groute,INPUT_DB=$(FLOW)/cts/crediton_tcm.odb $(OPENROAD) flow/groute.tcl)
	@cat $(FLOW)/groute/reports/timing_func.txt
	touch $@

$(DROUTE_STAMP): $(GROUTE_STAMP)
	$(call run_stage,droute,INPUT_DB=$(FLOW)/groute/crediton_tcm.odb $(OPENROAD) flow/droute.tcl)
	@cat $(FLOW)/droute/reports/timing_func.txt
	touch $@

# The GDS is streamed with absolute LEF paths, because KLayout reads a lyt's
# LEF paths from the DEF's folder and silently drops vias otherwise.
SRAMS    := 512x32 512x64 64x64 256x48
KIT_LEFS := $$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef $$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
            $(foreach size,$(SRAMS),$$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_$(size)_c2_bm_bist.lef)
KIT_GDS  := $$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_stdcell.gds \
            $(foreach size,$(SRAMS),$$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_1P_$(size)_c2_bm_bist.gds)

# The GDS of DEF $(1) as $(2), with stream.log beside it
define stream_gds
	klayout -zz -r flow/stream.py \
	    -rd lyt=$$FLOW_HOME/platforms/ihp-sg13g2/sg13g2.lyt \
	    -rd layer_map=$$FLOW_HOME/platforms/ihp-sg13g2/sg13g2.map \
	    -rd lefs="$$(echo $(KIT_LEFS))" -rd gds="$$(echo $(KIT_GDS))" \
	    -rd def_file=$(1) -rd top=crediton_tcm \
	    -rd out=$(2) > $(dir $(2))stream.log 2>&1 || { tail -20 $(dir $(2))stream.log; exit 1; }
endef

# The last timing, electrical and antenna repairs, on extracted parasitics
# of the routed database
$(ECO_STAMP): $(DROUTE_STAMP)
	$(call run_stage,eco,ECO_MODES="$(ECO_MODES)" INPUT_DB=$(FLOW)/droute/crediton_tcm.odb flow/eco_rounds.sh "$(OPENROAD)")
	@cat $(FLOW)/eco/reports/timing_func.txt
	touch $@

$(FINAL_STAMP): $(FLOW)/$(FINAL_SOURCE)/stamp-$(if $(filter droute,$(FINAL_SOURCE)),$(DROUTE_KEY),$(ECO_KEY))
	$(call run_stage,final,INPUT_DB=$(FLOW)/$(FINAL_SOURCE)/crediton_tcm.odb $(OPENROAD) flow/final.tcl)
	cp $(FLOW)/$(FINAL_SOURCE)/crediton_tcm.spef $(FLOW)/final/
	for corner in slow fast; do \
	    if [ -f $(FLOW)/$(FINAL_SOURCE)/crediton_tcm_$$corner.spef ]; then cp $(FLOW)/$(FINAL_SOURCE)/crediton_tcm_$$corner.spef $(FLOW)/final/; fi; \
	done
	$(call stream_gds,$(FLOW)/final/crediton_tcm.def,$(FLOW)/final/crediton_tcm.gds)
	for mode in func shift; do \
	    MODE=$$mode STAGE_DIR=$(FLOW)/final INPUT_DB=$(FLOW)/final/crediton_tcm.odb \
	        $(OPENROAD) flow/timing.tcl > $(FLOW)/final/timing_$$mode.log 2>&1 || { tail -20 $(FLOW)/final/timing_$$mode.log; exit 1; }; \
	    cat $(FLOW)/final/reports/timing_$$mode.txt; \
	done
	touch $@

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
# RATIO and UTILIZATION override the floorplan targets, to see the check fail.
check-floorplan: $(PLACE_STAMP)
	mkdir -p $(FLOW)/checks
	RATIO=$(RATIO) UTILIZATION=$(UTILIZATION) \
	SYNTH_DIR=$(FLOW)/synth FLOORPLAN_DIR=$(FLOW)/floorplan INPUT_DB=$(FLOW)/place/crediton_tcm.odb \
	    $(OPENROAD) flow/check_floorplan.tcl 2>&1 | tee $(FLOW)/checks/floorplan.log

check-flow: $(PLACE_STAMP)
	mkdir -p $(FLOW)/checks
	for mode in func shift; do \
	    MODE=$$mode INPUT_DB=$(FLOW)/place/crediton_tcm.odb \
	        $(OPENROAD) flow/check_flow.tcl 2>&1 | tee $(FLOW)/checks/flow_$$mode.log; \
	done

check-sram-inputs: $(PLACE_STAMP)
	mkdir -p $(FLOW)/checks
	INPUT_DB=$(FLOW)/place/crediton_tcm.odb $(OPENROAD) flow/check_sram_inputs.tcl 2>&1 | tee $(FLOW)/checks/sram_inputs.log

# FANOUT_LIMIT overrides the kit's 8, to see the check fail.
check-free-sinks: $(CTS_STAMP)
	mkdir -p $(FLOW)/checks
	FANOUT_LIMIT=$(FANOUT_LIMIT) INPUT_DB=$(FLOW)/cts/crediton_tcm.odb \
	    $(OPENROAD) flow/free_sinks.tcl 2>&1 | tee $(FLOW)/checks/free_sinks.log

signoff-early: $(PLACE_STAMP)
	signoff run $(SIGNOFF_TOML) --early $(FLOW)/place/crediton_tcm.odb --out $(FLOW)/early

# ----------------------------------------------------------------------------
# Run-record reports
# ----------------------------------------------------------------------------
# Power by group from a sign-off run's final layout, typical parasitics and
# workload activity (POWER_RUN names the run's folder), and the clock nets
# over a layout. Neither is a step of make signoff.
POWER_RUN     ?= build/signoff/crediton_tcm
POWER_REPORT  ?= build/reports/$(notdir $(POWER_RUN))
CLOCK_DB      ?= $(FLOW)/final/crediton_tcm.odb
CLOCK_PICTURE ?= build/reports/clock_tree.png

.PHONY: power-groups clock-picture

power-groups:
	mkdir -p $(dir $(POWER_REPORT))
	INPUT_DB=$(POWER_RUN)/layout/final.odb POWER_SPEF=$(POWER_RUN)/parasitics/typ_1p20V_25C.spef \
	    POWER_ACTIVITY=$(POWER_RUN)/activity/activity.tcl POWER_OUT=$(POWER_REPORT)_power.tsv \
	    POWER_TREE=$(POWER_REPORT)_tree.txt $(OPENROAD) flow/power_groups.tcl

clock-picture:
	mkdir -p $(dir $(CLOCK_PICTURE))
	INPUT_DB=$(CLOCK_DB) OUTPUT=$(CLOCK_PICTURE) $(OPENROAD) flow/clock_picture.tcl

ci-flow: check-floorplan check-flow check-sram-inputs signoff-early

clean-flow:
	rm -rf $(FLOW)

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
# The model's self-test and the vectors it generates, the testbench with
# coverage and mutants, the flow through placement with its checks, and the
# scan-shift and reset simulations of the placed netlist.
ci-model:
	$(PYTHON) -B model/crediton_model.py --self-test
	rm -rf build/ci/cases
	$(PYTHON) -B model/gen_cases.py --out build/ci/cases
	diff -r build/ci/cases tests/cases

ci-function:
	signoff run $(SIGNOFF_TOML) --only lock,design,bench,coverage,mutants --out build/ci/function

ci:
	@passed=0; failed=0; \
	for step in ci-model ci-function ci-flow check-scan check-xprop; do \
	    echo "== $$step"; \
	    if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	    else failed=$$((failed + 1)); echo "== $$step failed"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# ----------------------------------------------------------------------------
# Netlist checks
# ----------------------------------------------------------------------------
# NETLIST is the netlist under test. By default it is the placed one, written
# from the placed database while placement writes no netlist of its own.
CHECKS         := build/checks
PLACED_NETLIST := $(or $(wildcard $(FLOW)/place/crediton_tcm.v),$(CHECKS)/place/crediton_tcm.v)
NETLIST        ?= $(PLACED_NETLIST)
SCAN_LIST      ?= $(FLOW)/place/scan_chains.txt

.PHONY: check-scan check-xprop

$(CHECKS)/place/crediton_tcm.v: $(FLOW)/place/crediton_tcm.odb checks/write_netlist.tcl
	mkdir -p $(@D)
	INPUT_DB=$< OUTPUT=$@.partial $(OPENROAD) checks/write_netlist.tcl > $(@D)/write_netlist.log 2>&1 || \
	    { tail -20 $(@D)/write_netlist.log; exit 1; }
	mv $@.partial $@

check-scan: $(NETLIST)
	checks/scan_shift.sh $(NETLIST) $(SCAN_LIST) $(CHECKS)/scan

check-xprop: $(NETLIST)
	checks/xprop.sh --netlist $(NETLIST) --work $(CHECKS)/xprop

include checks/layout.mk checks/handoff.mk flow/congestion.mk eco/eco.mk eco/metal.mk

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
# The flow to GDS and the hand-off views of the three revisions, each built
# on the last one's final database (eco/eco.mk, eco/metal.mk); then the
# three sign-off runs side by side while the project's own checks run one
# after another. Every step runs, and the target fails when any one of
# them failed.
FINAL_NETLIST  := $(FLOW)/final/crediton_tcm.v
SIGNOFF_OUT    := build/signoff/crediton_tcm
SIGNOFF_BUILD  := views eco-build eco-tb metal-build metal-tb
SIGNOFF_RUNS   := signoff-run eco-signoff-run metal-signoff-run
SIGNOFF_CHECKS := check-floorplan check-free-sinks check-sram-inputs check-clock-tree check-sram-hold \
                  check-tm2 check-tm2-cases check-scan check-xprop check-spare-cells \
                  eco-count eco-check-grid eco-check-clock-tree eco-check-sram-hold eco-check-tm2 eco-check-scan \
                  eco-check-xprop eco-check-spare-cells \
                  metal-count metal-check-grid metal-check-clock-tree metal-check-sram-hold metal-check-tm2 \
                  metal-check-scan metal-check-xprop metal-check-spare-cells metal-check-frozen

.PHONY: signoff signoff-run

# SIGNOFF_FLAGS=--record renews runs/signoff.csv after a change that moves
# the main figures. SIGNOFF_JOBS is each sign-off run's job count.
SIGNOFF_JOBS  ?= 4
SIGNOFF_FLAGS ?=
SIGNOFF_LOGS  := build/signoff/logs

signoff-run: $(FINAL_STAMP)
	signoff run $(SIGNOFF_TOML) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)

# One step of make signoff, counted in passed or failed
signoff_step = if $(MAKE) --no-print-directory $(1) NETLIST=$(FINAL_NETLIST) FINAL_FROM=$(FINAL_FROM); \
    then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "== $(1) failed"; fi

signoff: $(FINAL_STAMP)
	@rm -rf $(SIGNOFF_LOGS) && mkdir -p $(SIGNOFF_LOGS); \
	passed=0; failed=0; \
	for step in $(SIGNOFF_BUILD); do echo "== $$step"; $(call signoff_step,$$step); done; \
	pids=""; \
	for step in $(SIGNOFF_RUNS); do \
	    echo "== $$step, log in $(SIGNOFF_LOGS)/$$step.log"; \
	    $(MAKE) --no-print-directory $$step FINAL_FROM=$(FINAL_FROM) > $(SIGNOFF_LOGS)/$$step.log 2>&1 & \
	    pids="$$pids $$!"; \
	done; \
	for step in $(SIGNOFF_CHECKS); do echo "== $$step"; $(call signoff_step,$$step); done; \
	set -- $$pids; \
	for step in $(SIGNOFF_RUNS); do \
	    if wait $$1; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "== $$step failed"; fi; \
	    echo "== $$step"; tail -3 $(SIGNOFF_LOGS)/$$step.log; shift; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
