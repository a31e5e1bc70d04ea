# ============================================================================
# congestion_map.tcl  global-route demand and capacity per gcell
# ============================================================================
source flow/settings.tcl
set_thread_count $::env(NUM_THREADS)
set input_db $::env(INPUT_DB)
set output $::env(OUTPUT)
read_db $input_db
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# ----------------------------------------------------------------------------
# Gcell grid and layers
# ----------------------------------------------------------------------------
# The last gcell of a row or column reaches the die edge, as in the router.
set gcell_grid [$block getGCellGrid]
if {$gcell_grid eq "NULL"} { error "congestion_map: $input_db has no gcell grid" }
set die [$block getDieArea]
set edges(x) [concat [$gcell_grid getGridX] [$die xMax]]
set edges(y) [concat [$gcell_grid getGridY] [$die yMax]]
set count(x) [expr {[llength $edges(x)] - 1}]
set count(y) [expr {[llength $edges(y)] - 1}]
set gcell_size [expr {[lindex $edges(x) 1] - [lindex $edges(x) 0]}]
if {$count(x) < 2 || $count(y) < 2} { error "congestion_map: gcell grid of $count(x) x $count(y)" }

foreach name [list $routing_layer_min $routing_layer_max] {
    if {[$tech findLayer $name] eq "NULL"} { error "congestion_map: no layer $name in $input_db" }
}
set layers {}
set level_min [[$tech findLayer $routing_layer_min] getRoutingLevel]
set level_max [[$tech findLayer $routing_layer_max] getRoutingLevel]
for {set level $level_min} {$level <= $level_max} {incr level} {
    set layer [$tech findRoutingLayer $level]
    if {$layer eq "NULL"} { error "congestion_map: no routing layer at level $level" }
    set name [$layer getName]
    lappend layers $name
    set tech_layer($name) $layer
    if {[$layer getDirection] eq "HORIZONTAL"} {
        set along($name) x
        set across($name) y
    } else {
        set along($name) y
        set across($name) x
    }
    set track_grid [$block findTrackGrid $layer]
    if {$track_grid eq "NULL"} { error "congestion_map: no tracks on $name" }
    set tracks($name) [expr {$across($name) eq "y" ? [$track_grid getGridY] : [$track_grid getGridX]}]
    if {![llength $tracks($name)]} { error "congestion_map: no $across($name) tracks on $name" }
    set adjustment($name) 0.0
}
foreach {name value} $layer_adjustment { set adjustment($name) $value }

# ----------------------------------------------------------------------------
# Demand from the routing guides
# ----------------------------------------------------------------------------
# A guide covers the gcells from one end of its segment to the other. Each
# pair of neighbouring gcells along the layer is one edge of the router,
# counted on the west or south gcell of the pair, which is also where the
# router's congestion report puts it. A guide of one gcell is a via or a pin
# access and uses no edge.
proc gcell_index {axis position} {
    global edges count
    set index [expr {[lsearch -bisect -integer $edges($axis) $position]}]
    return [expr {min(max($index, 0), $count($axis) - 1)}]
}

set guide_count 0
foreach name $layers { set guides($name) 0 }
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    foreach guide [$net getGuides] {
        incr guide_count
        set name [[$guide getLayer] getName]
        if {![info exists tech_layer($name)]} continue
        incr guides($name)
        set box [$guide getBox]
        set x0 [gcell_index x [$box xMin]]
        set x1 [gcell_index x [expr {[$box xMax] - 1}]]
        set y0 [gcell_index y [$box yMin]]
        set y1 [gcell_index y [expr {[$box yMax] - 1}]]
        if {$along($name) eq "x"} { incr x1 -1 } else { incr y1 -1 }
        for {set x $x0} {$x <= $x1} {incr x} {
            for {set y $y0} {$y <= $y1} {incr y} {
                incr demand($name,$x,$y)
            }
        }
    }
}
if {!$guide_count} { error "congestion_map: no routing guides in $input_db, global_route has not run" }
foreach name $layers {
    if {!$guides($name)} { error "congestion_map: no routing guides on $name" }
}

