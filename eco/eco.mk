# ============================================================================
# eco.mk  RTL and testbench of the tone-erasure revision
# ============================================================================
ECO_RTL_DIR     := build/eco
ECO_RTL_PATCHES := eco/tone_erasure.patch

.PHONY: eco-rtl eco-tb

# The frozen files are copied and patched in folder $(4), never edited. A
# hunk that lands at an offset means that the frozen file has changed since
# the patch was written, so it fails like a rejected hunk.
define apply_patches
	for patch_file in $(1); do \
	    patch -p1 -d $(4) --forward --batch --fuzz=0 --no-backup-if-mismatch -r - \
	        < $$patch_file > $(2) 2>&1 || status=$$?; \
	    cat $(2); \
	    if [ -n "$${status:-}" ] || grep -q -i -e offset -e fuzz $(2); then \
	        echo "$(3): $$patch_file does not apply cleanly" >&2; exit 1; \
	    fi; \
	done
endef

# RTL of a revision in folder $(1), patched by $(2) in order
define patched_rtl
	rm -rf $(1)/rtl $(1)/design.json
	mkdir -p $(1)
	cp -r rtl $(1)/rtl
	$(call apply_patches,$(2),$(1)/patch.log,$(3),$(1))

	python3 -c 'import json; \
	    design = json.load(open("design.json")); \
	    assert all(path.startswith("rtl/") for path in design["files"]), "a design file lies outside rtl/"; \
	    design["files"] = ["$(1)/" + path for path in design["files"]]; \
	    open("$(1)/design.json", "w").write(json.dumps(design, indent=2) + "\n")'
	@echo "$(3): $(1)/design.json lists the patched RTL"
endef

eco-rtl:
	$(call patched_rtl,$(ECO_RTL_DIR),$(ECO_RTL_PATCHES),eco-rtl)

# ----------------------------------------------------------------------------
# Testbench of the tone-erasure revision
# ----------------------------------------------------------------------------
ECO_TB_PATCHES := eco/tb_tone_erasure.patch
ECO_TB_RUNS    := "+test=invalid +then=spare_bits": "+test=invalid +then=erasure"

# The base bench is patched in a copy, so tb/ stays that of the base
# revision. $(3) maps runs of the base revision's list to those of the
# revision, each run to be changed standing once in that list.
define patched_bench
	rm -rf $(1)/tb/crediton_tcm_tb.sv $(1)/tb/erasure_writes
	mkdir -p $(1)/tb
	cp tb/crediton_tcm_tb.sv $(1)/tb/crediton_tcm_tb.sv
	$(call apply_patches,$(2),$(1)/tb/patch.log,$(4),$(1))
	python3 eco/gen_erasure_writes.py --case tests/cases/erasure --out $(1)/tb/erasure_writes

	python3 -c 'import json; \
	    design = json.load(open("$(1)/design.json")); \
	    bench = design["bench"]; \
	    runs = {$(3)}; \
	    assert bench["files"] == ["tb/crediton_tcm_tb.sv"], "the bench files are not those of the base revision"; \
	    assert all(bench["plusargs"].count(run) == 1 for run in runs), "a run to be changed is missing"; \
	    bench["files"] = ["$(1)/tb/crediton_tcm_tb.sv"]; \
	    bench["data"] = bench["data"] + ["$(1)/tb/erasure_writes"]; \
	    bench["plusargs"] = [runs.get(entry, entry) for entry in bench["plusargs"]]; \
	    open("$(1)/design.json", "w").write(json.dumps(design, indent=2) + "\n")'
	@echo "$(4): $(1)/design.json runs the patched bench"
endef

# The revision's run list differs from the base one only in the test that
# follows the invalid-map case.
eco-tb: eco-rtl
	$(call patched_bench,$(ECO_RTL_DIR),$(ECO_TB_PATCHES),$(ECO_TB_RUNS),eco-tb)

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

# Synthesis of a revision's patched RTL, the reference for equivalence, in
# folder $(1) from design description $(2)
define synth_revision
	rm -rf $(1) && mkdir -p $(1)
	STAGE_DIR=$(1) DESIGN_JSON=$(2) $(YOSYS) -c flow/synth.tcl > $(1)/synth.log 2>&1 || { tail -30 $(1)/synth.log; exit 1; }
	@cat $(1)/reports/cells.txt
endef

eco-synth: eco-rtl
	$(call synth_revision,$(ECO_SYNTH_DIR),$(ECO_RTL_DIR)/design.json)

