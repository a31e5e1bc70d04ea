# ============================================================================
# extract.tcl  corner parasitics of a routed database
# ============================================================================
set input_db $::env(INPUT_DB)
source flow/load.tcl
source flow/extraction.tcl
extract_corners $::env(OUTPUT_SPEF)
