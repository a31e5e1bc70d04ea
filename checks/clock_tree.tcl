# ============================================================================
# clock_tree.tcl  clock insertion, skew and SRAM clock advance
# ============================================================================
# ADVANCE_LIMIT overrides the upper bound on the SRAM clock advance, and
# SLEW_LIMIT the clock pin slew limit, to see the check fail.
set advance_limit [expr {[info exists ::env(ADVANCE_LIMIT)] && $::env(ADVANCE_LIMIT) ne "" ? $::env(ADVANCE_LIMIT) : 0.65}]
set slew_limit    [expr {[info exists ::env(SLEW_LIMIT)] && $::env(SLEW_LIMIT) ne "" ? $::env(SLEW_LIMIT) : 0.150}]

source checks/layout_load.tcl
puts "parasitics     $parasitics"
puts [format "advance limit  %.3f ns" $advance_limit]

# ----------------------------------------------------------------------------
# Sinks
# ----------------------------------------------------------------------------
# The clock and its late arrival at a pin from the rising clock edge, read
# from the timer's report. A pin that no clock reaches gives an empty list.
proc clock_arrival {pin corner} {
    sta::redirect_string_begin
    report_arrival -scene $corner -digits 4 $pin
    set text [sta::redirect_string_end]
    set found {}
    foreach line [split [string trim $text] \n] {
        if {[regexp {^\((\S+) \^\) r [-0-9.]+:([-0-9.]+) f \S+$} $line -> clock arrival]} {
            set found [list $clock $arrival]
        } elseif {![regexp {^(\(\S+ [v^]\) )?r \S+ f \S+$} $line]} {
            error "clock_tree: [get_full_name $pin]: arrival line not understood: $line"
        }
    }
    return $found
}

set macros [lmap cell [get_cells *.u_macro] { expr {[get_property $cell ref_name] in $sram_masters ? $cell : [continue]} }]
set sram_pins [get_pins -of_objects $macros -filter "lib_pin_name == A_CLK"]
set gate_pins [get_pins -of_objects [get_cells -filter "ref_name =~ sg13g2_*lgcp_*" *] -filter "lib_pin_name == CLK"]
set sink_kind [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] { dict set sink_kind [get_full_name $pin] registers }
foreach pin $gate_pins { dict set sink_kind [get_full_name $pin] gates }
foreach pin $sram_pins { dict set sink_kind [get_full_name $pin] srams }

set srams [lmap pin $sram_pins { get_full_name [get_cells -of_objects $pin] }]
puts "srams          [llength $srams] instances"
if {[llength $srams] != 8} { lappend failures "[llength $srams] SRAM clock pins found, 8 expected" }

# Spare flops whose clock pin is tied carry no clock and are no sinks.
set unclocked {}
set sink_pins {}
foreach pin [concat [all_registers -edge_triggered -clock_pins] $gate_pins] {
    if {[string match spare_* [get_full_name $pin]] && ![llength [get_property $pin clocks]]} continue
    lappend sink_pins $pin
}
foreach corner {slow fast} {
    foreach pin $sink_pins {
        set name [get_full_name $pin]
        set found [clock_arrival $pin $corner]
        if {![llength $found]} {
            lappend unclocked "$name ($corner)"
            continue
        }
        lassign $found clock arrival
        set arrivals($name,$corner) $arrival
        lappend sinks($clock,$corner,[dict get $sink_kind $name]) $arrival
    }
}
if {[llength $unclocked]} {
    lappend failures "[llength $unclocked] clock arrivals missing, first [lindex $unclocked 0]"
}

# ----------------------------------------------------------------------------
# Insertion delay and skew
# ----------------------------------------------------------------------------
puts "\ninsertion delay, late arrival, ns"
puts [format "%-9s %-6s %-10s %6s %8s %8s %8s" clock corner sinks count min mean max]
foreach clock {core_clk apb_clk} {
    foreach corner {slow fast} {
        foreach kind {registers gates srams} {
            if {![info exists sinks($clock,$corner,$kind)]} {
                puts [format "%-9s %-6s %-10s %6d" $clock $corner $kind 0]
                continue
            }
            set values $sinks($clock,$corner,$kind)
            puts [format "%-9s %-6s %-10s %6d %8.3f %8.3f %8.3f" $clock $corner $kind [llength $values] \
                [tcl::mathfunc::min {*}$values] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
                [tcl::mathfunc::max {*}$values]]
        }
        if {![info exists sinks($clock,$corner,registers)]} {
            lappend failures "$clock $corner: no register sinks"
        }
    }
}

