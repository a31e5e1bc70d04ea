# ============================================================================
# metal.mk  RTL, testbench and layout of the metal revision
# ============================================================================
METAL_RTL_DIR     := build/metal
METAL_RTL_PATCHES := $(ECO_RTL_PATCHES) eco/rx_stalled.patch

.PHONY: metal-rtl metal-tb

# The metal revision is the tone-erasure revision with the RX_STALLED flag.
metal-rtl:
	$(call patched_rtl,$(METAL_RTL_DIR),$(METAL_RTL_PATCHES),metal-rtl)

# ----------------------------------------------------------------------------
# Testbench of the metal revision
# ----------------------------------------------------------------------------
METAL_TB_PATCHES := $(ECO_TB_PATCHES) eco/tb_rx_stalled.patch
METAL_TB_RUNS    := $(ECO_TB_RUNS), "+test=registers": "+test=registers +then=rx_stalled"

# The flag's own test follows the register test, in the same run.
metal-tb: metal-rtl
	$(call patched_bench,$(METAL_RTL_DIR),$(METAL_TB_PATCHES),$(METAL_TB_RUNS),metal-tb)

# ----------------------------------------------------------------------------
# Layout of the metal revision
# ----------------------------------------------------------------------------
# The edit takes spare cells of the tone-erasure revision's final database
# and changes wires and vias only. ECO_DB and ECO_SPEF name that revision,
# METAL_OUT the folder of this one.
METAL_OUT       ?= build/metal/layout
METAL_DB        ?= $(METAL_OUT)/crediton_tcm_metal.odb
METAL_GDS       := $(METAL_OUT)/crediton_tcm_metal.gds
METAL_NETLIST   := $(METAL_OUT)/crediton_tcm_metal.v
METAL_SPEF      := $(METAL_OUT)/crediton_tcm_metal.spef
METAL_SYNTH_DIR := $(METAL_OUT)/synth
METAL_VIEWS_DIR := build/metal/views
METAL_CHECKS    := build/metal/checks
METAL_TIMEOUT   ?= 7200

.PHONY: metal-count metal-synth metal-layout metal-build metal-views metal-signoff metal-signoff-run metal-masks \
        metal-check-clock-tree metal-check-sram-hold metal-check-tm2 metal-check-scan metal-check-xprop \
        metal-check-spare-cells metal-check-frozen metal-check-grid

metal-synth: metal-rtl
	$(call synth_revision,$(METAL_SYNTH_DIR),$(METAL_RTL_DIR)/design.json)

metal-layout:
	$(call revision_layout,$(METAL_OUT),metal,eco_metal,ECO_DB=$(ECO_DB) ECO_SPEF=$(ECO_SPEF),$(METAL_TIMEOUT))

# The layout is stamped like a flow stage, on the tone-erasure revision's
# stamp.
METAL_LAYOUT_INPUTS := flow/eco_metal.tcl flow/eco_edit.tcl flow/extraction.tcl flow/reports.tcl flow/stream.py \
                       $(COMMON_INPUTS) constraints/func.sdc
METAL_LAYOUT_KEY    := $(call digest,$(METAL_LAYOUT_INPUTS),$(ECO_LAYOUT_KEY))
METAL_LAYOUT_STAMP  := build/metal/stamp-$(METAL_LAYOUT_KEY)

$(METAL_LAYOUT_STAMP): $(ECO_LAYOUT_STAMP)
	rm -f build/metal/stamp-*
	$(MAKE) --no-print-directory metal-layout
	touch $@

metal-views: $(METAL_LAYOUT_STAMP)
	$(MAKE) --no-print-directory views VIEWS_DIR=$(METAL_VIEWS_DIR) VIEWS_DB=$(METAL_DB) VIEWS_SPEF=$(METAL_SPEF) \
	    VIEWS_GDS=$(METAL_GDS) VIEWS_NETLIST=$(METAL_NETLIST)

# The changed-mask list of the revision against the tone-erasure revision
metal-masks: $(METAL_LAYOUT_STAMP)
	$(MAKE) --no-print-directory changed-masks OLD_GDS=$(ECO_OUT)/crediton_tcm_eco.gds NEW_GDS=$(METAL_GDS) \
	    OUTPUT=$(METAL_VIEWS_DIR)/crediton_tcm_metal_masks.txt

# Synthesis of the patched RTL, the layout, the hand-off views and the
# changed-mask list
metal-build: $(METAL_LAYOUT_STAMP)
	$(MAKE) --no-print-directory metal-synth
	$(MAKE) --no-print-directory metal-views
	$(MAKE) --no-print-directory metal-masks

metal-signoff: metal-tb
	signoff run signoff/crediton_tcm_metal.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) \
	    -D eco_db=$(ECO_DB) -D metal_out=$(METAL_OUT) --out build/signoff/crediton_tcm_metal

metal-signoff-run: metal-signoff

metal-check-clock-tree:
	$(MAKE) --no-print-directory check-clock-tree INPUT_DB=$(METAL_DB) SPEF=$(METAL_SPEF) LAYOUT_LOGS=$(METAL_CHECKS)

metal-check-sram-hold:
	$(MAKE) --no-print-directory check-sram-hold INPUT_DB=$(METAL_DB) SPEF=$(METAL_SPEF) LAYOUT_LOGS=$(METAL_CHECKS)

# The spare cells that the revision uses are counted, with no limit.
metal-check-spare-cells:
	$(MAKE) --no-print-directory check-spare-cells INPUT_DB=$(METAL_DB) USED_LIMIT= LAYOUT_LOGS=$(METAL_CHECKS)

# The frozen table's exceptions name exactly the spare flops that the edit
# joins to the clock tree (checks/frozen_except.py).
metal-check-frozen:
	python3 checks/frozen_except.py signoff/crediton_tcm_metal.toml $(METAL_OUT)/reports/eco_cells.txt

# Power grid and macros against the tone-erasure revision
metal-check-grid:
	$(MAKE) --no-print-directory check-grid-frozen BASE_DB=$(ECO_DB) INPUT_DB=$(METAL_DB) LAYOUT_LOGS=$(METAL_CHECKS)

metal-check-tm2:
	$(MAKE) --no-print-directory check-tm2 GDS=$(METAL_GDS) TM2_WORK=$(METAL_CHECKS)/tm2

# The stall flag's flop stays off the chains, so they are those of the
# tone-erasure revision.
metal-check-scan:
	checks/scan_shift.sh $(METAL_NETLIST) $(ECO_OUT)/scan_chains.txt $(METAL_CHECKS)/scan

metal-check-xprop:
	DESIGN_JSON=$(METAL_RTL_DIR)/design.json checks/xprop.sh --netlist $(METAL_NETLIST) --work $(METAL_CHECKS)/xprop

# Cells and fill changed against the tone-erasure revision, which must be
# none. METAL_LIMIT=-1 shows the count fail.
METAL_LIMIT ?= 0

metal-count:
	BASE_DB=$(ECO_DB) ECO_DB=$(METAL_DB) LIMIT=$(METAL_LIMIT) METAL_ONLY=1 REPORT=$(METAL_OUT)/reports/metal_count.txt \
	    $(OPENROAD) flow/eco_count.tcl
