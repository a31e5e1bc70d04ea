# ============================================================================
# load.tcl  kit views and the stage's input
# ============================================================================
source flow/settings.tcl
set_thread_count $::env(NUM_THREADS)

# ----------------------------------------------------------------------------
# Layout views, or the previous stage's database
# ----------------------------------------------------------------------------
if {[info exists input_db]} {
    read_db $input_db
} else {
    read_lef $tech_lef
    read_lef $cell_lef
    foreach lef $sram_lefs { read_lef $lef }
}

# ----------------------------------------------------------------------------
# Timing views
# ----------------------------------------------------------------------------
define_corners slow fast
read_liberty -corner slow $slow_lib
foreach lib $sram_slow_libs { read_liberty -corner slow $lib }
read_liberty -corner fast $fast_lib
foreach lib $sram_fast_libs { read_liberty -corner fast $lib }
