# ============================================================================
# spare_cells.tcl  spare-cell islands, reach and use
# ============================================================================
# MAX_DISTANCE overrides the reach in um, and USED_LIMIT sets how many spare
# cells may be used (no limit when empty).
set max_distance [expr {[info exists ::env(MAX_DISTANCE)] && $::env(MAX_DISTANCE) ne "" ? $::env(MAX_DISTANCE) : 200.0}]
set used_limit   [expr {[info exists ::env(USED_LIMIT)] ? $::env(USED_LIMIT) : ""}]
set report_file  $::env(REPORT)

set input_db $::env(INPUT_DB)
source flow/load.tcl
set block [ord::get_db_block]
set failures {}
set start [clock milliseconds]

proc microns {value} { expr {[ord::dbu_to_microns $value]} }

# ----------------------------------------------------------------------------
# Spare cells and the logic they serve
# ----------------------------------------------------------------------------
# Only plain core cells need a spare nearby. Fillers, decaps, taps, antenna
# diodes and macros are left out by their LEF class.
set tie_masters {sg13g2_tiehi sg13g2_tielo}
set spares {}
set cells {}
set misnamed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[regexp {^spare_(\d+)_(\d+)$} $name -> island]} {
        lappend spares [list $name $island $master $x $y $inst]
        lappend island_cells($island) $name
        lappend island_masters($island) $master
        if {![info exists island_box($island)]} {
            set island_box($island) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        } else {
            lassign $island_box($island) left bottom right top
            set island_box($island) [list [expr {min($left, [$box xMin])}] [expr {min($bottom, [$box yMin])}] \
                [expr {max($right, [$box xMax])}] [expr {max($top, [$box yMax])}]]
        }
        # The database holds DEF FIXED as FIRM
        if {![$inst isFixed]} {
            lappend failures "$name: placement status [$inst getPlacementStatus], spare cells must be fixed"
        }
        continue
    }
    if {[string match spare_* $name]} { lappend misnamed $name }
    if {[[$inst getMaster] getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} { continue }
    lappend cells [list $name $master $x $y]
}
if {[llength $misnamed]} {
    lappend failures "[llength $misnamed] instances named spare_ without island and index, first [lindex $misnamed 0]"
}
set islands [lsort -integer [array names island_cells]]
puts "spare-cells: $input_db"
puts "spare-cells: [llength $spares] spare cells in [llength $islands] islands, [llength $cells] logic cells"

# ----------------------------------------------------------------------------
# Use of each spare cell
# ----------------------------------------------------------------------------
# A spare is used when an output drives a load or an input leaves its tie
# net. The island's own tie cells drive spare inputs, so a tie cell is used
# only when its net reaches a pin outside the spares.
proc tie_net {net} {
    global tie_masters tie_nets
    if {![info exists tie_nets($net)]} {
        set tie_nets($net) 0
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getIoType] eq "OUTPUT" && [[[$iterm getInst] getMaster] getName] in $tie_masters} {
                set tie_nets($net) 1
            }
        }
    }
    return $tie_nets($net)
}

proc net_loads {net driver} {
    set loads [lmap iterm [$net getITerms] {
        expr {$iterm ne $driver && [[$iterm getMTerm] getIoType] ne "OUTPUT" ? [[$iterm getInst] getName] : [continue]}
    }]
    concat $loads [lmap bterm [$net getBTerms] { $bterm getName }]
}

set open_inputs {}
foreach spare $spares {
    lassign $spare name island master x y inst
    set reasons {}
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} { continue }
        set net [$iterm getNet]
        set pin [$mterm getName]
        if {[$mterm getIoType] eq "INPUT"} {
            if {$net eq "NULL"} {
                lappend open_inputs $name/$pin
                lappend open_pins($name) $pin
            } elseif {![tie_net $net]} {
                lappend reasons "$pin on [$net getName]"
            }
        } elseif {$net ne "NULL"} {
            set loads [net_loads $net $iterm]
            if {$master in $tie_masters} {
                set loads [lmap load $loads { expr {[regexp {^spare_\d+_\d+$} $load] ? [continue] : $load} }]
            }
            if {[llength $loads]} { lappend reasons "$pin drives [lindex $loads 0]" }
        }
    }
    set use($name) $reasons
    if {[llength $reasons]} { lappend island_used($island) $name }
}
if {[llength $open_inputs]} {
    lappend failures "[llength $open_inputs] spare cell inputs open, first [lindex $open_inputs 0]"
}
set used [llength [lmap spare $spares { expr {[llength $use([lindex $spare 0])] ? 1 : [continue]} }]]

