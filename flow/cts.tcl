# ============================================================================
# cts.tcl  clock trees, SRAM clock taps and timing repair
# ============================================================================
set input_db $::env(INPUT_DB)
source flow/load.tcl
set stage_dir $::env(STAGE_DIR)
file mkdir $stage_dir/reports
read_sdc constraints/func.sdc
source $rc_script
source flow/extraction.tcl
corner_wire_rc $rc_script
set block [ord::get_db_block]
set_dont_use $dont_use_cells
set_routing_layers -signal $routing_layer_min-$routing_layer_max

source flow/reports.tcl
flow_limits

# ----------------------------------------------------------------------------
# SRAM clock pins off the tree
# ----------------------------------------------------------------------------
# The tree builder would balance the macros with the flops. Their clock pins
# are taken off here and tapped from the tree ahead of their neighbours below.
set sram_clock_net {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set iterm [$inst findITerm A_CLK]
    dict set sram_clock_net [$inst getName] [$iterm getNet]
    $iterm disconnect
}

# ----------------------------------------------------------------------------
# Clock gates at their sinks
# ----------------------------------------------------------------------------
# The placer puts a clock gate between its enable logic and its flops, and
# sees no macro between them. In run 009's first pass u_feq's load gate sat
# south of u_feq with its 140 flops north of it, and the gated clock ran
# round the macro's east end (0.25 pF, 1.57 ns of slew, the flops clocked
# 1.8 ns late). Each gate moves to the median of its sinks, so that only its
# enable, which timing repair can buffer, runs far.
#
# A gate whose sinks lie on both sides of a macro is cloned for each group
# that lies apart, so that no gated tree runs round a macro. In the first
# trial of run 012 the capture flops of survivor bank 2 lay north of
# u_surv2, in the gap east of the survivor column and in the channel south
# of u_surv1, and their one tree clocked some of them 1.44 ns after the
# mean. Two sinks belong to one group when they lie within
# gate_group_reach of each other and the straight line between them
# crosses no macro. The largest group stays with the gate.
set macro_boxes [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? [$inst getBBox] : [continue]} }]

proc crosses_macro {x0 y0 x1 y1} {
    global macro_boxes
    for {set step 0} {$step <= 16} {incr step} {
        set x [expr {$x0 + ($x1 - $x0) * $step / 16.0}]
        set y [expr {$y0 + ($y1 - $y0) * $step / 16.0}]
        foreach box $macro_boxes {
            if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} { return 1 }
        }
    }
    return 0
}

proc sink_groups {sinks reach} {
    set count [llength $sinks]
    for {set index 0} {$index < $count} {incr index} { set parent($index) $index }
    for {set first 0} {$first < $count} {incr first} {
        lassign [[[lindex $sinks $first] getInst] getLocation] x0 y0
        for {set second [expr {$first + 1}]} {$second < $count} {incr second} {
            lassign [[[lindex $sinks $second] getInst] getLocation] x1 y1
            if {abs($x1 - $x0) + abs($y1 - $y0) > $reach || [crosses_macro $x0 $y0 $x1 $y1]} continue
            set a $first
            while {$parent($a) != $a} { set a $parent($a) }
            set b $second
            while {$parent($b) != $b} { set b $parent($b) }
            if {$a != $b} { set parent($b) $a }
        }
    }
    set groups [dict create]
    for {set index 0} {$index < $count} {incr index} {
        set root $index
        while {$parent($root) != $root} { set root $parent($root) }
        dict lappend groups $root [lindex $sinks $index]
    }
    lsort -command {apply {{a b} { expr {[llength $b] - [llength $a]} }}} [dict values $groups]
}

