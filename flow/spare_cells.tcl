# ============================================================================
# spare_cells.tcl  islands of tied-off spare cells before placement
# ============================================================================
# Sourced by place.tcl ahead of global placement, so that the islands are
# fixed and the placer packs the design round them. Distances are in DBU.

proc dbu {um} { ord::microns_to_dbu $um }

set block     [ord::get_db_block]
set row_dbu   [dbu $row_height]
set site_dbu  [dbu $site_width]
set reach     [dbu $spare_design_reach]
set step_x    [dbu $spare_sample_step]
set step_rows [expr {max(1, round($spare_sample_step / $row_height))}]

# ----------------------------------------------------------------------------
# Rows, keep-outs and macro edges
# ----------------------------------------------------------------------------
set row_spans [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set row_bottoms [lsort -integer [dict keys $row_spans]]

set keepouts {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

set macro_boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set pin_edge [expr {[$inst getOrient] eq "MX" ? "north" : "south"}]
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $pin_edge]
}

# The row that holds x at bottom y, or the empty string
proc row_span {y x0 x1} {
    global row_spans
    if {![dict exists $row_spans $y]} { return "" }
    foreach span [dict get $row_spans $y] {
        lassign $span left right orient
        if {$x0 >= $left && $x1 <= $right} { return $span }
    }
    return ""
}

proc in_keepout {x0 y0 x1 y1} {
    global keepouts
    foreach box $keepouts {
        lassign $box bx0 by0 bx1 by1
        if {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0} { return 1 }
    }
    return 0
}

# A point lies in a channel when macros close it in on both sides, nearer
# together than the channel width, and in a pin band when it faces a
# macro's pin edge closer than the band.
proc congested {x y} {
    global macro_boxes spare_channel spare_pin_band
    set channel [dbu $spare_channel]
    set band [dbu $spare_pin_band]
    set below ""; set above ""; set left ""; set right ""
    foreach box $macro_boxes {
        lassign $box x0 y0 x1 y1 pin_edge
        if {$x >= $x0 && $x <= $x1} {
            if {$y1 <= $y && ($below eq "" || $y - $y1 < $below)} { set below [expr {$y - $y1}] }
            if {$y0 >= $y && ($above eq "" || $y0 - $y < $above)} { set above [expr {$y0 - $y}] }
            if {$pin_edge eq "north" && $y >= $y1 && $y - $y1 < $band} { return 1 }
            if {$pin_edge eq "south" && $y <= $y0 && $y0 - $y < $band} { return 1 }
        }
        if {$y >= $y0 && $y <= $y1} {
            if {$x1 <= $x && ($left eq "" || $x - $x1 < $left)} { set left [expr {$x - $x1}] }
            if {$x0 >= $x && ($right eq "" || $x0 - $x < $right)} { set right [expr {$x0 - $x}] }
        }
    }
    if {$below ne "" && $above ne "" && $below + $above < $channel} { return 1 }
    if {$left ne "" && $right ne "" && $left + $right < $channel} { return 1 }
    return 0
}

# ----------------------------------------------------------------------------
# Island contents
# ----------------------------------------------------------------------------
# Flops and the tie-high lie in the lower row of an island, gates and
# tie-lows in the upper one. A tie cell serves at most spare_tie_fanout
# inputs, under the kit's fanout limit.
proc master {name} { [ord::get_db] findMaster $name }

set flops {}
set gates {}
set lo_loads 0
foreach {master_name count} $spare_mix {
    for {set index 0} {$index < $count} {incr index} {
        if {[[master $master_name] findMTerm SCD] ne "NULL"} {
            lappend flops $master_name
            incr lo_loads 4
        } else {
            lappend gates $master_name
            foreach mterm [[master $master_name] getMTerms] {
                if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} { incr lo_loads }
            }
        }
    }
}
# The tie-high holds the flops' resets inactive and takes gate inputs up to
# its fanout.
set hi_spare [expr {$spare_tie_fanout - [llength $flops]}]
set lo_count [expr {($lo_loads - $hi_spare + $spare_tie_fanout - 1) / $spare_tie_fanout}]
set island_rows [list [concat $flops sg13g2_tiehi] [concat $gates [lrepeat $lo_count sg13g2_tielo]]]

set island_half 0
foreach masters $island_rows {
    set width 0
    foreach master_name $masters { incr width [[master $master_name] getWidth] }
    set island_half [expr {max($island_half, $width / 2 + 4 * $site_dbu)}]
}