# A revision's layout in folder $(1) as crediton_tcm_$(2), by the edit of
# script flow/$(3).tcl with the settings $(4) and a time-out of $(5) s, then
# the GDS as the final stage streams it
define revision_layout
	mkdir -p $(1)
	rm -rf $(1)/reports $(1)/crediton_tcm_$(2).*
	@echo "== $(3) ($(NUM_THREADS) threads), log in $(1)/$(3).log"
	@start=$$(date +%s); \
	$(4) OUT_DIR=$(1) timeout $(5) $(OPENROAD) flow/$(3).tcl > $(1)/$(3).log 2>&1 || \
	    { tail -30 $(1)/$(3).log; exit 1; }; \
	echo "$$(( $$(date +%s) - start )) s" > $(1)/runtime.txt
	$(call stream_gds,$(1)/crediton_tcm_$(2).def,$(1)/crediton_tcm_$(2).gds)
	@head -3 $(1)/reports/eco_cells.txt
	@cat $(1)/reports/timing_func.txt
endef

# The edit, legalisation of the new cells, routing of the touched nets,
# fill, antennas and extraction
eco-layout:
	$(call revision_layout,$(ECO_OUT),eco,eco_erasure,BASE_DB=$(BASE_DB) BASE_SPEF=$(BASE_SPEF) SCAN_LIST=$(SCAN_LIST),$(ECO_TIMEOUT))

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
# eco-layout and eco-synth, with the patched bench. eco-signoff-run takes
# the bench as eco-tb left it, so that it can run beside the other checks.
eco-signoff: eco-tb
	$(MAKE) --no-print-directory eco-signoff-run

eco-signoff-run:
	signoff run signoff/crediton_tcm_eco.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) \
	    -D base_db=$(BASE_DB) -D eco_out=$(ECO_OUT) --out build/signoff/crediton_tcm_eco

# ----------------------------------------------------------------------------
# The revision inside make signoff
# ----------------------------------------------------------------------------
# The layout is stamped like a flow stage: it is built again when its
# scripts or the base revision's final stage change, never for a date.
ECO_LAYOUT_INPUTS := flow/eco_erasure.tcl flow/eco_edit.tcl flow/extraction.tcl flow/reports.tcl flow/stream.py $(COMMON_INPUTS) \
                     constraints/func.sdc
ECO_LAYOUT_KEY    := $(call digest,$(ECO_LAYOUT_INPUTS),$(FINAL_KEY))
ECO_LAYOUT_STAMP  := build/eco/stamp-$(ECO_LAYOUT_KEY)
ECO_VIEWS_DIR     := build/eco/views
ECO_CHECKS        := build/eco/checks
ECO_NETLIST       := $(ECO_OUT)/crediton_tcm_eco.v
ECO_SPEF          := $(ECO_OUT)/crediton_tcm_eco.spef

.PHONY: eco-build eco-views eco-signoff-run eco-check-clock-tree eco-check-sram-hold eco-check-tm2 \
        eco-check-scan eco-check-xprop eco-check-spare-cells eco-check-grid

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

eco-check-clock-tree:
	$(MAKE) --no-print-directory check-clock-tree INPUT_DB=$(ECO_DB) SPEF=$(ECO_SPEF) LAYOUT_LOGS=$(ECO_CHECKS)

eco-check-sram-hold:
	$(MAKE) --no-print-directory check-sram-hold INPUT_DB=$(ECO_DB) SPEF=$(ECO_SPEF) LAYOUT_LOGS=$(ECO_CHECKS)

eco-check-spare-cells:
	$(MAKE) --no-print-directory check-spare-cells INPUT_DB=$(ECO_DB) USED_LIMIT=0 LAYOUT_LOGS=$(ECO_CHECKS)

# Power grid and macros against the base revision
eco-check-grid:
	$(MAKE) --no-print-directory check-grid-frozen BASE_DB=$(BASE_DB) INPUT_DB=$(ECO_DB) LAYOUT_LOGS=$(ECO_CHECKS)

eco-check-tm2:
	$(MAKE) --no-print-directory check-tm2 GDS=$(ECO_OUT)/crediton_tcm_eco.gds TM2_WORK=$(ECO_CHECKS)/tm2

# The chains as the ECO stitched them, and the four-state reset of the
# patched RTL against the revision's netlist
eco-check-scan:
	checks/scan_shift.sh $(ECO_NETLIST) $(ECO_OUT)/scan_chains.txt $(ECO_CHECKS)/scan

eco-check-xprop:
	test -f $(ECO_RTL_DIR)/design.json || { echo "eco-check-xprop: make eco-rtl first"; exit 1; }
	DESIGN_JSON=$(ECO_RTL_DIR)/design.json checks/xprop.sh --netlist $(ECO_NETLIST) --work $(ECO_CHECKS)/xprop
