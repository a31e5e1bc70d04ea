# ============================================================================
# handoff.mk  hand-off views and the TopMetal2 spacing check
# ============================================================================
.PHONY: views check-tm2 check-tm2-cases

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------
# VIEWS_SPEF= with PARASITICS=placement builds the views of an unrouted
# database, for development only.
VIEWS_DIR     ?= $(FLOW)/views
VIEWS_DB      ?= $(FLOW)/final/crediton_tcm.odb
VIEWS_SPEF    ?= $(FLOW)/final/crediton_tcm.spef
VIEWS_GDS     ?= $(FLOW)/final/crediton_tcm.gds
VIEWS_NETLIST ?= $(FLOW)/final/crediton_tcm.v
PARASITICS    ?=

views: $(VIEWS_DB) $(VIEWS_SPEF) $(VIEWS_GDS) $(VIEWS_NETLIST)
	rm -rf $(VIEWS_DIR) && mkdir -p $(VIEWS_DIR)/logs
	for corner in slow fast; do \
	    NUM_THREADS=$(NUM_THREADS) CORNER=$$corner MODE=func INPUT_DB=$(VIEWS_DB) SPEF=$(VIEWS_SPEF) \
	    PARASITICS=$(PARASITICS) OUTPUT_DIR=$(VIEWS_DIR) \
	        $(OPENROAD) flow/views.tcl > $(VIEWS_DIR)/logs/views_$$corner.log 2>&1 || \
	        { tail -20 $(VIEWS_DIR)/logs/views_$$corner.log; exit 1; }; \
	    grep '^views:' $(VIEWS_DIR)/logs/views_$$corner.log; \
	done
	cp $(VIEWS_GDS) $(VIEWS_NETLIST) $(VIEWS_SPEF) $(VIEWS_DIR)/
	for mode in func shift; do cp constraints/$$mode.sdc $(VIEWS_DIR)/crediton_tcm_$$mode.sdc; done
	ls -l $(VIEWS_DIR)

# ----------------------------------------------------------------------------
# TopMetal2 spacing
# ----------------------------------------------------------------------------
GDS         ?= $(FLOW)/final/crediton_tcm.gds
TM2_WORK    ?= build/checks/tm2
TM2_TIMEOUT ?= 600
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)

check-tm2:
	mkdir -p $(TM2_WORK)
	status=0; \
	timeout $(TM2_TIMEOUT) $(KLAYOUT_PYTHON) checks/tm2_spacing.py $(GDS) > $(TM2_WORK)/tm2_spacing.log 2>&1 || status=$$?; \
	cat $(TM2_WORK)/tm2_spacing.log; \
	if [ $$status -eq 124 ]; then echo "tm2_spacing: timed out after $(TM2_TIMEOUT) s"; echo "TM2 SPACING FAIL"; fi; \
	exit $$status

# The generated cases, of which only the first may pass
TM2_CASES := tm2_pass tm2_fail_run tm2_fail_narrow tm2_fail_jog tm2_fail_notch tm2_missing

check-tm2-cases:
	rm -rf $(TM2_WORK)/cases && mkdir -p $(TM2_WORK)/cases
	$(KLAYOUT_PYTHON) checks/tm2_cases.py --out $(TM2_WORK)/cases
	wrong=0; \
	for case in $(TM2_CASES); do \
	    status=0; $(KLAYOUT_PYTHON) checks/tm2_spacing.py $(TM2_WORK)/cases/$$case.gds > $(TM2_WORK)/cases/$$case.log 2>&1 || status=$$?; \
	    case $$case:$$status in tm2_pass:0|tm2_fail*:1|tm2_missing:1) echo "$$case: exit $$status as expected";; \
	        *) echo "$$case: exit $$status, not as expected"; wrong=$$((wrong + 1));; esac; \
	done; \
	test $$wrong -eq 0
