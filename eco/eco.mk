# ============================================================================
# eco.mk  RTL and testbench of the tone-erasure revision
# ============================================================================
ECO_RTL_DIR     := build/eco
ECO_RTL_PATCHES := eco/tone_erasure.patch

.PHONY: eco-rtl eco-tb

# The frozen files are copied and patched, never edited. A hunk that lands at
# an offset means that the frozen file has changed since the patch was
# written, so it fails like a rejected hunk.
define apply_patches
	for patch_file in $(1); do \
	    patch -p1 -d $(ECO_RTL_DIR) --forward --batch --fuzz=0 --no-backup-if-mismatch -r - \
	        < $$patch_file > $(2) 2>&1 || status=$$?; \
	    cat $(2); \
	    if [ -n "$${status:-}" ] || grep -q -i -e offset -e fuzz $(2); then \
	        echo "$(3): $$patch_file does not apply cleanly" >&2; exit 1; \
	    fi; \
	done
endef

eco-rtl:
	rm -rf $(ECO_RTL_DIR)/rtl $(ECO_RTL_DIR)/design.json
	mkdir -p $(ECO_RTL_DIR)
	cp -r rtl $(ECO_RTL_DIR)/rtl
	$(call apply_patches,$(ECO_RTL_PATCHES),$(ECO_RTL_DIR)/patch.log,eco-rtl)

	python3 -c 'import json; \
	    design = json.load(open("design.json")); \
	    assert all(path.startswith("rtl/") for path in design["files"]), "a design file lies outside rtl/"; \
	    design["files"] = ["$(ECO_RTL_DIR)/" + path for path in design["files"]]; \
	    open("$(ECO_RTL_DIR)/design.json", "w").write(json.dumps(design, indent=2) + "\n")'
	@echo "eco-rtl: $(ECO_RTL_DIR)/design.json lists the patched RTL"

# ----------------------------------------------------------------------------
# Testbench of the tone-erasure revision
# ----------------------------------------------------------------------------
ECO_TB_DIR     := $(ECO_RTL_DIR)/tb
ECO_TB_PATCHES := eco/tb_tone_erasure.patch
ECO_TB_WRITES  := $(ECO_TB_DIR)/erasure_writes

# The base bench is patched in a copy, so tb/ stays that of the base
# revision. The revision's run list differs from the base one only in the
# test that follows the invalid-map case.
eco-tb: eco-rtl
	rm -rf $(ECO_TB_DIR)/crediton_tcm_tb.sv $(ECO_TB_WRITES)
	mkdir -p $(ECO_TB_DIR)
	cp tb/crediton_tcm_tb.sv $(ECO_TB_DIR)/crediton_tcm_tb.sv
	$(call apply_patches,$(ECO_TB_PATCHES),$(ECO_TB_DIR)/patch.log,eco-tb)
	python3 eco/gen_erasure_writes.py --case tests/cases/erasure --out $(ECO_TB_WRITES)

	python3 -c 'import json; \
	    design = json.load(open("$(ECO_RTL_DIR)/design.json")); \
	    bench = design["bench"]; \
	    assert bench["files"] == ["tb/crediton_tcm_tb.sv"], "the bench files are not those of the base revision"; \
	    assert bench["plusargs"].count("+test=invalid +then=spare_bits") == 1, "the run of the spare bits is missing"; \
	    bench["files"] = ["$(ECO_TB_DIR)/crediton_tcm_tb.sv"]; \
	    bench["data"] = bench["data"] + ["$(ECO_TB_WRITES)"]; \
	    bench["plusargs"] = [entry.replace("+then=spare_bits", "+then=erasure") for entry in bench["plusargs"]]; \
	    open("$(ECO_RTL_DIR)/design.json", "w").write(json.dumps(design, indent=2) + "\n")'
	@echo "eco-tb: $(ECO_RTL_DIR)/design.json runs the patched bench"

