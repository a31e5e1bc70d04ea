# ============================================================================
# floorplan.tcl  outline, macros, pins and scan flops
# ============================================================================
source flow/load.tcl
set stage_dir $::env(STAGE_DIR)
set synth_dir $::env(SYNTH_DIR)
file mkdir $stage_dir/reports

read_verilog $synth_dir/$design_name.v
link_design $design_name
read_sdc constraints/func.sdc
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# ABC buffers
# ----------------------------------------------------------------------------
# ABC's buffers serve only its own mapping. No clock tree exists yet, so
# removing every buffer touches only data nets.
remove_buffers

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# The core holds cells and macros at the target utilization, and the die,
# core plus margins, is a 1.25:1 rectangle. With the die height h, the core
# is (1.25 h - 2 mx) by (h - 2 my), which gives a quadratic in h.
set core_target [expr {($cell_area + $macro_area) / $target_utilization}]
set b [expr {2.0 * $core_margin_x + 2.0 * $die_aspect_ratio * $core_margin_y}]
set c [expr {4.0 * $core_margin_x * $core_margin_y - $core_target}]
set die_height_exact [expr {($b + sqrt($b * $b - 4.0 * $die_aspect_ratio * $c)) / (2.0 * $die_aspect_ratio)}]

set core_rows   [expr {round(($die_height_exact - 2.0 * $core_margin_y) / $row_height)}]
set core_height [expr {$core_rows * $row_height}]
set die_height  [expr {$core_height + 2.0 * $core_margin_y}]
set core_sites  [expr {round(($die_aspect_ratio * $die_height - 2.0 * $core_margin_x) / $site_width)}]
set core_width  [expr {$core_sites * $site_width}]
set die_width   [expr {$core_width + 2.0 * $core_margin_x}]
set core_x0 $core_margin_x
set core_y0 $core_margin_y
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]

initialize_floorplan -site $site_name \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]

set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
set report [open $stage_dir/reports/outline.txt w]
puts $report [format "%-28s %12.1f" "cell area, um2" $cell_area]
puts $report [format "%-28s %12.1f" "macro area, um2" $macro_area]
puts $report [format "%-28s %12.1f" "core target, um2" $core_target]
puts $report [format "%-28s %12.2f x %.2f" "core, um" $core_width $core_height]
puts $report [format "%-28s %12.2f x %.2f" "die, um" $die_width $die_height]
puts $report [format "%-28s %12.4f" "die aspect ratio" [expr {$die_width / $die_height}]]
puts $report [format "%-28s %12.2f" "utilization, %" [expr {100.0 * $utilization}]]
close $report

# ----------------------------------------------------------------------------
# Tracks and routing layers
# ----------------------------------------------------------------------------
# The rows start on a multiple of both pitches, so offset 0 puts the tracks
# on the cells' pin grid.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0  -x_pitch 4.0  -y_offset 2.0  -y_pitch 4.0
set_routing_layers -signal $routing_layer_min-$routing_layer_max

# ----------------------------------------------------------------------------
# Tie cells
# ----------------------------------------------------------------------------
set tie_library [get_name [get_property [lindex [get_lib_cells [lindex $tie_low 0]] 0] library]]
repair_tie_fanout -separation 2 $tie_library/[join $tie_low /]
repair_tie_fanout -separation 2 $tie_library/[join $tie_high /]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# Positions are in core coordinates and snap up to the site and row grid, so
# that stacked macros never close their gaps. MX turns a macro's pin edge to
# the north, R0 leaves it to the south.
set macro_sites {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    if {![regexp {^(.*)\.u_macro$} [$inst getName] -> wrapper]} {
        error "floorplan: macro [$inst getName] is no wrapper's u_macro"
    }
    dict set macro_sites $wrapper [$inst getName]
}

proc macro_size {block name} {
    set master [[$block findInst $name] getMaster]
    list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]
}

lassign [macro_size $block [dict get $macro_sites u_surv0]] survivor_width survivor_height
set survivor_x [expr {$core_width - $survivor_east_gap - $survivor_width}]
set surv0_y 0.0
set surv1_y [expr {$row_height * ceil(($surv0_y + $survivor_height + $survivor_channel) / $row_height)}]
set surv2_y [expr {$row_height * ceil(($surv1_y + $survivor_height) / $row_height)}]
set surv3_y [expr {$row_height * ceil(($surv2_y + $survivor_height + $survivor_channel) / $row_height)}]
set placement [list \
    u_surv0 $survivor_x $surv0_y MX \
    u_surv1 $survivor_x $surv1_y R0 \
    u_surv2 $survivor_x $surv2_y MX \
    u_surv3 $survivor_x $surv3_y R0]

# u_delay lies below u_rxmap. The wider u_delay first sat above it, where
# the passage beside its east end was only 162 um at the mouth of the upper
# survivor channel, and the detailed router stalled at about 400 markers in
# that corner.
lassign [macro_size $block [dict get $macro_sites u_delay]] delay_width delay_height
lappend placement u_delay 0.0 0.0 MX
lappend placement u_rxmap 0.0 [expr {$delay_height + $tone_channel}] R0