# ----------------------------------------------------------------------------
# Distance to the nearest spare cell
# ----------------------------------------------------------------------------
# Spare centres are kept in square buckets about half the island pitch wide.
# The search widens ring by ring and stops once the next ring lies farther
# away than the nearest spare found.
set die [$block getDieArea]
if {[llength $islands]} {
    set pitch [expr {sqrt(double([$die dx]) * [$die dy] / [llength $islands])}]
    set bucket [expr {max(int($pitch / 2), [ord::microns_to_dbu 10.0])}]
}
foreach spare $spares {
    lassign $spare name island master x y
    lappend buckets([expr {$x / $bucket}],[expr {$y / $bucket}]) [list $x $y $name]
}

proc nearest_spare {x y} {
    global buckets bucket die
    set column [expr {$x / $bucket}]
    set row [expr {$y / $bucket}]
    set last_ring [expr {max([$die dx], [$die dy]) / $bucket + 1}]
    set best -1
    set found {}
    for {set ring 0} {$ring <= $last_ring} {incr ring} {
        if {$best >= 0 && $best <= ($ring - 1) * $bucket} { break }
        set keys {}
        for {set c [expr {$column - $ring}]} {$c <= $column + $ring} {incr c} {
            lappend keys $c,[expr {$row - $ring}]
            if {$ring} { lappend keys $c,[expr {$row + $ring}] }
        }
        for {set r [expr {$row - $ring + 1}]} {$r < $row + $ring} {incr r} {
            lappend keys [expr {$column - $ring}],$r [expr {$column + $ring}],$r
        }
        foreach key $keys {
            if {![info exists buckets($key)]} { continue }
            foreach entry $buckets($key) {
                lassign $entry spare_x spare_y spare
                set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
                if {$best < 0 || $distance < $best} {
                    set best $distance
                    set found $spare
                }
            }
        }
    }
    list $best $found
}

set distances {}
if {[llength $spares]} {
    foreach cell $cells {
        lassign $cell name master x y
        lassign [nearest_spare $x $y] distance spare
        lappend distances [list [microns $distance] $name $master [microns $x] [microns $y] $spare]
    }
}
set distances [lsort -real -decreasing -index 0 $distances]

# Histogram in quarters of the limit, up to twice the limit
set bin [expr {$max_distance / 4.0}]
set bins [lrepeat 9 0]
foreach entry $distances {
    set index [expr {min(int([lindex $entry 0] / $bin), 8)}]
    lset bins $index [expr {[lindex $bins $index] + 1}]
}

