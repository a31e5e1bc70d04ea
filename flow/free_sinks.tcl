# ============================================================================
# free_sinks.tcl  free sinks on the gated BMU clock leaves
# ============================================================================
# Lists, for each clock gate of the BMU, the leaf nets below it with fewer
# loads than the fanout limit, nearest the tone channel first. Exits 1 when
# a gate has none. FANOUT_LIMIT overrides the kit's 8, to see the check fail.
set input_db $::env(INPUT_DB)
source flow/load.tcl
set block [ord::get_db_block]
set limit [expr {[info exists ::env(FANOUT_LIMIT)] && $::env(FANOUT_LIMIT) ne "" ? $::env(FANOUT_LIMIT) : 8}]

# ----------------------------------------------------------------------------
# Tone channel
# ----------------------------------------------------------------------------
set rxmap [[$block findInst u_rxmap.u_macro] getBBox]
set delay [[$block findInst u_delay.u_macro] getBBox]
set channel_x [expr {([$rxmap xMin] + [$delay xMax]) / 2}]
set channel_y [expr {([$rxmap yMax] + [$delay yMin]) / 2}]

# ----------------------------------------------------------------------------
# Leaves below each BMU gate
# ----------------------------------------------------------------------------
set failures 0
set gates [lmap inst [$block getInsts] {
    expr {[regexp {^u_rx_bmu\.u_\w+_gate\.} [$inst getName]] && [[$inst getMaster] getName] eq "sg13g2_slgcp_1" ? $inst : [continue]}
}]
if {![llength $gates]} { error "free_sinks: no BMU clock gates found" }

foreach gate [lsort -command {apply {{a b} { string compare [$a getName] [$b getName] }}} $gates] {
    set leaves {}
    set queue [list [[$gate findITerm GCLK] getNet]]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        set sinks 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} {
                lappend queue [[$inst findITerm X] getNet]
            } else {
                incr sinks
            }
        }
        if {$sinks} {
            set driver [lindex [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0]
            lassign [[$driver getInst] getLocation] x y
            set distance [ord::dbu_to_microns [expr {abs($x - $channel_x) + abs($y - $channel_y)}]]
            lappend leaves [list [$net getName] $sinks [expr {$limit - $sinks}] $distance [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
        }
    }
    set free [lmap leaf $leaves { expr {[lindex $leaf 2] > 0 ? $leaf : [continue]} }]
    puts [format "%-36s %3d leaves, %3d with a free sink" [$gate getName] [llength $leaves] [llength $free]]
    foreach leaf [lrange [lsort -real -index 3 $free] 0 2] {
        puts [format "    %-40s %2d loads %2d free  %7.1f um from the tone channel at %.1f %.1f" {*}$leaf]
    }
    if {![llength $free]} { incr failures }
}

if {$failures} {
    puts "free_sinks: FAIL, $failures BMU gates without a free sink"
    exit 1
}
puts "free_sinks: PASS"
