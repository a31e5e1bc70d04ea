# ============================================================================
# layout.mk  clock-tree, SRAM hold, spare-cell and frozen-grid checks of the
#            layout
# ============================================================================
INPUT_DB       ?= $(FLOW)/final/crediton_tcm.odb
SPEF           ?= $(FLOW)/final/crediton_tcm.spef
LAYOUT_LOGS    ?= $(FLOW)/checks
LAYOUT_TIMEOUT ?= 1800
REPORT         ?= $(LAYOUT_LOGS)/spare_cells.txt

.PHONY: check-clock-tree check-sram-hold check-spare-cells check-grid-frozen

# PARASITICS=placement estimates wires on a database before routing in place
# of the SPEF. ADVANCE_LIMIT overrides the bound on the SRAM clock advance,
# and SLEW_LIMIT the clock pin slew limit, to see the check fail. A run that ends without its pass line fails.
check-clock-tree:
	mkdir -p $(LAYOUT_LOGS)
	INPUT_DB=$(INPUT_DB) SPEF=$(SPEF) PARASITICS=$(PARASITICS) ADVANCE_LIMIT=$(ADVANCE_LIMIT) SLEW_LIMIT=$(SLEW_LIMIT) \
	    timeout $(LAYOUT_TIMEOUT) $(OPENROAD) checks/clock_tree.tcl 2>&1 | tee $(LAYOUT_LOGS)/clock_tree.log
	grep -q '^CLOCK TREE PASS$$' $(LAYOUT_LOGS)/clock_tree.log

check-sram-hold:
	mkdir -p $(LAYOUT_LOGS)
	INPUT_DB=$(INPUT_DB) SPEF=$(SPEF) PARASITICS=$(PARASITICS) REPORT_DIR=$(LAYOUT_LOGS) \
	    timeout $(LAYOUT_TIMEOUT) $(OPENROAD) checks/sram_hold.tcl 2>&1 | tee $(LAYOUT_LOGS)/sram_hold.log
	grep -q '^SRAM HOLD PASS$$' $(LAYOUT_LOGS)/sram_hold.log

# MAX_DISTANCE overrides the reach from a logic cell to its nearest spare cell
# of 200 um. USED_LIMIT is the number of spare cells that may be used, 0 for
# the base and tone-erasure revisions, and no limit when set empty.
USED_LIMIT ?= 0

check-spare-cells:
	mkdir -p $(LAYOUT_LOGS)
	INPUT_DB=$(INPUT_DB) MAX_DISTANCE=$(MAX_DISTANCE) USED_LIMIT=$(USED_LIMIT) REPORT=$(REPORT) \
	    timeout $(LAYOUT_TIMEOUT) $(OPENROAD) checks/spare_cells.tcl 2>&1 | tee $(LAYOUT_LOGS)/spare_cells.log
	grep -q '^SPARE CELLS PASS$$' $(LAYOUT_LOGS)/spare_cells.log

# The supply wires and vias on every layer, the Metal5 straps over each SRAM
# and the macros of INPUT_DB against BASE_DB, for a later revision.
check-grid-frozen:
	mkdir -p $(LAYOUT_LOGS)
	INPUT_DB=$(INPUT_DB) BASE_DB=$(BASE_DB) \
	    timeout $(LAYOUT_TIMEOUT) $(OPENROAD) checks/grid_frozen.tcl 2>&1 | tee $(LAYOUT_LOGS)/grid_frozen.log
	grep -q '^GRID FROZEN PASS$$' $(LAYOUT_LOGS)/grid_frozen.log
