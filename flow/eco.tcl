# ============================================================================
# eco.tcl  repair on extracted parasitics, and routing of the touched nets
# ============================================================================
# The setup and hold misses and antenna violations that detailed routing
# left are repaired on the extracted parasitics of the routed database. Only
# cells that the repair adds or resizes may move; the nets on their pins
# lose their wires and are routed again, and every other wire stays.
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
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Timing on extracted parasitics
# ----------------------------------------------------------------------------
# The routing stage's own extraction is read, since extracting in this
# session alters the wires that the router later reads (DRT-1010,
# non-orthogonal wires).
read_spef -corner slow $::env(INPUT_SPEF)
read_spef -corner fast $::env(INPUT_SPEF)
stage_timing_report $stage_dir/reports func
file rename -force $stage_dir/reports/timing_func.txt $stage_dir/reports/timing_func_before.txt

# ----------------------------------------------------------------------------
# Anything to repair
# ----------------------------------------------------------------------------
# A round on a database without misses writes it through unchanged, so that
# the last round costs no routing once the first has closed.
set misses [expr {[sta::worst_slack -scene slow -max] < 0 || [sta::worst_slack -scene fast -max] < 0 ||
                  [sta::worst_slack -scene slow -min] < 0 || [sta::worst_slack -scene fast -min] < 0}]
set antennas [check_antennas -report_file $stage_dir/reports/antenna_before.txt]
if {!$misses && !$antennas} {
    puts "eco: no timing miss and no antenna violation, database unchanged"
    write_db $stage_dir/$design_name.odb
    file copy -force $::env(INPUT_SPEF) $stage_dir/$design_name.spef
    file copy -force $stage_dir/reports/timing_func_before.txt $stage_dir/reports/timing_func.txt
    stage_area_report $stage_dir/reports $block
    exit
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Nets that the repair adds have no parasitics until they are routed, so
# setup is repaired by sizing and pin swaps only, and hold by delay cells
# beside their loads. No electrical repair runs here: the antenna diodes
# count as loads, and in run 009's first pass the repair split reset tree
# nets that drove eight buffers and a diode behind single-strength buffers,
# which the reroute left at 2.8 ns of slew and -3.26 ns of recovery.
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
}
remove_fillers
global_route -start_incremental -allow_congestion
repair_timing -setup -setup_margin $eco_setup_margin -skip_last_gasp -sequence "sizeup,swap"
unset_dont_use $hold_delay_cells
repair_timing -hold -hold_margin $eco_hold_margin
set_dont_use $hold_delay_cells

# Unchanged cells are locked while the new and resized ones are legalised.
set changed {}
set touched [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} {
        if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
        continue
    }
    lappend changed $name
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set touched [$net getName] $net }
    }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} { $inst setPlacementStatus PLACED }
}

# The touched nets lose their wires, so that the router takes them again.
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental -allow_congestion
set report [open $stage_dir/reports/eco_cells.txt w]
puts $report "cells added or resized: [llength $changed]"
puts $report "nets routed again:      [dict size $touched]"
foreach name [lsort $changed] {
    set inst [$block findInst $name]
    puts $report [format "  %-48s %s" $name [expr {$inst eq "NULL" ? "removed" : [[$inst getMaster] getName]}]]
}
close $report
puts "eco: [llength $changed] cells added or resized, [dict size $touched] nets routed again"

# ----------------------------------------------------------------------------
# Fill, detailed route and antennas
# ----------------------------------------------------------------------------
filler_placement $fill_cells
global_connect
route_details $stage_dir/reports $eco_end_iteration
if {[check_antennas -report_file $stage_dir/reports/antenna_0.txt]} {
    remove_fillers
    repair_antennas $antenna_cell -iterations 5 -ratio_margin $antenna_ratio_margin -allow_congestion
    filler_placement $fill_cells
    global_connect
    route_details $stage_dir/reports $eco_end_iteration
}
check_antennas -report_file $stage_dir/reports/antenna.txt
check_placement -verbose
write_db $stage_dir/$design_name.odb

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $stage_dir/$design_name.spef
read_spef -corner slow $stage_dir/$design_name.spef
read_spef -corner fast $stage_dir/$design_name.spef
stage_timing_report $stage_dir/reports func
stage_area_report $stage_dir/reports $block
