# ============================================================================
# timing.tcl  one mode's timing on extracted parasitics
# ============================================================================
set input_db $::env(INPUT_DB)
source flow/load.tcl
set stage_dir $::env(STAGE_DIR)
set mode $::env(MODE)
file mkdir $stage_dir/reports
set ::clock_tree_built 1
source $rc_script
source flow/reports.tcl
set block [ord::get_db_block]

# Parasitics ahead of the constraints, whose port budgets count from the
# mean clock arrival
source flow/extraction.tcl
extract_corners $stage_dir/${design_name}_$mode.spef
read_corner_spefs $stage_dir/${design_name}_$mode.spef
read_sdc constraints/$mode.sdc

stage_timing_report $stage_dir/reports $mode
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage_dir/reports/electrical_$mode.txt
if {$mode eq "func"} {
    report_clock_tree $stage_dir/reports $block
    report_sram_pins $stage_dir/reports $block
    stage_area_report $stage_dir/reports $block
}
