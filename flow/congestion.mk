# ============================================================================
# congestion.mk  global-route congestion map of the survivor column
# ============================================================================
ROUTED_DB      ?= $(FLOW)/groute/crediton_tcm.odb
CONGESTION_MAP ?= $(FLOW)/groute/reports/congestion_map
MAP_REGION     ?=

.PHONY: congestion-map

# MAP_REGION takes x0 y0 x1 y1 in um, in place of the survivor column and
# 150 um round it.
congestion-map:
	mkdir -p $(dir $(CONGESTION_MAP))
	INPUT_DB=$(ROUTED_DB) OUTPUT=$(CONGESTION_MAP).csv \
	    $(OPENROAD) flow/congestion_map.tcl 2>&1 | tee $(CONGESTION_MAP).log
	$(PYTHON) flow/congestion_map.py $(CONGESTION_MAP).csv $(CONGESTION_MAP).png \
	    $(if $(MAP_REGION),--region $(MAP_REGION)) 2>&1 | tee -a $(CONGESTION_MAP).log
