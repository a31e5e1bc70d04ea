# ============================================================================
# timing.tcl  one mode's timing on extracted parasitics
# ============================================================================
set input_db $::env(INPUT_DB)
source flow/load.tcl
set stage_dir $::env(STAGE_DIR)
set mode $::env(MODE)
file mkdir $stage_dir/reports
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
source $rc_script
source flow/reports.tcl
set block [ord::get_db_block]

# The kit's extraction rules hold one model, so both corners read the same
# parasitics here. Sign-off extracts each corner itself.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $stage_dir/${design_name}_$mode.spef
read_spef -corner slow $stage_dir/${design_name}_$mode.spef
read_spef -corner fast $stage_dir/${design_name}_$mode.spef

stage_timing_report $stage_dir/reports $mode
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage_dir/reports/electrical_$mode.txt
if {$mode eq "func"} {
    report_clock_tree $stage_dir/reports $block
    report_sram_pins $stage_dir/reports $block
    stage_area_report $stage_dir/reports $block
}