puts "\nskew over the register sinks, ns"
puts [format "%-9s %-6s %10s %12s" clock corner registers "with srams"]
foreach clock {core_clk apb_clk} {
    foreach corner {slow fast} {
        if {![info exists sinks($clock,$corner,registers)]} continue
        set values $sinks($clock,$corner,registers)
        set skew [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
        if {[info exists sinks($clock,$corner,srams)]} { lappend values {*}$sinks($clock,$corner,srams) }
        set with_srams [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
        puts [format "%-9s %-6s %10.3f %12.3f" $clock $corner $skew $with_srams]
    }
}

# ----------------------------------------------------------------------------
# Clock pin slew
# ----------------------------------------------------------------------------
# The late slew stands for the slow corner and the early one for the fast
# corner. The sign-off limit of 150 ps is set at the typical corner, which
# lies between them, so a fast-corner slew over it fails here and the slow
# figures are reported.
puts [format "\nslew at the clock pins, ns, limit %.3f" $slew_limit]
puts [format "%-6s %6s %8s %-12s %s" corner pins max "over limit" "worst pin"]
# The timer lists the SRAM clock pins among the register clock pins too, so
# each pin is taken once (run 011 found run 009's count of 7 to hold three
# SRAM pins twice).
set clock_sink_pins {}
set seen [dict create]
foreach pin [concat $sink_pins $sram_pins] {
    if {[dict exists $seen [get_full_name $pin]]} continue
    dict set seen [get_full_name $pin] 1
    lappend clock_sink_pins $pin
}
foreach {corner property} {slow slew_max fast slew_min} {
    set worst 0.0
    set worst_pin ""
    set over 0
    foreach pin $clock_sink_pins {
        set slew [get_property $pin $property]
        if {$slew eq ""} { error "clock_tree: no $property at [get_full_name $pin]" }
        if {$slew > $slew_limit} { incr over }
        if {$slew > $worst} {
            set worst $slew
            set worst_pin [get_full_name $pin]
        }
    }
    puts [format "%-6s %6d %8.3f %-12d %s" $corner [llength $clock_sink_pins] $worst $over $worst_pin]
    if {$corner eq "fast" && $over} {
        lappend failures [format "%d clock pins over %.3f ns slew at the fast corner, worst %.3f at %s" $over $slew_limit $worst $worst_pin]
    }
}

# ----------------------------------------------------------------------------
# SRAM clock advance
# ----------------------------------------------------------------------------
# The neighbours of a macro are the flops that launch into its inputs and
# those that capture from its outputs, traced through combinational logic.
puts "\nSRAM clock advance over the neighbouring flops, slow corner, ns"
puts [format "%-16s %6s %8s %8s %8s %8s" macro flops clock first last advance]
foreach pin $sram_pins {
    set macro [get_cells -of_objects $pin]
    set name [get_full_name $macro]
    set inputs [get_pins -of_objects $macro -filter "direction == input && lib_pin_name != A_CLK"]
    set outputs [get_pins -of_objects $macro -filter "direction == output"]
    set ends [concat [get_fanin -to $inputs -flat -startpoints_only] [get_fanout -from $outputs -flat -endpoints_only]]
    set neighbours {}
    foreach cell_pin [get_pins -of_objects [get_cells -of_objects $ends]] {
        set pin_name [get_full_name $cell_pin]
        if {[dict exists $sink_kind $pin_name] && [dict get $sink_kind $pin_name] eq "registers"} {
            lappend neighbours $pin_name
        }
    }
    set neighbours [lsort -unique $neighbours]
    set values [lmap neighbour $neighbours { expr {[info exists arrivals($neighbour,slow)] ? $arrivals($neighbour,slow) : [continue]} }]
    if {![llength $values] || ![info exists arrivals([get_full_name $pin],slow)]} {
        puts [format "%-16s %6d %8s" $name [llength $values] "none"]
        lappend failures "$name: no clock arrival or no neighbouring flops"
        continue
    }
    set tap $arrivals([get_full_name $pin],slow)
    set first [tcl::mathfunc::min {*}$values]
    set advance [expr {$first - $tap}]
    puts [format "%-16s %6d %8.3f %8.3f %8.3f %8.3f" $name [llength $values] $tap $first \
        [tcl::mathfunc::max {*}$values] $advance]
    if {$advance < 0.0} {
        lappend failures [format "%s: clocked %.3f ns after its first neighbour" $name [expr {-$advance}]]
    } elseif {$advance > $advance_limit} {
        lappend failures [format "%s: advance %.3f ns over the limit of %.3f ns" $name $advance $advance_limit]
    }
}

# ----------------------------------------------------------------------------
# Clock tree plan targets
# ----------------------------------------------------------------------------
# The targets of the clock tree plan (Specification, section 11.2) are
# printed with their figures and do not fail the check. The typical corner
# is not loaded here: it lies between the two corners, so a slow-corner slew
# within the limit meets it, and the sign-off's clock_slew_ps is its figure.
# A clock net runs round a macro where the straight line from its driver to
# one of its loads crosses the macro.
set macro_boxes [lmap inst [[ord::get_db_block] getInsts] { expr {[[$inst getMaster] isBlock] ? [$inst getBBox] : [continue]} }]
proc crosses_macro {x0 y0 x1 y1} {
    global macro_boxes
    for {set step 1} {$step < 32} {incr step} {
        set x [expr {$x0 + ($x1 - $x0) * $step / 32.0}]
        set y [expr {$y0 + ($y1 - $y0) * $step / 32.0}]
        foreach box $macro_boxes {
            if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} { return 1 }
        }
    }
    return 0
}
set over_macro {}
set round_macro {}
foreach pin [get_pins -hierarchical * -filter "direction == output"] {
    if {![llength [get_property $pin clocks]]} continue
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach macro_box $macro_boxes {
        if {[$box xMax] > [$macro_box xMin] && [$box xMin] < [$macro_box xMax] &&
            [$box yMax] > [$macro_box yMin] && [$box yMin] < [$macro_box yMax]} {
            lappend over_macro [$inst getName]
        }
    }
    set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
    if {$net eq "NULL"} continue
    lassign [$inst getLocation] x0 y0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || [[[$iterm getInst] getMaster] isBlock]} continue
        lassign [[$iterm getInst] getLocation] x1 y1
        if {[crosses_macro $x0 $y0 $x1 $y1]} {
            lappend round_macro "[$net getName] to [[$iterm getInst] getName]"
            break
        }
    }
}
set values $sinks(core_clk,slow,registers)
set skew [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
set latency [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
set slow_slew 0.0
foreach pin $clock_sink_pins { set slow_slew [tcl::mathfunc::max $slow_slew [get_property $pin slew_max]] }
proc target_line {name figure limit unit} {
    puts [format "%-44s %8.3f %8.3f %-3s %s" $name $figure $limit $unit [expr {$figure <= $limit ? "met" : "missed"}]]
}
puts "\nclock tree plan targets, slow corner"
puts [format "%-44s %8s %8s" target figure limit]
target_line "core_clk register skew" $skew 0.40 ns
target_line "core_clk latency, mean register arrival" $latency 2.2 ns
target_line "clock pin slew, slow (typical within it)" $slow_slew $slew_limit ns
target_line "clock cells over a macro" [llength $over_macro] 0 ""
foreach line [lrange $over_macro 0 9] { puts "  $line" }
target_line "clock nets round a macro to a load" [llength $round_macro] 0 ""
foreach line [lrange $round_macro 0 9] { puts "  $line" }

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
puts ""
foreach failure $failures { puts "FAIL $failure" }
if {[llength $failures]} {
    puts "CLOCK TREE FAIL"
    exit 1
}
puts "CLOCK TREE PASS"
