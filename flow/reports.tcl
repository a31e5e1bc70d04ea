# ============================================================================
# reports.tcl  stage reports and shared timing helpers
# ============================================================================

# ----------------------------------------------------------------------------
# Timing by corner
# ----------------------------------------------------------------------------
# One line per corner and check, then the worst paths of each.
proc stage_timing_report {dir mode} {
    set summary [open $dir/timing_$mode.txt w]
    puts $summary [format "%-6s %-6s %10s %10s" corner check "WNS (ns)" "TNS (ns)"]
    foreach corner {slow fast} {
        foreach {check delay} {setup max hold min} {
            puts $summary [format "%-6s %-6s %10.3f %10.3f" $corner $check \
                [sta::worst_slack -scene $corner -$delay] [sta::total_negative_slack -scene $corner -$delay]]
        }
    }
    puts $summary [format "%-13s %10d" "setup ends" [sta::endpoint_violation_count max]]
    puts $summary [format "%-13s %10d" "hold ends" [sta::endpoint_violation_count min]]
    close $summary
    foreach corner {slow fast} {
        foreach delay {max min} {
            report_checks -path_delay $delay -scenes $corner -group_path_count 10 \
                -fields {slew cap fanout} -digits 3 > $dir/paths_${mode}_${corner}_$delay.txt
        }
    }
}

# ----------------------------------------------------------------------------
# Area
# ----------------------------------------------------------------------------
proc stage_area_report {dir block} {
    set cell_area 0.0
    set macro_area 0.0
    set cell_count 0
    set counts [dict create]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
        } elseif {![$master isFiller] && ![string match sg13g2_fill_* [$master getName]]} {
            set cell_area [expr {$cell_area + $area}]
            incr cell_count
            dict incr counts [$master getName]
        }
    }
    set core [$block getCoreArea]
    set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
    set report [open $dir/area.txt w]
    puts $report [format "%-28s %12.1f" "cell area, um2" $cell_area]
    puts $report [format "%-28s %12.1f" "macro area, um2" $macro_area]
    puts $report [format "%-28s %12d" "cells" $cell_count]
    puts $report [format "%-28s %12.2f" "utilization, %" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
    foreach {name count} [lsort -stride 2 -index 0 $counts] {
        if {[regexp {^sg13g2_(buf|dlygate|antennanp)} $name]} {
            puts $report [format "%-28s %12d" "  $name" $count]
        }
    }
    close $report
}

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
proc sta_cell_map {} {
    set cells [dict create]
    foreach cell [get_cells *] {
        dict set cells [[sta::sta_to_db_inst $cell] getName] $cell
    }
    return $cells
}

# Late arrivals stand for the slow corner and early ones for the fast corner,
# since the slow corner is the latest and the fast the earliest of both.
proc pin_arrival {cells inst pin corner} {
    set sta_pin [[dict get $cells [$inst getName]] find_pin $pin]
    get_property $sta_pin [expr {$corner eq "slow" ? "arrival_max_rise" : "arrival_min_rise"}]
}

# Nets from each clock port through buffers, inverters and clock gates.
proc clock_nets {block} {
    set nets {}
    set queue {}
    foreach port {core_clk apb_clk} {
        lappend queue [[$block findBTerm $port] getNet]
    }
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {$net in $nets} continue
        lappend nets $net
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set through [expr {[regexp {^sg13g2_(buf|inv)_} $master] ||
                               ($master eq "sg13g2_slgcp_1" && [[$iterm getMTerm] getName] eq "CLK")}]
            if {!$through} continue
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
            }
        }
    }
    return $nets
}