# Chains of near sinks can still link a group round a macro's end, so a
# group is split again where the straight line from a sink to the group's
# central sink crosses a macro.
proc central_sink {group} {
    set xs [lsort -integer [lmap iterm $group { lindex [[$iterm getInst] getLocation] 0 }]]
    set ys [lsort -integer [lmap iterm $group { lindex [[$iterm getInst] getLocation] 1 }]]
    set x [lindex $xs [expr {[llength $xs] / 2}]]
    set y [lindex $ys [expr {[llength $ys] / 2}]]
    set best ""
    set best_distance 0
    foreach iterm $group {
        lassign [[$iterm getInst] getLocation] sx sy
        set distance [expr {abs($sx - $x) + abs($sy - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $iterm
            set best_distance $distance
        }
    }
    [$best getInst] getLocation
}

proc split_round_macros {groups reach} {
    set result {}
    foreach group $groups {
        lassign [central_sink $group] cx cy
        set near {}
        set far {}
        foreach iterm $group {
            lassign [[$iterm getInst] getLocation] x y
            if {[crosses_macro $x $y $cx $cy]} { lappend far $iterm } else { lappend near $iterm }
        }
        lappend result $near
        if {[llength $far]} { lappend result {*}[split_round_macros [sink_groups $far $reach] $reach] }
    }
    lsort -command {apply {{a b} { expr {[llength $b] - [llength $a]} }}} $result
}

set gate_group_reach [ord::microns_to_dbu 150.0]
set clones 0
set original_gates [lmap inst [$block getInsts] { expr {[[$inst getMaster] getName] eq "sg13g2_slgcp_1" ? $inst : [continue]} }]
foreach gate $original_gates {
    set gated [[$gate findITerm GCLK] getNet]
    set sinks [lmap iterm [$gated getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    set groups [split_round_macros [sink_groups $sinks $gate_group_reach] $gate_group_reach]
    set index 0
    foreach group [lrange $groups 1 end] {
        incr index
        set clone [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_clone$index"]
        set clone_net [odb::dbNet_create $block "[$gated getName]_clone$index"]
        $clone_net setSigType CLOCK
        foreach pin {CLK GATE SCE} { [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet] }
        [$clone findITerm GCLK] connect $clone_net
        foreach iterm $group {
            $iterm disconnect
            $iterm connect $clone_net
        }
        $clone setLocation {*}[$gate getLocation]
        $clone setPlacementStatus PLACED
        incr clones
    }
}
global_connect
puts "cts: $clones clock gates cloned for sinks apart from the rest"

set moves [open $stage_dir/reports/clock_gates.txt w]
puts $moves "clones for sink groups apart: $clones"
puts $moves [format "%-52s %6s %9s" gate sinks "move, um"]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
    set xs {}
    set ys {}
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [[$iterm getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    if {![llength $xs]} continue
    set x [lindex [lsort -integer $xs] [expr {[llength $xs] / 2}]]
    set y [lindex [lsort -integer $ys] [expr {[llength $ys] / 2}]]
    lassign [$inst getLocation] x0 y0
    $inst setLocation $x $y
    puts $moves [format "%-52s %6d %9.1f" [$inst getName] [llength $xs] \
        [ord::dbu_to_microns [expr {abs($x - $x0) + abs($y - $y0)}]]]
}
close $moves
detailed_placement

# The tree builder moves a gate next to the root buffer of its gated tree,
# which put u_feq's load gate back south of the macro, so the gates stay
# fixed while the trees are built.
set gates [lmap inst [$block getInsts] { expr {[[$inst getMaster] getName] eq "sg13g2_slgcp_1" ? $inst : [continue]} }]
foreach inst $gates { $inst setPlacementStatus FIRM }

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------
# Every clock net drives at most the kit's fanout limit of 8, and leaves
# stop at 7 so that each leaf keeps one free sink for the tone-erasure flops.
# No dummy loads, because the tree builder looks for an inverter that the
# buffer list does not hold (CTS-0118).
clock_tree_synthesis \
    -sink_clustering_enable \
    -sink_clustering_size         $cts_cluster_size \
    -sink_clustering_max_diameter $cts_cluster_diameter \
    -distance_between_buffers     $cts_buffer_distance \
    -buf_list                     $cts_buffers \
    -root_buf                     $cts_root_buffer \
    -tree_buf                     $cts_tree_buffer \
    -sink_clustering_buffer       $cts_leaf_buffer \
    -apply_ndr none \
    -dont_use_dummy_load \
    -repair_clock_nets
foreach inst $gates { $inst setPlacementStatus PLACED }
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Clock nets over the fanout limit
# ----------------------------------------------------------------------------
# The tree builder can leave a gate's first net with more than 8 buffer
# inputs. Those are split into groups of 8 behind buffers placed at each
# group's centre, which adds one level to that branch only.
set split 0
foreach net [clock_nets $block] {
    set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    if {[llength $loads] <= 8} continue
    set cells [sta_cell_map]
    set ordered [lsort -command {apply {{a b} {
        expr {[lindex [[$a getInst] getLocation] 0] - [lindex [[$b getInst] getLocation] 0]}
    }}} $loads]
    set groups [expr {int(ceil([llength $ordered] / 8.0))}]
    set size [expr {int(ceil([llength $ordered] / double($groups)))}]
    for {set first 0} {$first < [llength $ordered]} {incr first $size} {
        set group [lrange $ordered $first [expr {$first + $size - 1}]]
        set x 0
        set y 0
        foreach iterm $group {
            lassign [[$iterm getInst] getLocation] ix iy
            incr x $ix
            incr y $iy
        }
        set pins [lmap iterm $group { [dict get $cells [[$iterm getInst] getName]] find_pin [[$iterm getMTerm] getName] }]
        insert_buffer -buffer_cell $cts_split_buffer -load_pins $pins \
            -location [list [ord::dbu_to_microns [expr {$x / [llength $group]}]] [ord::dbu_to_microns [expr {$y / [llength $group]}]]] \
            -buffer_name clksplit_$split -net_name clksplit_net_$split
        incr split
    }
}
puts "cts: $split buffers split clock nets over a fanout of 8"
detailed_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# SRAM clock taps
# ----------------------------------------------------------------------------
# Each macro's clock pin is tapped from the net of its own clock's tree whose
# slow arrival lies closest to its earliest neighbour less the advance, among
# the nets within reach, and never later than that neighbour less a margin.
# The neighbours are traced through any depth of logic, as the clock-tree
# check traces them: with gates of one level only, u_txmap's tap in run 008
# came 0.072 ns after a neighbour that the search had not seen.
# Each macro hangs on its own buffer beside the tap point, so that the wire
# to the macro loads no tree net: in run 009 the taps' wires loaded tree
# nets to 0.41 pF and gave their flops 412 ps of clock slew at the typical
# corner. The search allows for the buffer's delay.
# Arrivals are read before the tap, and the report after repair shows them
# with the tap's own load.
proc tree_nets {root} {
    set nets [list $root]
    set queue [list $root]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} continue
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend nets [$output getNet]
                    lappend queue [$output getNet]
                }
            }
        }
    }
    return $nets
}

# The wire from a tap to its macro cannot cross a macro on the routing
# layers below the supply grid, so its length is measured round the macros:
# a breadth-first search from the clock pin over a grid of squares that no
# macro covers. In run 009 the reach was a straight distance, and the taps of
# u_surv1, u_surv2 and u_surv3 lay north of u_surv3 with their pins on the
# far side: the wires ran round the macros for up to 0.225 pF and reached the
# pins at up to 0.380 ns of slew (slow), over the clock-tree check's 150 ps.
set tap_grid [ord::microns_to_dbu 5.0]
set die [$block getDieArea]
set grid_columns [expr {[$die xMax] / $tap_grid + 1}]
set grid_rows [expr {[$die yMax] / $tap_grid + 1}]
set macro_boxes [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? [$inst getBBox] : [continue]} }]
proc grid_cell {x y} {
    global tap_grid grid_columns
    expr {($y / $tap_grid) * $grid_columns + $x / $tap_grid}
}
array set free {}
for {set row 0} {$row < $grid_rows} {incr row} {
    for {set column 0} {$column < $grid_columns} {incr column} { set free([expr {$row * $grid_columns + $column}]) 1 }
}
foreach box $macro_boxes {
    for {set row [expr {[$box yMin] / $tap_grid}]} {$row <= [$box yMax] / $tap_grid} {incr row} {
        for {set column [expr {[$box xMin] / $tap_grid}]} {$column <= [$box xMax] / $tap_grid} {incr column} {
            unset -nocomplain free([expr {$row * $grid_columns + $column}])
        }
    }
}
# Route lengths in grid squares from the square in front of a pin
proc route_lengths {start} {
    global free grid_columns grid_rows
    set lengths [dict create $start 0]
    set front [list $start]
    set step 0
    while {[llength $front]} {
        incr step
        set next {}
        foreach cell $front {
            set column [expr {$cell % $grid_columns}]
            set row [expr {$cell / $grid_columns}]
            foreach {dc dr} {1 0 -1 0 0 1 0 -1} {
                set c [expr {$column + $dc}]
                set r [expr {$row + $dr}]
                if {$c < 0 || $r < 0 || $c >= $grid_columns || $r >= $grid_rows} continue
                set neighbour [expr {$r * $grid_columns + $c}]
                if {![info exists free($neighbour)] || [dict exists $lengths $neighbour]} continue
                dict set lengths $neighbour $step
                lappend next $neighbour
            }
        }
        set front $next
    }
    return $lengths
}

