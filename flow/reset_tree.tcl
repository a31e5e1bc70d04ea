# ============================================================================
# reset_tree.tcl  planned buffer tree for the core reset
# ============================================================================
# Sourced by place.tcl after global placement. The core reset (net rst_n,
# from the reset synchroniser through its test-mode bypass) reaches about
# 3,000 asynchronous reset pins across the die. Left to the electrical
# repair, it became a string of single-strength fanout buffers whose later
# stages each drove 0.2 pF, and 157 recovery checks missed by up to
# 1.25 ns at the slow corner after routing.
#
# The tree is built here from the placed sinks: they are cut by recursive
# bisection along the longer side into groups of at most the kit's fanout
# limit of 8, each group gets a buffer at its centre, and the buffers are
# grouped the same way, level by level, until one buffer is left under the
# driver. Every net of the tree therefore has at most 8 loads, spread over
# one compact region, and the number of levels is the same on every branch.

# Cut a list of {x y payload} items into groups of at most $size items.
proc reset_tree_groups {items size} {
    if {[llength $items] <= $size} { return [list $items] }
    set xs [lmap item $items { lindex $item 0 }]
    set ys [lmap item $items { lindex $item 1 }]
    set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$span_x >= $span_y ? 0 : 1}]
    set sorted [lsort -integer -index $axis $items]
    set half [expr {[llength $sorted] / 2}]
    concat [reset_tree_groups [lrange $sorted 0 [expr {$half - 1}]] $size] \
           [reset_tree_groups [lrange $sorted $half end] $size]
}

proc build_reset_tree {block net_name buffers fanout stage_dir} {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} { error "reset tree: net $net_name not found" }
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { error "reset tree: $net_name has no driving cell" }

    # Timing-driven placement leaves its own buffers on the net. They are
    # removed, by name, so that the tree starts from the bare net.
    set found {}
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue walk]
        foreach iterm [$walk getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} continue
            lappend found [$inst getName]
            set output [[$inst findITerm X] getNet]
            if {$output ne "NULL"} { lappend queue $output }
        }
    }
    if {[llength $found]} { remove_buffers {*}$found }
    puts "reset tree: [llength $found] buffers removed from $net_name"
    set net [$driver getNet]
    set cells [sta_cell_map]

    # The sinks are every input on the net: the reset pins, and any other
    # load, which is tapped like a reset pin.
    set items {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [$iterm getAvgXY] ok x y
        if {!$ok} { lassign [[$iterm getInst] getLocation] x y }
        set pin [[dict get $cells [[$iterm getInst] getName]] find_pin [[$iterm getMTerm] getName]]
        lappend items [list $x $y $pin]
    }
    set sinks [llength $items]
    if {$sinks <= $fanout} { error "reset tree: $net_name has only $sinks loads" }

    set report [open $stage_dir/reports/reset_tree.txt w]
    puts $report "reset tree of $net_name: $sinks sinks, at most $fanout loads a net, [llength $found] earlier buffers removed"
    puts $report [format "%-6s %8s %-16s %10s" level buffers cell "max span"]
    set level 0
    while {[llength $items] > 1} {
        set cell [lindex $buffers [expr {min($level, [llength $buffers] - 1)}]]
        set next {}
        set widest 0
        set index 0
        foreach group [reset_tree_groups $items $fanout] {
            set xs [lmap item $group { lindex $item 0 }]
            set ys [lmap item $group { lindex $item 1 }]
            set x [expr {([tcl::mathop::+ {*}$xs]) / [llength $group]}]
            set y [expr {([tcl::mathop::+ {*}$ys]) / [llength $group]}]
            set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
                            [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
            set widest [expr {max($widest, $span)}]
            # The tool appends a number to the names given.
            set name rsttree_${level}_$index
            set buffer [insert_buffer -buffer_cell $cell -load_pins [lmap item $group { lindex $item 2 }] \
                -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
                -buffer_name $name -net_name ${name}_net]
            if {$buffer eq ""} { error "reset tree: buffer $name was not inserted" }
            set pin [$buffer find_pin A]
            lappend next [list $x $y $pin]
            incr index
        }
        puts $report [format "%-6d %8d %-16s %10.1f" $level [llength $next] $cell [ord::dbu_to_microns $widest]]
        set items $next
        incr level
    }
    close $report
    puts "reset tree: $sinks sinks of $net_name under $level levels"
}