proc report_clock_tree {dir block} {
    set report [open $dir/clock_tree.txt w]

    # fanout of every clock net
    set widest 0
    set over {}
    set nets [clock_nets $block]
    foreach net $nets {
        set loads [llength [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? 1 : [continue]} }]]
        set widest [expr {max($widest, $loads)}]
        if {$loads > 8} { lappend over "[$net getName] $loads" }
    }
    puts $report [format "%-34s %8d" "clock nets" [llength $nets]]
    puts $report [format "%-34s %8d" "largest fanout" $widest]
    puts $report [format "%-34s %8d" "nets over a fanout of 8" [llength $over]]
    foreach line $over { puts $report "  $line" }

    # register arrivals by clock and corner
    set cells [sta_cell_map]
    foreach clock {core_clk apb_clk} {
        foreach corner {slow fast} {
            set arrivals {}
            foreach pin [get_pins -of_objects [get_cells *] -filter "direction == input"] {
                if {![get_property $pin is_register_clock] || [get_property $pin lib_pin_name] ne "CLK"} continue
                set clocks [get_property $pin clocks]
                if {![llength $clocks] || [get_name [lindex $clocks 0]] ne $clock} continue
                lappend arrivals [get_property $pin [expr {$corner eq "slow" ? "arrival_max_rise" : "arrival_min_rise"}]]
            }
            set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
            puts $report [format "%-8s %-5s registers %5d  arrival min %.3f mean %.3f max %.3f ns" $clock $corner \
                [llength $arrivals] [tcl::mathfunc::min {*}$arrivals] $mean [tcl::mathfunc::max {*}$arrivals]]
            set ::clock_mean($clock,$corner) $mean
        }
    }

    # registers on port paths against the mean, reached through at most
    # four gates
    puts $report "\nport registers against the mean arrival, ns"
    set registers {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[$bterm getSigType] in {POWER GROUND}} continue
        if {[regexp {^(core_clk|apb_clk|core_rst_n|apb_rst_n|scan_en|test_mode)$} $name]} continue
        set inward [expr {[$bterm getIoType] eq "INPUT"}]
        set frontier [list [$bterm getNet]]
        for {set depth 0} {$depth < 5 && [llength $frontier]} {incr depth} {
            set next {}
            foreach net $frontier {
                foreach iterm [$net getITerms] {
                    if {$inward != [$iterm isInputSignal]} continue
                    set inst [$iterm getInst]
                    if {[is_register $inst]} {
                        lappend registers [list $inst $name]
                        continue
                    }
                    if {[[$inst getMaster] isBlock]} continue
                    foreach other [$inst getITerms] {
                        if {[$other isInputSignal] == $inward || [$other getNet] eq "NULL"} continue
                        if {[[$other getNet] getSigType] in {POWER GROUND CLOCK}} continue
                        lappend next [$other getNet]
                    }
                }
            }
            set frontier $next
        }
    }
    foreach corner {slow fast} {
        set worst 0.0
        set worst_pin ""
        foreach entry [lsort -unique $registers] {
            lassign $entry inst port
            set clock_pin [[dict get $cells [$inst getName]] find_pin CLK]
            set clocks [get_property $clock_pin clocks]
            if {![llength $clocks]} continue
            set clock [get_name [lindex $clocks 0]]
            set offset [expr {[pin_arrival $cells $inst CLK $corner] - $::clock_mean($clock,$corner)}]
            if {abs($offset) > abs($worst)} {
                set worst $offset
                set worst_pin "[$inst getName] ($port)"
            }
        }
        puts $report [format "  %-5s %d registers, worst %+.3f at %s" $corner [llength [lsort -unique $registers]] $worst $worst_pin]
    }
    close $report
}

# ----------------------------------------------------------------------------
# SRAM pins
# ----------------------------------------------------------------------------
# The neighbours of a macro are the flops that drive its inputs and those
# that capture its outputs, through at most one gate.
proc is_register {inst} {
    set master [$inst getMaster]
    expr {![$master isBlock] && [$master findMTerm CLK] ne "NULL" && [$master findMTerm GATE] eq "NULL"}
}