# ----------------------------------------------------------------------------
# Layout of the tone-erasure revision
# ----------------------------------------------------------------------------
# The patch is applied as a scripted netlist edit on the base revision's
# routed database. BASE_DB, BASE_SPEF (with its _slow and _fast corner
# files beside it) and SCAN_LIST name the base revision, ECO_OUT the folder
# of the revision's layout.
ECO_OUT       ?= build/eco/layout
BASE_DB       ?= $(FLOW)/final/crediton_tcm.odb
BASE_SPEF     ?= $(FLOW)/final/crediton_tcm.spef
ECO_DB        ?= $(ECO_OUT)/crediton_tcm_eco.odb
ECO_LIMIT     ?= 300
ECO_TIMEOUT   ?= 14400
ECO_SYNTH_DIR := build/eco/layout/synth

.PHONY: eco-synth eco-layout eco-count eco-timing eco-signoff

# Synthesis of the patched RTL, the reference for equivalence
eco-synth: eco-rtl
	rm -rf $(ECO_SYNTH_DIR) && mkdir -p $(ECO_SYNTH_DIR)
	STAGE_DIR=$(ECO_SYNTH_DIR) DESIGN_JSON=$(ECO_RTL_DIR)/design.json \
	    $(YOSYS) -c flow/synth.tcl > $(ECO_SYNTH_DIR)/synth.log 2>&1 || { tail -30 $(ECO_SYNTH_DIR)/synth.log; exit 1; }
	@cat $(ECO_SYNTH_DIR)/reports/cells.txt

# The edit, legalisation of the new cells, routing of the touched nets,
# fill, antennas and extraction, then the GDS as the final stage streams it
eco-layout:
	mkdir -p $(ECO_OUT)
	rm -rf $(ECO_OUT)/reports $(ECO_OUT)/crediton_tcm_eco.*
	@echo "== eco-layout ($(NUM_THREADS) threads) on $(BASE_DB), log in $(ECO_OUT)/eco_erasure.log"
	@start=$$(date +%s); \
	BASE_DB=$(BASE_DB) BASE_SPEF=$(BASE_SPEF) SCAN_LIST=$(SCAN_LIST) OUT_DIR=$(ECO_OUT) \
	    timeout $(ECO_TIMEOUT) $(OPENROAD) flow/eco_erasure.tcl > $(ECO_OUT)/eco_erasure.log 2>&1 || \
	    { tail -30 $(ECO_OUT)/eco_erasure.log; exit 1; }; \
	echo "$$(( $$(date +%s) - start )) s" > $(ECO_OUT)/runtime.txt
	klayout -zz -r flow/stream.py \
	    -rd lyt=$$FLOW_HOME/platforms/ihp-sg13g2/sg13g2.lyt \
	    -rd layer_map=$$FLOW_HOME/platforms/ihp-sg13g2/sg13g2.map \
	    -rd lefs="$$(echo $(KIT_LEFS))" -rd gds="$$(echo $(KIT_GDS))" \
	    -rd def_file=$(ECO_OUT)/crediton_tcm_eco.def -rd top=crediton_tcm \
	    -rd out=$(ECO_OUT)/crediton_tcm_eco.gds > $(ECO_OUT)/stream.log 2>&1 || { tail -20 $(ECO_OUT)/stream.log; exit 1; }
	@head -2 $(ECO_OUT)/reports/eco_cells.txt
	@cat $(ECO_OUT)/reports/timing_func.txt

# Timing of both modes on the revision's own extraction
eco-timing:
	for mode in func shift; do \
	    MODE=$$mode STAGE_DIR=$(ECO_OUT)/timing INPUT_DB=$(ECO_DB) \
	        $(OPENROAD) flow/timing.tcl > $(ECO_OUT)/timing_$$mode.log 2>&1 || { tail -20 $(ECO_OUT)/timing_$$mode.log; exit 1; }; \
	    cat $(ECO_OUT)/timing/reports/timing_$$mode.txt; \
	done