# ----------------------------------------------------------------------------
# Sample points and island sites
# ----------------------------------------------------------------------------
set samples {}
set sites {}
for {set index 0} {$index < [llength $row_bottoms]} {incr index $step_rows} {
    set y [lindex $row_bottoms $index]
    set y_mid [expr {$y + $row_dbu / 2}]
    set upper [lindex $row_bottoms [expr {$index + 1}]]
    foreach span [dict get $row_spans $y] {
        lassign $span left right
        for {set x [expr {$left + $step_x / 2}]} {$x < $right} {incr x $step_x} {
            if {[in_keepout $x $y [expr {$x + 1}] [expr {$y + 1}]]} continue
            lappend samples [list $x $y_mid]
            set x0 [expr {$x - $island_half}]
            set x1 [expr {$x + $island_half}]
            if {$upper eq "" || [row_span $y $x0 $x1] eq "" || [row_span $upper $x0 $x1] eq ""} continue
            if {[in_keepout $x0 $y $x1 [expr {$upper + $row_dbu}]]} continue
            lappend sites [list $x $y $upper [congested $x $y_mid]]
        }
    }
}
puts "spare cells: [llength $samples] sample points, [llength $sites] island sites"

# ----------------------------------------------------------------------------
# Island choice
# ----------------------------------------------------------------------------
# Islands start on a diamond lattice, whose cells tile the plane at the
# reach, with each point moved to the nearest site within half the reach,
# a site in a channel or pin band only where no other lies there. Sample
# points still open then get islands by greedy cover, channel sites last.
# Several lattice offsets are tried and the one with fewest islands is kept,
# the first on a tie, so the choice repeats exactly.
set reached_by {}
foreach site $sites {
    lassign $site sx sy
    set reached {}
    set index 0
    foreach sample $samples {
        lassign $sample px py
        if {abs($px - $sx) + abs($py - $sy) <= $reach} { lappend reached $index }
        incr index
    }
    lappend reached_by $reached
}

proc nearest_site {x y} {
    global sites reach
    set best -1
    set best_key ""
    set index 0
    foreach site $sites {
        lassign $site sx sy upper congested
        set distance [expr {abs($sx - $x) + abs($sy - $y)}]
        if {$distance <= $reach / 2} {
            set key [list $congested $distance]
            if {$best < 0 || [lindex $key 0] < [lindex $best_key 0] ||
                ([lindex $key 0] == [lindex $best_key 0] && [lindex $key 1] < [lindex $best_key 1])} {
                set best $index
                set best_key $key
            }
        }
        incr index
    }
    return $best
}

proc cover {offset_x offset_y} {
    global block sites samples reached_by reach
    set core [$block getCoreArea]
    set chosen {}
    set first [expr {-([$core dx] + [$core dy]) / $reach - 2}]
    set last [expr {([$core dx] + [$core dy]) / $reach + 2}]
    for {set a $first} {$a <= $last} {incr a} {
        for {set b $first} {$b <= $last} {incr b} {
            set x [expr {[$core xMin] + $offset_x + ($a + $b) * $reach}]
            set y [expr {[$core yMin] + $offset_y + ($a - $b) * $reach}]
            if {$x < [$core xMin] || $x > [$core xMax] || $y < [$core yMin] || $y > [$core yMax]} continue
            set site [nearest_site $x $y]
            if {$site >= 0 && $site ni $chosen} { lappend chosen $site }
        }
    }
    set open_samples [dict create]
    for {set index 0} {$index < [llength $samples]} {incr index} { dict set open_samples $index 1 }
    foreach site $chosen {
        foreach sample [lindex $reached_by $site] { dict unset open_samples $sample }
    }
    while {[dict size $open_samples]} {
        set best -1
        foreach allowed {0 1} {
            set best_count 0
            set site_index 0
            foreach reached $reached_by site $sites {
                if {[lindex $site 3] <= $allowed} {
                    set count 0
                    foreach sample $reached { if {[dict exists $open_samples $sample]} { incr count } }
                    if {$count > $best_count} { set best $site_index; set best_count $count }
                }
                incr site_index
            }
            if {$best >= 0} break
        }
        if {$best < 0} {
            lassign [lindex $samples [lindex [dict keys $open_samples] 0]] px py
            error "spare cells: no island site reaches ([ord::dbu_to_microns $px], [ord::dbu_to_microns $py]) um"
        }
        lappend chosen $best
        foreach sample [lindex $reached_by $best] { dict unset open_samples $sample }
    }

    # Islands whose every sample point another island reaches are dropped,
    # latest first.
    set counts [dict create]
    foreach site $chosen {
        foreach sample [lindex $reached_by $site] { dict incr counts $sample }
    }
    foreach site [lreverse $chosen] {
        set needed 0
        foreach sample [lindex $reached_by $site] {
            if {[dict get $counts $sample] == 1} { set needed 1; break }
        }
        if {$needed} continue
        foreach sample [lindex $reached_by $site] { dict incr counts $sample -1 }
        set chosen [lsearch -all -inline -not -exact $chosen $site]
    }
    return $chosen
}

