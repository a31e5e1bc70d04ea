# ============================================================================
# grid_frozen.tcl  power grid and macros of a revision against its start
# ============================================================================
# A later revision keeps the macros and the power grid of the database that
# it starts from (Crediton-TCM Integration Notes, sections 11.1 and 11.2).
# This compares every special wire and via of the supply nets, on every
# layer, and every macro's master, place and orientation, of INPUT_DB with
# BASE_DB. The Metal5 straps over each SRAM are counted apart, and the base
# must have some over every macro, so that the check cannot pass on a grid
# without them. Any error ends the session with a non-zero exit.
set input_db $::env(INPUT_DB)
source flow/load.tcl
set block [ord::get_db_block]
set failures {}

proc microns {value} { ord::dbu_to_microns $value }

# Every supply shape as one line of text: net, layer or via, box
proc supply_shapes {block} {
    set shapes {}
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} continue
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} {
                    set via [$box getTechVia]
                    if {$via eq "NULL"} { set via [$box getBlockVia] }
                    set layer "via [$via getName]"
                } else {
                    set layer [[$box getTechLayer] getName]
                }
                lappend shapes [list [$net getName] $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    return $shapes
}

proc macro_table {block} {
    set macros [dict create]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        dict set macros [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    return $macros
}

proc layer_of {shape} { lindex $shape 1 }

# Metal5 supply shapes inside a macro's box
proc straps_over {shapes box} {
    set found {}
    foreach shape $shapes {
        if {[lindex $shape 1] ne "Metal5"} continue
        lassign $shape net layer x0 y0 x1 y1
        if {$x0 < [$box xMax] && [$box xMin] < $x1 && $y0 < [$box yMax] && [$box yMin] < $y1} { lappend found $shape }
    }
    return $found
}

# ----------------------------------------------------------------------------
# Both databases
# ----------------------------------------------------------------------------
set shapes [supply_shapes $block]
set macros [macro_table $block]
set macro_boxes [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { dict set macro_boxes [$inst getName] [$inst getBBox] }
}

if {![file readable $::env(BASE_DB)]} { error "grid-frozen: cannot read $::env(BASE_DB)" }
set base_db [odb::dbDatabase_create]
odb::read_db $base_db $::env(BASE_DB)
if {[$base_db getChip] eq "NULL"} { error "grid-frozen: $::env(BASE_DB) holds no design" }
set base_block [[$base_db getChip] getBlock]
set base_shapes [supply_shapes $base_block]
set base_macros [macro_table $base_block]
puts "grid-frozen: $input_db against $::env(BASE_DB)"

if {![llength $base_shapes]} { error "grid-frozen: the base database has no supply wires" }
if {![dict size $base_macros]} { error "grid-frozen: the base database has no macro" }

# ----------------------------------------------------------------------------
# Supply shapes by layer
# ----------------------------------------------------------------------------
set base_set [dict create]
foreach shape $base_shapes { dict incr base_set $shape }
set new_set [dict create]
foreach shape $shapes { dict incr new_set $shape }
# Compared as counts, in case a shape is drawn twice
proc fewer {from than} {
    set found {}
    dict for {shape count} $from {
        set other [expr {[dict exists $than $shape] ? [dict get $than $shape] : 0}]
        for {set i $other} {$i < $count} {incr i} { lappend found $shape }
    }
    return $found
}
set missing [fewer $base_set $new_set]
set added [fewer $new_set $base_set]

set layers [lsort -unique [concat [lmap shape $base_shapes { layer_of $shape }] [lmap shape $shapes { layer_of $shape }]]]
puts [format "%-28s %8s %8s %8s %8s" layer base revision missing added]
foreach layer $layers {
    set count_base [llength [lsearch -all -index 1 -exact $base_shapes $layer]]
    set count_new [llength [lsearch -all -index 1 -exact $shapes $layer]]
    set count_missing [llength [lsearch -all -index 1 -exact $missing $layer]]
    set count_added [llength [lsearch -all -index 1 -exact $added $layer]]
    puts [format "%-28s %8d %8d %8d %8d" $layer $count_base $count_new $count_missing $count_added]
}
foreach shape [lrange $missing 0 9] {
    lassign $shape net layer x0 y0 x1 y1
    lappend failures [format "supply: %s %s (%.2f %.2f) (%.2f %.2f) is gone" $net $layer \
        [microns $x0] [microns $y0] [microns $x1] [microns $y1]]
}
foreach shape [lrange $added 0 9] {
    lassign $shape net layer x0 y0 x1 y1
    lappend failures [format "supply: %s %s (%.2f %.2f) (%.2f %.2f) is new" $net $layer \
        [microns $x0] [microns $y0] [microns $x1] [microns $y1]]
}
if {[llength $missing] + [llength $added] > 20} {
    lappend failures "supply: [llength $missing] shapes gone and [llength $added] new in all"
}

# ----------------------------------------------------------------------------
# Metal5 straps over the SRAMs
# ----------------------------------------------------------------------------
foreach name [lsort [dict keys $base_macros]] {
    set box [[$base_block findInst $name] getBBox]
    set before [straps_over $base_shapes $box]
    set after [expr {[dict exists $macro_boxes $name] ? [straps_over $shapes [dict get $macro_boxes $name]] : {}}]
    set kept [llength [lmap shape $before { expr {[dict exists $new_set $shape] ? $shape : [continue]} }]]
    puts [format "grid-frozen: %-16s Metal5 straps over it: %d in the base, %d in the revision, %d of them unchanged" \
        $name [llength $before] [llength $after] $kept]
    if {![llength $before]} { lappend failures "$name: the base has no Metal5 strap over it" }
    if {$kept != [llength $before] || [llength $after] != [llength $before]} {
        lappend failures "$name: Metal5 straps over it changed"
    }
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
dict for {name entry} $base_macros {
    if {![dict exists $macros $name]} {
        lappend failures "macro $name is gone"
    } elseif {[dict get $macros $name] ne $entry} {
        lappend failures "macro $name: $entry -> [dict get $macros $name]"
    }
}
dict for {name entry} $macros {
    if {![dict exists $base_macros $name]} { lappend failures "macro $name is new" }
}
puts "grid-frozen: [llength $base_shapes] supply shapes and [dict size $base_macros] macros in the base,\
    [llength $shapes] and [dict size $macros] in the revision"

foreach failure $failures { puts "FAIL $failure" }
if {[llength $failures]} {
    puts "GRID FROZEN FAIL ([llength $failures])"
    exit 1
}
puts "GRID FROZEN PASS"