proc quantile {sorted fraction} {
    set count [llength $sorted]
    lindex $sorted [expr {min($count - 1, int(floor((1.0 - $fraction) * $count)))}] 0
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
file mkdir [file dirname $report_file]
set report [open $report_file w]
puts $report "# Spare-cell islands of $input_db, written by checks/spare_cells.tcl"
puts $report [format "# Reach limit %.1f um, used limit %s" $max_distance [expr {$used_limit eq "" ? "none" : $used_limit}]]

puts $report "\nIslands, um"
puts $report [format "%-7s %6s %6s %-33s %-17s  %s" island cells used "box" "centre" masters]
foreach island $islands {
    lassign $island_box($island) left bottom right top
    set counts [dict create]
    foreach master [lsort $island_masters($island)] { dict incr counts $master }
    set masters [join [lmap {master count} $counts { string cat $count " " $master }] ", "]
    set box [format "%.2f %.2f %.2f %.2f" [microns $left] [microns $bottom] [microns $right] [microns $top]]
    set centre [format "%.2f %.2f" [microns [expr {($left + $right) / 2}]] [microns [expr {($bottom + $top) / 2}]]]
    set count_used [expr {[info exists island_used($island)] ? [llength $island_used($island)] : 0}]
    puts $report [format "%-7s %6d %6d %-33s %-17s  %s" $island [llength $island_cells($island)] $count_used \
        $box $centre $masters]
}

puts $report "\nSpare cells"
puts $report [format "%-16s %-18s %10s %10s %-7s  %s" cell master x y status use]
foreach spare [lsort -dictionary -index 0 $spares] {
    lassign $spare name island master x y inst
    set state [expr {[llength $use($name)] ? "used: [join $use($name) {, }]" : "unused"}]
    if {[info exists open_pins($name)]} { append state ", open [join $open_pins($name) {, }]" }
    puts $report [format "%-16s %-18s %10.2f %10.2f %-7s  %s" $name $master [microns $x] [microns $y] \
        [$inst getPlacementStatus] $state]
}

puts $report "\nDistance from each logic cell centre to the nearest spare cell centre, Manhattan, um"
for {set index 0} {$index < 9} {incr index} {
    set range [expr {$index < 8 ? [format "%6.1f to %6.1f" [expr {$index * $bin}] [expr {($index + 1) * $bin}]] \
        : [format "%6.1f and over " [expr {$index * $bin}]]}]
    puts $report [format "  %-16s %7d" $range [lindex $bins $index]]
}
if {[llength $distances]} {
    foreach fraction {0.5 0.9 0.99 1.0} {
        puts $report [format "  quantile %-6s %7.1f" $fraction [quantile $distances $fraction]]
    }
}

puts $report "\nFarthest logic cells"
puts $report [format "%10s  %-40s %-18s %10s %10s  %s" distance cell master x y "nearest spare"]
foreach entry [lrange $distances 0 19] {
    puts $report [format "%10.2f  %-40s %-18s %10.2f %10.2f  %s" {*}$entry]
}
close $report

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
foreach island $islands {
    if {![info exists island_used($island)]} { continue }
    set count_used [llength $island_used($island)]
    puts [format "spare-cells: island %s: %d cells, %d unused, %d used (%s)" $island \
        [llength $island_cells($island)] [expr {[llength $island_cells($island)] - $count_used}] $count_used \
        [join $island_used($island) ", "]]
}
if {![llength $spares]} {
    lappend failures "no spare cells (instances named spare_ISLAND_INDEX)"
} elseif {[llength $distances]} {
    lassign [lindex $distances 0] worst name master x y spare
    puts [format "spare-cells: distance to the nearest spare: median %.1f um, 90%% %.1f um, 99%% %.1f um" \
        [quantile $distances 0.5] [quantile $distances 0.9] [quantile $distances 0.99]]
    puts [format "spare-cells: worst %.1f um at %s (%s, %.2f %.2f), nearest %s" $worst $name $master $x $y $spare]
    if {$worst > $max_distance} {
        set over [llength [lmap entry $distances { expr {[lindex $entry 0] > $max_distance ? 1 : [continue]} }]]
        lappend failures [format "%d logic cells farther than %.1f um from a spare cell, worst %.1f um at %s" \
            $over $max_distance $worst $name]
    }
}
puts "spare-cells: [llength $spares] spare cells, [expr {[llength $spares] - $used}] unused, $used used"
if {$used_limit ne "" && $used > $used_limit} {
    lappend failures "$used spare cells used, limit $used_limit"
}
puts [format "spare-cells: report %s, %.1f s after loading" $report_file [expr {([clock milliseconds] - $start) / 1000.0}]]

foreach failure $failures { puts "spare-cells: FAIL $failure" }
if {[llength $failures]} {
    puts "SPARE CELLS FAIL"
    exit 1
}
puts "SPARE CELLS PASS"