set cells [sta_cell_map]
set reach [ord::microns_to_dbu $sram_tap_reach]
set tap_master [[ord::get_db] findMaster sg13g2_buf_8]
set tap_delay 0.12
set taps {}
set index 0
dict for {name root} $sram_clock_net {
    set macro [$block findInst $name]
    set neighbours [traced_neighbours $cells $macro]
    set arrivals [lmap inst $neighbours { pin_arrival $cells $inst CLK slow }]
    set earliest [tcl::mathfunc::min {*}$arrivals]
    set target [expr {$earliest - $sram_clock_advance}]
    set pin_box [[$macro findITerm A_CLK] getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set macro_box [$macro getBBox]
    set front_y [expr {$pin_y < ([$macro_box yMin] + [$macro_box yMax]) / 2 ?
                       [$macro_box yMin] - $tap_grid : [$macro_box yMax] + $tap_grid}]
    set lengths [route_lengths [grid_cell $pin_x $front_y]]

    # A net is tapped beside one of its buffer inputs, so that pin's arrival
    # and place stand for the tap. Where no net within reach leads the
    # neighbours, the reach doubles, since a lead is required and a longer
    # clock wire to the macro is the lesser cost.
    # A tap more than this ahead of the first neighbour comes near the clock-tree
    # check's bound of 0.65 ns, and one in that window wins over a nearer
    # net outside it.
    set max_advance 0.55
    set best ""
    set best_error 1e9
    foreach scale {1 2 4 8} {
        foreach net [tree_nets $root] {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                if {![dict exists $cells [$inst getName]]} continue
                lassign [$inst getLocation] x y
                set cell [grid_cell $x $y]
                if {![dict exists $lengths $cell]} continue
                set length [expr {([dict get $lengths $cell] + 1) * $tap_grid + abs($pin_y - $front_y)}]
                if {$length > $scale * $reach} continue
                set arrival [expr {[pin_arrival $cells $inst [[$iterm getMTerm] getName] slow] + $tap_delay +
                                   $sram_tap_wire_delay * [ord::dbu_to_microns $length]}]
                if {$arrival > $earliest - $sram_tap_margin} continue
                set error [expr {abs($arrival - $target) + ($arrival < $earliest - $max_advance ? 10.0 : 0.0)}]
                if {$error < $best_error} {
                    set best $net
                    set best_error $error
                    set best_arrival $arrival
                    set best_place [list $x $y]
                    set best_length $length
                }
            }
        }
        if {$best_error < 10.0} break
    }
    if {$best eq ""} { error "cts: no tree net leads the neighbours of $name" }
    set buffer [odb::dbInst_create $block $tap_master sram_clock_tap_$index]
    $buffer setLocation {*}$best_place
    $buffer setPlacementStatus PLACED
    set tap_net [odb::dbNet_create $block sram_clock_tap_net_$index]
    $tap_net setSigType CLOCK
    [$buffer findITerm A] connect $best
    [$buffer findITerm X] connect $tap_net
    [$macro findITerm A_CLK] connect $tap_net
    incr index
    lappend taps [list $name [$best getName] [llength $neighbours] [ord::dbu_to_microns $best_length] $best_arrival \
        $earliest [tcl::mathfunc::max {*}$arrivals]]
}
set tap_report [open $stage_dir/reports/sram_taps.txt w]
puts $tap_report [format "%-16s %-34s %5s %8s %8s %8s %8s" macro "tree net" flops "wire um" tap first last]
foreach tap $taps {
    puts $tap_report [format "%-16s %-34s %5d %8.1f %8.3f %8.3f %8.3f" {*}$tap]
}
close $tap_report
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Constraints with the tree
# ----------------------------------------------------------------------------
set ::clock_tree_built 1
read_sdc constraints/func.sdc
flow_limits
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set cells [sta_cell_map]