set islands {}
foreach offset_x [lmap part {0 1 2 3} { expr {$part * $reach / 4}}] {
    foreach offset_y [lmap part {0 1 2 3} { expr {$part * $reach / 4}}] {
        set chosen [cover $offset_x $offset_y]
        if {![llength $islands] || [llength $chosen] < [llength $islands]} {
            set islands [lmap site $chosen { lindex $sites $site }]
        }
    }
}

# ----------------------------------------------------------------------------
# Island cells
# ----------------------------------------------------------------------------
proc tie_net {name master_name inst_x inst_y orient} {
    global block
    set tie [odb::dbInst_create $block [master $master_name] $name]
    $tie setOrient $orient
    $tie setLocation $inst_x $inst_y
    $tie setPlacementStatus FIRM
    set net [odb::dbNet_create $block ${name}_net]
    [$tie findITerm [expr {$master_name eq "sg13g2_tiehi" ? "L_HI" : "L_LO"}]] connect $net
    return $net
}

set island_number 0
set spare_count 0
set report [open $stage_dir/reports/spare_islands.txt w]
foreach island $islands {
    lassign $island sx lower upper congested
    set name_base spare_$island_number
    set rows [list $lower [lindex [row_span $lower $sx $sx] 2] $upper [lindex [row_span $upper $sx $sx] 2]]
    set placed {}
    set cell_index 0
    foreach {y orient} $rows masters $island_rows {
        set width 0
        foreach master_name $masters { incr width [[master $master_name] getWidth] }
        set x [expr {$site_dbu * (($sx - $width / 2) / $site_dbu)}]
        foreach master_name $masters {
            lappend placed [list $name_base\_$cell_index $master_name $x $y $orient]
            incr x [[master $master_name] getWidth]
            incr cell_index
        }
    }

    # Ties first, then the cells that they feed
    set hi_net ""
    set lo_nets {}
    foreach entry $placed {
        lassign $entry name master_name x y orient
        if {$master_name eq "sg13g2_tiehi"} { set hi_net [tie_net $name $master_name $x $y $orient] }
        if {$master_name eq "sg13g2_tielo"} { lappend lo_nets [tie_net $name $master_name $x $y $orient] }
    }
    set lo_load 0
    set hi_load 0
    foreach entry $placed {
        lassign $entry name master_name x y orient
        if {[string match sg13g2_tie* $master_name]} continue
        set inst [odb::dbInst_create $block [master $master_name] $name]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND}} continue
            if {[$mterm getName] eq "RESET_B"} {
                $iterm connect $hi_net
            } elseif {$master_name ni $flops && $hi_load < $hi_spare} {
                $iterm connect $hi_net
                incr hi_load
            } else {
                $iterm connect [lindex $lo_nets [expr {$lo_load / $spare_tie_fanout}]]
                incr lo_load
            }
        }
    }

    incr spare_count [llength $placed]
    puts $report [format "%-10s %9.2f %9.2f %4d cells%s" $name_base [ord::dbu_to_microns $sx] \
        [ord::dbu_to_microns [expr {$lower + $row_dbu}]] [llength $placed] [expr {$congested ? ", in a channel or pin band" : ""}]]
    incr island_number
}
close $report
puts "spare cells: $spare_count cells in $island_number islands"

# Supplies are joined before the cells are held untouchable, which global
# connection skips. The tree builder stops on a flop held untouchable, so
# only gates, ties and tie nets are held.
global_connect
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && [[$inst getMaster] findMTerm SCD] eq "NULL"} { $inst setDoNotTouch 1 }
}
foreach net [$block getNets] {
    if {[string match spare_*_net [$net getName]]} { $net setDoNotTouch 1 }
}