# ----------------------------------------------------------------------------
# Blocked tracks
# ----------------------------------------------------------------------------
# A shape blocks the tracks whose centre lines it covers, on every edge whose
# gcell boundary it crosses. The shapes are the bounding box of each macro's
# obstructions on a layer, as the router takes them, the routing blockages,
# and the supply wires and vias. Placement blockages leave the routing layers
# free.
proc block_tracks {name xmin ymin xmax ymax} {
    global along across edges count blocked
    set low(x) $xmin
    set low(y) $ymin
    set high(x) $xmax
    set high(y) $ymax
    set axis $along($name)
    set side $across($name)
    set last [expr {min([gcell_index $axis $high($axis)], $count($axis) - 2)}]
    for {set cell [gcell_index $axis $low($axis)]} {$cell <= $last} {incr cell} {
        set crossing [lindex $edges($axis) [expr {$cell + 1}]]
        if {$crossing <= $low($axis) || $crossing >= $high($axis)} continue
        for {set row [gcell_index $side $low($side)]} {$row <= [gcell_index $side $high($side)]} {incr row} {
            set key [expr {$side eq "y" ? "$name,$cell,$row" : "$name,$row,$cell"}]
            lappend blocked($key) [list $low($side) $high($side)]
        }
    }
}

foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set bbox [$inst getBBox]
    lappend macros [list [$inst getName] [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]
    array unset extent
    set top_level 0
    foreach obstruction [$master getObstructions] {
        set layer [$obstruction getTechLayer]
        if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} continue
        set top_level [expr {max($top_level, [$layer getRoutingLevel])}]
        set shape [list [$obstruction xMin] [$obstruction yMin] [$obstruction xMax] [$obstruction yMax]]
        foreach name [list [$layer getName] all] {
            if {[info exists extent($name)]} {
                set shape [lmap old $extent($name) new $shape function {min min max max} { expr "${function}($old, $new)" }]
            }
            set extent($name) $shape
        }
    }
    if {![info exists extent(all)]} continue

    # The router keeps no capacity on the layers above a macro, although the
    # SRAMs have no Metal5 obstruction, so those layers take its whole extent.
    foreach name $layers {
        if {[$tech_layer($name) getRoutingLevel] > $top_level} { set extent($name) $extent(all) }
    }
    unset extent(all)
    set width [$master getWidth]
    set height [$master getHeight]
    set orient [$inst getOrient]
    if {$orient ni {R0 MX MY R180}} { error "congestion_map: [$inst getName] in $orient" }
    foreach {name shape} [array get extent] {
        if {![info exists tech_layer($name)]} continue
        lassign $shape xmin ymin xmax ymax
        if {$orient in {MY R180}} { lassign [list [expr {$width - $xmax}] [expr {$width - $xmin}]] xmin xmax }
        if {$orient in {MX R180}} { lassign [list [expr {$height - $ymax}] [expr {$height - $ymin}]] ymin ymax }
        block_tracks $name [expr {[$bbox xMin] + $xmin}] [expr {[$bbox yMin] + $ymin}] \
            [expr {[$bbox xMin] + $xmax}] [expr {[$bbox yMin] + $ymax}]
    }
}

foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    set name [[$box getTechLayer] getName]
    if {![info exists tech_layer($name)]} continue
    block_tracks $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {![$sbox isVia]} {
                set name [[$sbox getTechLayer] getName]
                if {[info exists tech_layer($name)]} {
                    block_tracks $name [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]
                }
                continue
            }
            set via [$sbox getBlockVia]
            if {$via eq "NULL"} { set via [$sbox getTechVia] }
            lassign [$sbox getViaXY] via_x via_y
            foreach box [$via getBoxes] {
                set name [[$box getTechLayer] getName]
                if {![info exists tech_layer($name)]} continue
                block_tracks $name [expr {$via_x + [$box xMin]}] [expr {$via_y + [$box yMin]}] \
                    [expr {$via_x + [$box xMax]}] [expr {$via_y + [$box yMax]}]
            }
        }
    }
}

# ----------------------------------------------------------------------------
# Capacity and CSV
# ----------------------------------------------------------------------------
# Capacity is the free tracks less the layer adjustment, rounded down as in
# the router.
proc track_count {name lower upper} {
    global tracks
    expr {[lsearch -bisect -integer $tracks($name) $upper] - [lsearch -bisect -integer $tracks($name) [expr {$lower - 1}]]}
}

proc micron {value} { format %.2f [ord::dbu_to_microns $value] }
set corner(x) [lmap edge $edges(x) { micron $edge }]
set corner(y) [lmap edge $edges(y) { micron $edge }]

file mkdir [file dirname $output]
set csv [open $output.partial w]
puts $csv "# Generated by flow/congestion_map.tcl from $input_db"
puts $csv "# gcell [micron $gcell_size]"
foreach name $layers {
    puts $csv "# layer $name [string tolower [$tech_layer($name) getDirection]] adjustment $adjustment($name)"
}
foreach macro $macros {
    lassign $macro inst_name xmin ymin xmax ymax
    puts $csv "# macro $inst_name [micron $xmin] [micron $ymin] [micron $xmax] [micron $ymax]"
}