utl::redirectFileBegin $stage_dir/reports/before_repair.txt
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
utl::redirectFileEnd

# ----------------------------------------------------------------------------
# Setup and hold repair, both corners
# ----------------------------------------------------------------------------
# Hold repair may take the delay cells that synthesis and placement were
# denied. The margin covers the step from placement parasitics to routed
# ones.
repair_timing -setup -setup_margin $cts_setup_margin -skip_last_gasp

# A second pass sizes the buffers left at the chain ends, without
# rebuffering, which strings the chains again.
if {[remove_buffer_chains $block]} {
    estimate_parasitics -placement
    repair_timing -setup -setup_margin $cts_setup_margin -skip_last_gasp -sequence "unbuffer,sizeup"
}
# ----------------------------------------------------------------------------
# Power recovery
# ----------------------------------------------------------------------------
# The resizer's power recovery downsizes cells on paths with slack and takes
# them to zero slack, whatever margin it is given, so the margin is put in
# the clock uncertainty while it runs.
set_clock_uncertainty -setup [expr {0.25 + $power_recovery_margin}] [get_clocks core_clk]
repair_timing -recover_power 100
read_sdc constraints/func.sdc
flow_limits
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Hold repair, both modes
# ----------------------------------------------------------------------------
# Scan shift holds every clock gate open and times the scan links between
# gated and ungated flops, which the func mode does not see.
unset_dont_use $hold_delay_cells
repair_timing -hold -hold_margin $cts_hold_margin -setup_margin 0.0
read_sdc constraints/shift.sdc
flow_limits
set_propagated_clock [all_clocks]
repair_timing -hold -hold_margin $cts_hold_margin -setup_margin 0.0
set_dont_use $hold_delay_cells
read_sdc constraints/func.sdc
flow_limits
set_propagated_clock [all_clocks]
estimate_parasitics -placement
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
write_db $stage_dir/$design_name.odb

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
stage_timing_report $stage_dir/reports func
report_clock_tree $stage_dir/reports $block
report_sram_pins $stage_dir/reports $block
