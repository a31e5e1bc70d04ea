# ============================================================================
# layout.mk  clock-tree and SRAM hold checks of the layout
# ============================================================================
INPUT_DB       ?= $(FLOW)/final/crediton_tcm.odb
SPEF           ?= $(FLOW)/final/crediton_tcm.spef
LAYOUT_LOGS    ?= $(FLOW)/checks
LAYOUT_TIMEOUT ?= 1800

.PHONY: check-clock-tree check-sram-hold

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
