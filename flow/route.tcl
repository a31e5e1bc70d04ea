# ============================================================================
# route.tcl  global and detailed routing, antennas and fill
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

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
# More overflow than the limit stops the stage, because the detailed router
# would then chase it for hours.
routing_model
pin_access
utl::redirectFileBegin $stage_dir/reports/global_route.txt
global_route -verbose -allow_congestion -congestion_iterations $route_congestion_iterations \
    -congestion_report_file $stage_dir/reports/congestion.rpt
utl::redirectFileEnd
set report [open $stage_dir/reports/global_route.txt]
set text [read $report]
close $report
if {![regexp {\nTotal\s+\d+\s+\d+\s+[0-9.]+%\s+\d+ /\s+\d+ /\s+(\d+)} $text -> overflow]} {
    error "route: no overflow total in the global route report"
}
puts "route: global route overflow $overflow"
if {$overflow > $route_overflow_limit} { error "route: overflow $overflow over the limit of $route_overflow_limit" }

set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
stage_timing_report $stage_dir/reports func
file rename -force $stage_dir/reports/timing_func.txt $stage_dir/reports/timing_func_global_route.txt

# ----------------------------------------------------------------------------
# Repair with routed wire lengths
# ----------------------------------------------------------------------------
# Placement sees a net that must go round a macro at its straight length.
# The global routes show the detours, so slew, setup and hold are repaired
# again on them, and the moved cells are rerouted incrementally.
global_route -start_incremental -allow_congestion
repair_design
repair_timing -setup -setup_margin 0.0 -skip_last_gasp
if {[remove_buffer_chains $block]} {
    estimate_parasitics -global_routing
    repair_timing -setup -setup_margin 0.0 -skip_last_gasp -sequence "unbuffer,sizeup"
}
unset_dont_use $hold_delay_cells
repair_timing -hold -hold_margin $route_hold_margin
set_dont_use $hold_delay_cells
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $stage_dir/reports/congestion_repaired.rpt
estimate_parasitics -global_routing
stage_timing_report $stage_dir/reports func
file rename -force $stage_dir/reports/timing_func.txt $stage_dir/reports/timing_func_repaired.txt

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------
# The ratio margin keeps a diode on nets that only just pass, so that the
# detours of detailed routing do not bring them back. The repair reroutes
# its nets incrementally, which stops on the overflow let through above
# (GRT-0232) unless congestion is allowed.
repair_antennas $antenna_cell -iterations 5 -ratio_margin $antenna_ratio_margin -allow_congestion
check_placement -verbose

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
# Plain fill only, placed before detailed routing. Decap cells break the
# kit's M1.b rule.
filler_placement $fill_cells
global_connect

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
# The globally routed database is kept, because a detailed route that does
# not converge is stopped by hand and leaves nothing else behind.
write_db $stage_dir/${design_name}_global_route.odb
route_details $stage_dir/reports $route_end_iteration

# Each antenna round reruns the router's first passes, so it is taken only
# while violations remain.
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
# patches.
# The kit's extraction rules hold one model, so both corners read the same
# parasitics here. Sign-off extracts each corner itself.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $stage_dir/$design_name.spef
read_spef -corner slow $stage_dir/$design_name.spef
read_spef -corner fast $stage_dir/$design_name.spef
stage_timing_report $stage_dir/reports func
stage_area_report $stage_dir/reports $block
