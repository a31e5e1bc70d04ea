# ============================================================================
# handoff.mk  hand-off views, their checks, changed masks
# ============================================================================
.PHONY: views check-views-sdc check-tm2 check-tm2-cases changed-masks

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------
# VIEWS_SPEF= with PARASITICS=placement builds the views of an unrouted
# database, for development only. The database needs its clock tree, because
# the standalone SDCs take their arrivals from propagated clocks.
VIEWS_DIR      ?= $(FLOW)/views
VIEWS_DB       ?= $(FLOW)/final/crediton_tcm.odb
VIEWS_SPEF     ?= $(FLOW)/final/crediton_tcm.spef
VIEWS_GDS      ?= $(FLOW)/final/crediton_tcm.gds
VIEWS_NETLIST  ?= $(FLOW)/final/crediton_tcm.v
VIEWS_TIMEOUT  ?= 1800
PARASITICS     ?=
VIEWS_LOGS      = $(VIEWS_DIR)/logs
VIEWS_MODES    := func shift
VIEWS_CORNERS  := slow typ fast

# The standalone SDC under test, and how far its slack may stray from the
# original's, ns
STANDALONE_SDC_DIR ?= $(VIEWS_DIR)
SDC_TOLERANCE      ?= 0.001

# The parasitics of a corner: the nominal extraction at the typical corner,
# and the corner files beside it (NAME_slow.spef, NAME_fast.spef, with the
# sign-off's corner capacitance) at the others. A missing file stops the
# session.
corner_spef = $(if $(VIEWS_SPEF),$$(if [ $$corner = typ ]; then echo $(VIEWS_SPEF); else echo $(basename $(VIEWS_SPEF))_$$corner.spef; fi))

# One session of flow/views.tcl for $$mode and $$corner, in role $(1) with
# the further settings $(2)
views_session = log=$(VIEWS_LOGS)/$(1)_$${mode}_$${corner}.log; status=0; \
    NUM_THREADS=$(NUM_THREADS) ROLE=$(1) MODE=$$mode CORNER=$$corner INPUT_DB=$(VIEWS_DB) \
    SPEF=$(corner_spef) PARASITICS=$(PARASITICS) OUTPUT_DIR=$(VIEWS_DIR) \
    SLACK_FILE=$(VIEWS_LOGS)/slack_$(1)_$${mode}_$${corner}.txt $(2) \
        timeout $(VIEWS_TIMEOUT) $(OPENROAD) flow/views.tcl > $$log 2>&1 || status=$$?; \
    if [ $$status -eq 124 ]; then echo "views: $$log timed out after $(VIEWS_TIMEOUT) s"; fi; \
    if [ $$status -ne 0 ]; then tail -20 $$log; exit 1; fi; \
    grep '^views:' $$log

views: $(VIEWS_DB) $(VIEWS_SPEF) $(VIEWS_GDS) $(VIEWS_NETLIST)
	rm -rf $(VIEWS_DIR) && mkdir -p $(VIEWS_LOGS)
	date +%s > $(VIEWS_LOGS)/start.txt
	for mode in $(VIEWS_MODES); do for corner in $(VIEWS_CORNERS); do \
	    $(call views_session,views,ARRIVAL_FILE=$(VIEWS_LOGS)/arrival_$${mode}_$${corner}.txt); \
	done; done
	for mode in $(VIEWS_MODES); do \
	    SDC=constraints/$$mode.sdc OUTPUT=$(VIEWS_DIR)/crediton_tcm_$$mode.sdc INPUT_DB=$(VIEWS_DB) \
	    ARRIVALS="$(foreach corner,$(VIEWS_CORNERS),$(corner) $(VIEWS_LOGS)/arrival_$${mode}_$(corner).txt)" \
	        tclsh flow/standalone_sdc.tcl; \
	done
	cp $(VIEWS_GDS) $(VIEWS_DIR)/crediton_tcm.gds
	cp $(VIEWS_NETLIST) $(VIEWS_DIR)/crediton_tcm.v
	cp constraints/pin_order.cfg $(VIEWS_DIR)/crediton_tcm_pin_order.cfg
	$(if $(VIEWS_SPEF),for corner in $(VIEWS_CORNERS); do cp $(corner_spef) $(VIEWS_DIR)/crediton_tcm_$$corner.spef; done)
	ls -l $(VIEWS_DIR) $(VIEWS_DIR)/timing
	$(MAKE) --no-print-directory check-views-sdc
	echo "$$(( $$(date +%s) - $$(cat $(VIEWS_LOGS)/start.txt) )) s" | tee $(VIEWS_LOGS)/runtime.txt

# Each mode and corner timed again under the standalone SDC, against the
# original's slack of every path group and port
check-views-sdc:
	failed=0; \
	for mode in $(VIEWS_MODES); do for corner in $(VIEWS_CORNERS); do \
	    $(call views_session,check,SDC=$(STANDALONE_SDC_DIR)/crediton_tcm_$$mode.sdc); \
	    tclsh checks/sdc_compare.tcl $(VIEWS_LOGS)/slack_views_$${mode}_$${corner}.txt \
	        $(VIEWS_LOGS)/slack_check_$${mode}_$${corner}.txt $(SDC_TOLERANCE) || failed=$$((failed + 1)); \
	done; done; \
	echo "check-views-sdc: $$failed of $(words $(foreach mode,$(VIEWS_MODES),$(VIEWS_CORNERS))) comparisons failed"; \
	test $$failed -eq 0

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

# ----------------------------------------------------------------------------
# Changed masks
# ----------------------------------------------------------------------------
# A metal-only revision may change Metal1 to Metal5 and Via1 to Via4. A layer
# name allows every datatype of its number, because the drawing, pin, text,
# fill and resistor-marker datatypes of a metal either form its own mask or
# only annotate it, and none of them reaches a base layer.
OLD_GDS       ?= $(FLOW)/final/crediton_tcm.gds
NEW_GDS       ?=
OUTPUT        ?= build/checks/masks/changed_masks.txt
ALLOWED       ?= Metal1 Metal2 Metal3 Metal4 Metal5 Via1 Via2 Via3 Via4
MASKS_TIMEOUT ?= 1200

changed-masks:
	@test -n "$(NEW_GDS)" || { echo "changed_masks: NEW_GDS is not set"; echo "CHANGED MASKS FAIL"; exit 2; }
	rm -f $(OUTPUT) && mkdir -p $(dir $(OUTPUT))
	status=0; \
	timeout $(MASKS_TIMEOUT) $(KLAYOUT_PYTHON) checks/changed_masks.py $(OLD_GDS) $(NEW_GDS) --output $(OUTPUT) \
	    --allowed "$(ALLOWED)" --threads $(NUM_THREADS) > $(basename $(OUTPUT)).log 2>&1 || status=$$?; \
	cat $(basename $(OUTPUT)).log; \
	if [ $$status -eq 124 ]; then echo "changed_masks: timed out after $(MASKS_TIMEOUT) s"; echo "CHANGED MASKS FAIL"; fi; \
	exit $$status
