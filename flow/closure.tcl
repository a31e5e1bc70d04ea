# ============================================================================
# closure.tcl  last timing and routing repairs on the routed database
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
routing_model
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Timing on extracted parasitics
# ----------------------------------------------------------------------------
# The stored guides of a routed database no longer reach every pin, which
# stops the repair's estimates on changed nets (RSZ-0074), so the nets are
# routed globally again first. Placement estimates would clash with the
# SPEF (EST-0104).
global_route -allow_congestion -congestion_iterations $route_congestion_iterations
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $stage_dir/before.spef
read_spef -corner slow $stage_dir/before.spef
read_spef -corner fast $stage_dir/before.spef
stage_timing_report $stage_dir/reports func
file rename -force $stage_dir/reports/timing_func.txt $stage_dir/reports/timing_func_before.txt

# ----------------------------------------------------------------------------
# Nets to reroute
# ----------------------------------------------------------------------------
# The detailed router leaves its last markers in the route stage's report.
# Their nets lose their wires here and are routed again around the repairs.
set ripped [dict create]
set report_file $::env(ROUTE_DRC)
if {![file exists $report_file]} { error "closure: $report_file not found" }
set report [open $report_file]
foreach line [split [read $report] "\n"] {
    if {![regexp {^\s*srcs:(.*)$} $line -> sources]} continue
    foreach source $sources {
        if {![regexp {^net:(.+)$} $source -> name]} continue
        set net [$block findNet [string map {\\ {}} $name]]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        dict set ripped [$net getName] $net
    }
}
close $report
puts "closure: [dict size $ripped] nets in routing markers"

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------
# Only cells that the repair adds or resizes may move, so the rest of the
# routing stays as it is.
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
}
remove_fillers
global_route -start_incremental -allow_congestion
repair_timing -setup -setup_margin 0.0 -skip_last_gasp -sequence "sizeup,swap,buffer"
unset_dont_use $hold_delay_cells
repair_timing -hold -hold_margin $closure_hold_margin
set_dont_use $hold_delay_cells

set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} {
        if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
    } else {
        incr changed
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set ripped [$net getName] $net }
        }
    }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} { $inst setPlacementStatus PLACED }
}
puts "closure: $changed cells added or resized"

# A net is globally routed again only once its pins change, so one sink of
# each ripped net is disconnected and connected again. Their old guides would
# otherwise keep the nets that the repair left across u_feq.
dict for {name net} $ripped {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm disconnect
            $iterm connect $net
            break
        }
    }
}
puts "closure: [dict size $ripped] nets to route again"
global_route -end_incremental -allow_congestion -congestion_report_file $stage_dir/reports/congestion.rpt

# ----------------------------------------------------------------------------
# Fill, detailed route and antennas
# ----------------------------------------------------------------------------
filler_placement $fill_cells
global_connect
route_details $stage_dir/reports $closure_end_iteration
if {[check_antennas -report_file $stage_dir/reports/antenna_0.txt]} {
    remove_fillers
    repair_antennas $antenna_cell -iterations 5 -ratio_margin $antenna_ratio_margin -allow_congestion
    filler_placement $fill_cells
    global_connect
    route_details $stage_dir/reports $closure_end_iteration
}
check_antennas -report_file $stage_dir/reports/antenna.txt
check_placement -verbose
write_db $stage_dir/$design_name.odb

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
extract_parasitics -ext_model_file $rcx_rules
write_spef $stage_dir/$design_name.spef
read_spef -corner slow $stage_dir/$design_name.spef
read_spef -corner fast $stage_dir/$design_name.spef
stage_timing_report $stage_dir/reports func
stage_area_report $stage_dir/reports $block
