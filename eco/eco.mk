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