# Islands of spare cells, as the box of each island's cells
set islands [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^spare_(\d+)_\d+$} [$inst getName] -> island]} continue
    set box [$inst getBBox]
    if {[dict exists $islands $island]} {
        lassign [dict get $islands $island] xmin ymin xmax ymax
        dict set islands $island [list [expr {min($xmin, [$box xMin])}] [expr {min($ymin, [$box yMin])}] \
            [expr {max($xmax, [$box xMax])}] [expr {max($ymax, [$box yMax])}]]
    } else {
        dict set islands $island [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
dict for {island box} $islands {
    lassign $box xmin ymin xmax ymax
    puts $csv "# spare spare_$island [micron $xmin] [micron $ymin] [micron $xmax] [micron $ymax]"
}
puts $csv "x0,y0,x1,y1,layer,demand,capacity"

set cells {}
foreach name $layers {
    set side $across($name)
    set total($name,demand) 0
    set total($name,capacity) 0
    set total($name,overflow) 0
    set total($name,worst) 0
    for {set row 0} {$row < $count($side)} {incr row} {
        set row_low [lindex $edges($side) $row]
        set row_high [expr {[lindex $edges($side) [expr {$row + 1}]] - 1}]
        set row_tracks($row) [track_count $name $row_low $row_high]
    }
    for {set x 0} {$x < $count(x)} {incr x} {
        for {set y 0} {$y < $count(y)} {incr y} {
            set row [expr {$side eq "y" ? $y : $x}]
            set free $row_tracks($row)
            if {[info exists blocked($name,$x,$y)]} {
                set row_low [lindex $edges($side) $row]
                set row_high [expr {[lindex $edges($side) [expr {$row + 1}]] - 1}]
                set covered [expr {$row_low - 1}]
                foreach span [lsort -integer -index 0 $blocked($name,$x,$y)] {
                    lassign $span lower upper
                    set lower [expr {max($lower, $covered + 1, $row_low)}]
                    set upper [expr {min($upper, $row_high)}]
                    if {$upper < $lower} continue
                    incr free -[track_count $name $lower $upper]
                    set covered $upper
                }
            }
            set capacity [expr {int(floor($free * (1.0 - $adjustment($name))))}]
            set used [expr {[info exists demand($name,$x,$y)] ? $demand($name,$x,$y) : 0}]
            set overflow [expr {max($used - $capacity, 0)}]
            incr total($name,demand) $used
            incr total($name,capacity) $capacity
            incr total($name,overflow) $overflow
            set total($name,worst) [expr {max($total($name,worst), $overflow)}]
            if {$used > 0} { lappend cells [list [expr {$used - $capacity}] $used $capacity $name $x $y] }
            puts $csv [join [list [lindex $corner(x) $x] [lindex $corner(y) $y] \
                [lindex $corner(x) [expr {$x + 1}]] [lindex $corner(y) [expr {$y + 1}]] $name $used $capacity] ,]
        }
    }
}
close $csv
file rename -force $output.partial $output

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------
puts "congestion_map: $guide_count guides, gcells of [micron $gcell_size] um, $count(x) x $count(y)"
puts [format "%-8s %10s %10s %9s %10s %9s" layer capacity demand "usage %" overflow "max edge"]
set sum_capacity 0
set sum_demand 0
set sum_overflow 0
foreach name $layers {
    puts [format "%-8s %10d %10d %9.2f %10d %9d" $name $total($name,capacity) $total($name,demand) \
        [expr {100.0 * $total($name,demand) / max($total($name,capacity), 1)}] $total($name,overflow) $total($name,worst)]
    incr sum_capacity $total($name,capacity)
    incr sum_demand $total($name,demand)
    incr sum_overflow $total($name,overflow)
}
puts [format "%-8s %10d %10d %9.2f %10d" total $sum_capacity $sum_demand \
    [expr {100.0 * $sum_demand / max($sum_capacity, 1)}] $sum_overflow]

puts "\nfullest gcells, by demand less capacity"
puts [format "%-8s %-34s %7s %9s" layer "gcell, um" demand capacity]
foreach cell [lrange [lsort -integer -decreasing -index 0 [lsort -integer -decreasing -index 1 $cells]] 0 9] {
    lassign $cell margin used capacity name x y
    set box "([lindex $corner(x) $x], [lindex $corner(y) $y])\
        ([lindex $corner(x) [expr {$x + 1}]], [lindex $corner(y) [expr {$y + 1}]])"
    puts [format "%-8s %-34s %7d %9d" $name $box $used $capacity]
}
puts "congestion_map: wrote $output"