proc macro_neighbours {macro} {
    set found {}
    foreach iterm [$macro getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        set pin [[$iterm getMTerm] getName]
        if {[string match A_BIST* $pin] || $pin in {A_CLK A_DLY}} continue
        set outward [$iterm isOutputSignal]
        set frontier [list $net]
        for {set depth 0} {$depth < 2} {incr depth} {
            set next {}
            foreach walk $frontier {
                foreach other [$walk getITerms] {
                    set inst [$other getInst]
                    if {$inst eq $macro} continue
                    if {$outward != [$other isInputSignal]} continue
                    if {[is_register $inst]} {
                        lappend found $inst
                    } elseif {![[$inst getMaster] isBlock]} {
                        foreach gate_pin [$inst getITerms] {
                            if {[$gate_pin isInputSignal] == $outward} continue
                            if {[$gate_pin getNet] ne "NULL" && [[$gate_pin getNet] getSigType] ni {POWER GROUND}} {
                                lappend next [$gate_pin getNet]
                            }
                        }
                    }
                }
            }
            set frontier $next
        }
    }
    lsort -unique $found
}

# The same neighbours traced through any depth of logic, as the clock-tree
# check finds them: the registers that start paths into the macro's inputs
# and those that end paths from its outputs. The SRAM taps are chosen
# against these.
proc traced_neighbours {cells macro} {
    set cell [dict get $cells [$macro getName]]
    set inputs [get_pins -of_objects $cell -filter "direction == input && lib_pin_name != A_CLK"]
    set outputs [get_pins -of_objects $cell -filter "direction == output"]
    set ends [concat [get_fanin -to $inputs -flat -startpoints_only] [get_fanout -from $outputs -flat -endpoints_only]]
    set found {}
    foreach sta_cell [get_cells -of_objects $ends] {
        set inst [sta::sta_to_db_inst $sta_cell]
        if {$inst ne "NULL" && $inst ne $macro && [is_register $inst]} { lappend found $inst }
    }
    lsort -unique $found
}

# Worst hold slack over a set of pins at one corner, from the report.
proc worst_hold_slack {pins corner} {
    sta::redirect_string_begin
    report_checks -to $pins -path_delay min -scenes $corner -group_path_count 1 -format end -digits 3
    set text [sta::redirect_string_end]
    foreach line [split $text \n] {
        if {[regexp {^\S+ \(\S+\)\s+[-0-9.]+\s+[-0-9.]+\s+([-0-9.]+)} $line -> slack]} { return $slack }
    }
    return "none"
}

# Clock tap against the neighbouring flops, and the hold slack of each
# macro's inputs, at both corners, with the delay cells beside its pins.
proc report_sram_pins {dir block} {
    set cells [sta_cell_map]
    set report [open $dir/sram_pins.txt w]
    puts $report [format "%-16s %-5s %9s %9s %9s %9s %9s %9s %6s" macro corner "clock" "first" "last" \
        "ADDR" "DIN" "BM" "delay"]
    set reach [ord::microns_to_dbu 60.0]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        set neighbours [macro_neighbours $inst]
        set box [$inst getBBox]
        set delay_cells 0
        foreach other [$block getInsts] {
            if {![string match sg13g2_dlygate* [[$other getMaster] getName]]} continue
            lassign [$other getLocation] x y
            if {$x >= [$box xMin] - $reach && $x <= [$box xMax] + $reach &&
                $y >= [$box yMin] - $reach && $y <= [$box yMax] + $reach} { incr delay_cells }
        }
        foreach corner {slow fast} {
            set arrivals [lmap other $neighbours { pin_arrival $cells $other CLK $corner }]
            set clock [pin_arrival $cells $inst A_CLK $corner]
            set slacks {}
            foreach group {A_ADDR A_DIN A_BM} {
                set pins [get_pins -of_objects [dict get $cells $name] -filter "lib_pin_name =~ $group*"]
                lappend slacks [worst_hold_slack $pins $corner]
            }
            puts $report [format "%-16s %-5s %9.3f %9.3f %9.3f %9s %9s %9s %6d" $name $corner $clock \
                [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] {*}$slacks $delay_cells]
        }
    }
    close $report
}

