# ============================================================================
# place.tcl  global placement, scan chains and detailed placement
# ============================================================================
set input_db $::env(INPUT_DB)
source flow/load.tcl
set stage_dir $::env(STAGE_DIR)
file mkdir $stage_dir/reports
read_sdc constraints/func.sdc
source $rc_script
source flow/extraction.tcl
corner_wire_rc $rc_script
source flow/reports.tcl
source flow/reset_tree.tcl
set block [ord::get_db_block]
set_dont_use $dont_use_cells
flow_limits

# ----------------------------------------------------------------------------
# Routing model
# ----------------------------------------------------------------------------
set_routing_layers -signal $routing_layer_min-$routing_layer_max

# ----------------------------------------------------------------------------
# Spare cells and global placement
# ----------------------------------------------------------------------------
# Timing-driven, so that the nets of the worst paths are weighted and kept
# short, and at a density that spreads the cells over the free area, which
# they fill to about 40%, instead of packing the channel mouths.
source flow/spare_cells.tcl
global_placement -density $place_density -routability_driven -timing_driven

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
source flow/scan_chains.tcl

# ----------------------------------------------------------------------------
# Core reset tree
# ----------------------------------------------------------------------------
build_reset_tree $block $reset_net $reset_tree_buffers 8 $stage_dir

# ----------------------------------------------------------------------------
# Port buffers and electrical repair
# ----------------------------------------------------------------------------
# Both modes hold scan_en and test_mode constant, and the repair skips
# constant nets. Their case analysis is lifted here so that the two nets get
# port buffers and a fanout tree like any other.
unset_case_analysis [get_ports {scan_en test_mode}]
buffer_ports -inputs -outputs
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]

# ----------------------------------------------------------------------------
# Setup repair
# ----------------------------------------------------------------------------
# Sizing and buffering before the tree, so that the placed slack shows the
# logic and not the weak drivers that synthesis picked for short wires.
repair_timing -setup -skip_last_gasp
if {[remove_buffer_chains $block]} {
    repair_timing -setup -skip_last_gasp
}
global_connect

# ----------------------------------------------------------------------------
# Detailed placement
# ----------------------------------------------------------------------------
detailed_placement
optimize_mirroring
check_placement -verbose
write_db $stage_dir/$design_name.odb

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
estimate_parasitics -placement
report_worst_slack -max -digits 3 > $stage_dir/reports/wns.txt
report_tns -max -digits 3 >> $stage_dir/reports/wns.txt
report_checks -path_delay max -corner slow -group_path_count 10 \
    -fields {slew cap fanout} -digits 3 > $stage_dir/reports/paths.txt

set cell_area 0.0
set macro_area 0.0
set cell_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {![$master isFiller]} {
        set cell_area [expr {$cell_area + $area}]
        incr cell_count
    }
}
set core [$block getCoreArea]
set die [$block getDieArea]
set core_width [ord::dbu_to_microns [$core dx]]
set core_height [ord::dbu_to_microns [$core dy]]
set report [open $stage_dir/reports/area.txt w]
puts $report [format "%-28s %12.2f x %.2f" "die, um" [ord::dbu_to_microns [$die dx]] [ord::dbu_to_microns [$die dy]]]
puts $report [format "%-28s %12.2f x %.2f" "core, um" $core_width $core_height]
puts $report [format "%-28s %12.1f" "cell area, um2" $cell_area]
puts $report [format "%-28s %12.1f" "macro area, um2" $macro_area]
puts $report [format "%-28s %12d" "cells" $cell_count]
puts $report [format "%-28s %12.2f" "utilization, %" [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
close $report
save_image -width 1600 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $stage_dir/reports/place.png

# ----------------------------------------------------------------------------
# Congestion estimate
# ----------------------------------------------------------------------------
# Global routing here only measures congestion, and the database written
# above stays the placed one. The capacity reductions are set only now,
# because the placer would read them too and inflate every cell.
routing_model
utl::redirectFileBegin $stage_dir/reports/global_route.txt
global_route -verbose -allow_congestion -congestion_iterations 10 \
    -congestion_report_file $stage_dir/reports/congestion.rpt
utl::redirectFileEnd