# Cells added and moved against the base revision. ECO_LIMIT=10 shows the
# count fail.
eco-count:
	BASE_DB=$(BASE_DB) ECO_DB=$(ECO_DB) LIMIT=$(ECO_LIMIT) REPORT=$(ECO_OUT)/reports/eco_count.txt \
	    $(OPENROAD) flow/eco_count.tcl

# The revision's own sign-off, on the layout and synthesis as built by
# eco-layout and eco-synth, with the patched bench
eco-signoff: eco-tb
	signoff run signoff/crediton_tcm_eco.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) \
	    -D base_db=$(BASE_DB) -D eco_out=$(ECO_OUT) --out build/signoff/crediton_tcm_eco

# ----------------------------------------------------------------------------
# The revision inside make signoff
# ----------------------------------------------------------------------------
# The layout is stamped like a flow stage: it is built again when its
# scripts or the base revision's final stage change, never for a date.
ECO_LAYOUT_INPUTS := flow/eco_erasure.tcl flow/extraction.tcl flow/reports.tcl flow/stream.py $(COMMON_INPUTS) \
                     constraints/func.sdc
ECO_LAYOUT_KEY    := $(call digest,$(ECO_LAYOUT_INPUTS),$(FINAL_KEY))
ECO_LAYOUT_STAMP  := build/eco/stamp-$(ECO_LAYOUT_KEY)
ECO_VIEWS_DIR     := build/eco/views
ECO_CHECKS        := build/eco/checks
ECO_NETLIST       := $(ECO_OUT)/crediton_tcm_eco.v
ECO_SPEF          := $(ECO_OUT)/crediton_tcm_eco.spef

.PHONY: eco-build eco-views eco-signoff-run eco-check-clock-tree eco-check-sram-hold eco-check-tm2 \
        eco-check-scan eco-check-xprop

$(ECO_LAYOUT_STAMP): $(FINAL_STAMP)
	rm -f build/eco/stamp-*
	$(MAKE) --no-print-directory eco-layout
	touch $@

eco-views: $(ECO_LAYOUT_STAMP)
	$(MAKE) --no-print-directory views VIEWS_DIR=$(ECO_VIEWS_DIR) VIEWS_DB=$(ECO_DB) VIEWS_SPEF=$(ECO_SPEF) \
	    VIEWS_GDS=$(ECO_OUT)/crediton_tcm_eco.gds VIEWS_NETLIST=$(ECO_NETLIST)

# Synthesis of the patched RTL, the layout and the hand-off views
eco-build: $(ECO_LAYOUT_STAMP)
	$(MAKE) --no-print-directory eco-synth
	$(MAKE) --no-print-directory eco-views

eco-signoff-run: eco-signoff

eco-check-clock-tree:
	$(MAKE) --no-print-directory check-clock-tree INPUT_DB=$(ECO_DB) SPEF=$(ECO_SPEF) LAYOUT_LOGS=$(ECO_CHECKS)

eco-check-sram-hold:
	$(MAKE) --no-print-directory check-sram-hold INPUT_DB=$(ECO_DB) SPEF=$(ECO_SPEF) LAYOUT_LOGS=$(ECO_CHECKS)

eco-check-tm2:
	$(MAKE) --no-print-directory check-tm2 GDS=$(ECO_OUT)/crediton_tcm_eco.gds TM2_WORK=$(ECO_CHECKS)/tm2

# The chains as the ECO stitched them, and the four-state reset of the
# patched RTL against the revision's netlist
eco-check-scan:
	checks/scan_shift.sh $(ECO_NETLIST) $(ECO_OUT)/scan_chains.txt $(ECO_CHECKS)/scan

eco-check-xprop: eco-rtl
	DESIGN_JSON=$(ECO_RTL_DIR)/design.json checks/xprop.sh --netlist $(ECO_NETLIST) --work $(ECO_CHECKS)/xprop
