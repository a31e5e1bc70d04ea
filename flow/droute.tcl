# ============================================================================
# droute.tcl  detailed route and one antenna round
# ============================================================================
set input_db $::env(INPUT_DB)
source flow/load.tcl
set stage_dir $::env(STAGE_DIR)
file mkdir $stage_dir/reports
set ::clock_tree_built 1
read_sdc constraints/func.sdc
source $rc_script
source flow/reports.tcl
set block [ord::get_db_block]
set_dont_use $dont_use_cells
flow_limits
routing_model

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
# The router starts from the global routes stored by the previous stage.
route_details $stage_dir/reports $route_end_iteration

# Each antenna round reruns the router's first passes, so it is taken only
# while violations remain, and what one round leaves goes to the ECO stage.
for {set round 0} {$round < $antenna_rounds} {incr round} {
    if {![check_antennas -report_file $stage_dir/reports/antenna_$round.txt]} break
    remove_fillers
    repair_antennas $antenna_cell -iterations 5 -ratio_margin $antenna_ratio_margin -allow_congestion
    filler_placement $fill_cells
    global_connect
    route_details $stage_dir/reports $route_end_iteration
}
check_antennas -report_file $stage_dir/reports/antenna.txt
check_placement -verbose
write_db $stage_dir/$design_name.odb

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
# The database is written first, because extraction drops the router's
# patches. The kit's extraction rules hold one model, so both corners read
# the same parasitics here. Sign-off extracts each corner itself.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $stage_dir/$design_name.spef
read_spef -corner slow $stage_dir/$design_name.spef
read_spef -corner fast $stage_dir/$design_name.spef
set_propagated_clock [all_clocks]
stage_timing_report $stage_dir/reports func
stage_area_report $stage_dir/reports $block