lassign [macro_size $block [dict get $macro_sites u_feq]] feq_width feq_height
lassign [macro_size $block [dict get $macro_sites u_txmap]] txmap_width txmap_height
set feq_y [expr {$core_height - $north_strip - $feq_height}]
lappend placement u_feq 0.0 $feq_y MX
lappend placement u_txmap [expr {$core_width - $txmap_width}] $feq_y MX

foreach {wrapper x y orientation} $placement {
    set x [expr {$core_x0 + $site_width * ceil($x / $site_width - 1e-6)}]
    set y [expr {$core_y0 + $row_height * ceil($y / $row_height - 1e-6)}]
    place_macro -macro_name [dict get $macro_sites $wrapper] -location [list $x $y] \
        -orientation $orientation -exact
    [$block findInst [dict get $macro_sites $wrapper]] setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# Macro test inputs
# ----------------------------------------------------------------------------
# repair_tie_fanout gives each tied BIST and delay input of a macro its own
# tie cell, about 140 on a 64x64 bank, and the placer spread them over both
# sides of the macro. One tie cell now serves each group of tie_group pins
# along the edge, so that the channels keep their sites for the wrappers and
# the hold delay cells, and no tie net crosses a macro.
proc tie_driver {net} {
    global tie_pattern
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [regexp $tie_pattern [[[$iterm getInst] getMaster] getName]]} {
            return [$iterm getInst]
        }
    }
    return ""
}

set removed_ties 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach master_name [list [lindex $tie_low 0] [lindex $tie_high 0]] {
        set tied {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            set tie [tie_driver $net]
            if {$tie eq "" || [[$tie getMaster] getName] ne $master_name} continue
            lappend tied [list [[$iterm getBBox] xMin] $iterm]
        }
        set tied [lsort -integer -index 0 $tied]
        for {set first 0} {$first < [llength $tied]} {incr first $tie_group} {
            set group [lrange $tied $first [expr {$first + $tie_group - 1}]]
            set keeper [[lindex $group 0 1] getNet]
            foreach entry [lrange $group 1 end] {
                set iterm [lindex $entry 1]
                set old [$iterm getNet]
                set tie [tie_driver $old]
                $iterm disconnect
                $iterm connect $keeper
                if {[llength [$old getITerms]] == 1} {
                    odb::dbInst_destroy $tie
                    odb::dbNet_destroy $old
                    incr removed_ties
                }
            }
        }
    }
}
puts "floorplan: $removed_ties macro tie cells merged"

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------
# Rows stop short of every macro by the pin-edge halo, and a hard blockage
# widens the keep-out on the three edges without pins.
cut_rows -halo_width_x $halo_pin_edge -halo_width_y $halo_pin_edge
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set pin_edge [expr {[$inst getOrient] eq "MX" ? "north" : "south"}]
    set other [ord::microns_to_dbu $halo_other_edge]
    set pin [ord::microns_to_dbu $halo_pin_edge]
    set x0 [expr {[$box xMin] - $other}]
    set x1 [expr {[$box xMax] + $other}]
    set y0 [expr {[$box yMin] - ($pin_edge eq "south" ? $pin : $other)}]
    set y1 [expr {[$box yMax] + ($pin_edge eq "north" ? $pin : $other)}]
    odb::dbBlockage_create $block $x0 $y0 $x1 $y1
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
set die [$block getDieArea]
set die_x1 [ord::dbu_to_microns [$die xMax]]
set die_y1 [ord::dbu_to_microns [$die yMax]]
set edge_length(north) $die_x1
set edge_length(west)  $die_y1

source flow/pin_order.tcl
set groups [read_pin_order $pin_order_file]

set listed {}
foreach {span pins} $groups {
    lassign $span edge from to
    set count [llength $pins]
    set layer $pin_layer($edge)
    set pitch [expr {$edge eq "north" ? 0.48 : 0.42}]
    set step [expr {($to - $from) * $edge_length($edge) / $count}]
    set index 0
    foreach pin $pins {
        if {[$block findBTerm $pin] eq "NULL"} { error "pin_order: $pin is no port of $design_name" }
        if {$pin in $listed} { error "pin_order: $pin is listed twice" }
        lappend listed $pin
        set along [expr {$from * $edge_length($edge) + ($index + 0.5) * $step}]
        set along [expr {$pitch * round($along / $pitch)}]
        if {$edge eq "north"} {
            place_pin -pin_name $pin -layer $layer -location [list $along $die_y1] \
                -pin_size [list $pin_width $pin_length] -force_to_die_boundary
        } else {
            place_pin -pin_name $pin -layer $layer -location [list 0 [expr {$die_y1 - $along}]] \
                -pin_size [list $pin_length $pin_width] -force_to_die_boundary
        }
        incr index
    }
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[$bterm getName] ni $listed} { error "pin_order: port [$bterm getName] has no place" }
}

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------
# Scan replacement runs before the power grid, on which it crashes on IHP.
set_dft_config -max_chains [expr {$scan_chains_per_domain * [llength $scan_domains]}] -clock_mixing no_mix
scan_replace

write_db $stage_dir/$design_name.odb
