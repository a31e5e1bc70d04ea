# ============================================================================
# groute.tcl  global route, repair on its parasitics, antennas and fill
# ============================================================================
# The stage ends on a global route of every net without overflow, checked
# after the last change to the netlist, so that detailed routing starts
# from routes that fit.
set input_db $::env(INPUT_DB)
source flow/load.tcl
set stage_dir $::env(STAGE_DIR)
file mkdir $stage_dir/reports
set ::clock_tree_built 1
read_sdc constraints/func.sdc
source $rc_script
source flow/extraction.tcl
corner_wire_rc $rc_script
source flow/reports.tcl
set block [ord::get_db_block]
set_dont_use $dont_use_cells
flow_limits

# ----------------------------------------------------------------------------
# First global route
# ----------------------------------------------------------------------------
routing_model
pin_access
utl::redirectFileBegin $stage_dir/reports/global_route_first.txt
global_route -verbose -allow_congestion -congestion_iterations $route_congestion_iterations \
    -congestion_report_file $stage_dir/reports/congestion_first.rpt
utl::redirectFileEnd
puts "groute: first global route overflow [route_overflow $stage_dir/reports/global_route_first.txt]"

set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
stage_timing_report $stage_dir/reports func
file rename -force $stage_dir/reports/timing_func.txt $stage_dir/reports/timing_func_first.txt

# ----------------------------------------------------------------------------
# Repair with routed wire lengths
# ----------------------------------------------------------------------------
# Placement sees a net that must go round a macro at its straight length.
# The global routes show the detours, so slew, setup and hold are repaired
# again on them, with margins for what detailed routing adds.
# Slew, setup and hold on the current routes, rerouting the touched nets.
# The first pass also cuts chains of rebuffer cells and sizes their ends.
proc repair_on_routes {block cut_chains} {
    global route_slew_margin route_cap_margin route_setup_margin route_hold_margin hold_delay_cells
    global_route -start_incremental -allow_congestion
    repair_design -slew_margin $route_slew_margin -cap_margin $route_cap_margin
    repair_timing -setup -setup_margin $route_setup_margin -skip_last_gasp
    if {$cut_chains && [remove_buffer_chains $block]} {
        estimate_parasitics -global_routing
        repair_timing -setup -setup_margin $route_setup_margin -skip_last_gasp -sequence "unbuffer,sizeup"
    }
    unset_dont_use $hold_delay_cells
    repair_timing -hold -hold_margin $route_hold_margin
    set_dont_use $hold_delay_cells
    detailed_placement
    global_route -end_incremental -allow_congestion
}

repair_on_routes $block 1

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------
# Diodes go in on the global routes with a wide ratio margin, so that the
# detours of detailed routing leave few nets for the round after it.
repair_antennas $antenna_cell -iterations 5 -ratio_margin $antenna_ratio_margin -allow_congestion
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Repair on fresh routes
# ----------------------------------------------------------------------------
# Every net is routed again from scratch, so that no route kept from before
# the repair crosses a macro. The fresh routes of nets that the first repair
# did not touch can detour where it changed the congestion: in the first
# trial of run 012 a single-strength buffer then drove 0.36 pF at 2.3 ns of
# slew, -0.68 ns behind detailed routing. Slew, setup and hold are repaired
# again on these routes.
utl::redirectFileBegin $stage_dir/reports/global_route_fresh.txt
global_route -verbose -allow_congestion -congestion_iterations $route_congestion_iterations
utl::redirectFileEnd
estimate_parasitics -global_routing
stage_timing_report $stage_dir/reports func
file rename -force $stage_dir/reports/timing_func.txt $stage_dir/reports/timing_func_fresh.txt

repair_on_routes $block 0
check_placement -verbose

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
# Plain fill only, placed before detailed routing. Decap cells break the
# kit's M1.b rule.
filler_placement $fill_cells
global_connect

# ----------------------------------------------------------------------------
# Last global route
# ----------------------------------------------------------------------------
# The overflow is read from a last route of every net from scratch.
utl::redirectFileBegin $stage_dir/reports/global_route.txt
global_route -verbose -allow_congestion -congestion_iterations $route_congestion_iterations \
    -congestion_report_file $stage_dir/reports/congestion.rpt
utl::redirectFileEnd
write_db $stage_dir/$design_name.odb

estimate_parasitics -global_routing
stage_timing_report $stage_dir/reports func
stage_area_report $stage_dir/reports $block
save_image -width 1600 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $stage_dir/reports/groute.png

set overflow [route_overflow $stage_dir/reports/global_route.txt]
puts "groute: last global route overflow $overflow"
if {$overflow > 0} { error "groute: the last global route overflows by $overflow" }