# ----------------------------------------------------------------------------
# Buffer chains
# ----------------------------------------------------------------------------
# Setup repair can string dozens of rebuffer cells in series on a side path
# and then stop on it. Chains of four or more are cut to their last buffer,
# by name, because remove_buffers with no names strips every buffer, clock
# tree too.
proc remove_buffer_chains {block} {
    set chained {}
    foreach inst [$block getInsts] {
        if {![string match rebuffer* [$inst getName]]} continue
        if {![regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} continue
        set length 1
        set net [[$inst findITerm A] getNet]
        set members [list [$inst getName]]
        while {$net ne "NULL"} {
            set driver ""
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
            }
            if {$driver eq "" || ![string match rebuffer* [$driver getName]]} break
            if {[llength [$net getITerms]] != 2} break
            lappend members [$driver getName]
            set net [[$driver findITerm A] getNet]
        }
        if {[llength $members] >= 4} { lappend chained {*}$members }
    }
    set chained [lsort -unique $chained]

    # The last buffer of each chain stays, so that the loads it shields from
    # the critical path stay shielded.
    set removed {}
    foreach name $chained {
        set output [[[$block findInst $name] findITerm X] getNet]
        set last 1
        foreach iterm [$output getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getInst] getName] in $chained} { set last 0 }
        }
        if {!$last} { lappend removed $name }
    }
    if {[llength $removed]} { remove_buffers {*}$removed }
    puts "buffer chains: [llength $removed] of [llength $chained] rebuffer cells removed"
    return [llength $removed]
}

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
# Layers, capacity reductions, and no capacity over the macros on the
# layers that they block. The SRAMs' abstracts block Metal1 and Metal3
# whole, but Metal2 and Metal4 only in part: upright supply pins and
# obstructions with gaps between them. The global router counted those gaps
# as capacity, and nets that it sent across u_feq shorted to its Metal4
# supply pins in detailed routing. A band along the pin edge stays open for
# pin access.
proc routing_model {} {
    global routing_layer_min routing_layer_max layer_adjustment macro_route_layers macro_pin_band
    set_routing_layers -signal $routing_layer_min-$routing_layer_max -clock $routing_layer_min-$routing_layer_max
    foreach {layer adjustment} $layer_adjustment {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        set x0 [ord::dbu_to_microns [$box xMin]]
        set y0 [ord::dbu_to_microns [$box yMin]]
        set x1 [ord::dbu_to_microns [$box xMax]]
        set y1 [ord::dbu_to_microns [$box yMax]]
        set pin [[$inst findITerm A_CLK] getBBox]
        if {[$pin yMin] + [$pin yMax] < [$box yMin] + [$box yMax]} {
            set y0 [expr {$y0 + $macro_pin_band}]
        } else {
            set y1 [expr {$y1 - $macro_pin_band}]
        }
        foreach layer $macro_route_layers {
            set_global_routing_region_adjustment [list $x0 $y0 $x1 $y1] -layer $layer -adjustment 1.0
        }
    }
}

# Limits of the flow's own, tighter than the kit's: data slew is held to
# flow_max_transition at every corner, so that repair leaves margin for the
# detours and coupling that detailed routing adds.
proc flow_limits {} {
    global flow_max_transition
    set_max_transition $flow_max_transition [current_design]
}

# Global-route overflow from a global_route log: the total of the last
# overflow table. A log without one fails.
proc route_overflow {file} {
    set handle [open $file]
    set text [read $handle]
    close $handle
    set totals [regexp -all -inline {\nTotal\s+\d+\s+\d+\s+[0-9.]+%\s+\d+ /\s+\d+ /\s+(\d+)} $text]
    if {![llength $totals]} { error "no overflow total in $file" }
    return [lindex $totals end]
}

proc route_details {dir iterations} {
    detailed_route -output_drc $dir/route_drc.rpt -droute_end_iter $iterations \
        -drc_report_iter_step 4 -verbose 1
}
