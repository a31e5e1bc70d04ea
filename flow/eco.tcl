# ============================================================================
# eco.tcl  repair on extracted parasitics, and routing of the touched nets
# ============================================================================
# The setup and hold misses and antenna violations that detailed routing
# left are repaired on the extracted parasitics of the routed database. Only
# cells that the repair adds or resizes may move; the nets on their pins
# lose their wires and are routed again, and every other wire stays.
set input_db $::env(INPUT_DB)
source flow/load.tcl
set stage_dir $::env(STAGE_DIR)
file mkdir $stage_dir/reports
set ::clock_tree_built 1
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
source $rc_script
source flow/reports.tcl
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Timing on extracted parasitics
# ----------------------------------------------------------------------------
# The parasitics come from a session of their own, since extracting in this
# one alters the wires that the router later reads (DRT-1010,
# non-orthogonal wires). They are read ahead of the constraints, whose port
# budgets count from the mean clock arrival, as the sign-off reads them.
source flow/extraction.tcl
read_corner_spefs $::env(INPUT_SPEF)
read_sdc constraints/$mode.sdc
set_dont_use $dont_use_cells
flow_limits
routing_model
set_propagated_clock [all_clocks]
stage_timing_report $stage_dir/reports $mode
file rename -force $stage_dir/reports/timing_$mode.txt $stage_dir/reports/timing_${mode}_before.txt

# ----------------------------------------------------------------------------
# Anything to repair
# ----------------------------------------------------------------------------
# A round on a database without misses writes it through unchanged, so that
# the last round costs no routing once the first has closed.
set misses [expr {[sta::worst_slack -scene slow -max] < 0 || [sta::worst_slack -scene fast -max] < 0 ||
                  [sta::worst_slack -scene slow -min] < 0 || [sta::worst_slack -scene fast -min] < 0}]
set antennas [check_antennas -report_file $stage_dir/reports/antenna_before.txt]

# Nets whose extracted network falls apart. In run 014 the extraction gave
# _50330_/A2 no path from its driver on net16179, whose wires LVS found
# joined, and the hand-off views and the sign-off stopped on a partly
# annotated net. Routed again alone, and with the nets on the other pins of
# the cut-off load, the net came back the same, so the cut-off load moves by
# a site and all its nets are routed again.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found \d+ partially unannotated drivers\.\n(.*)$} $annotation -> partial_text]} {
    error "eco: parasitic annotation not understood"
}
set split_nets {}
set cut_off_loads {}
foreach line [split $partial_text \n] {
    if {[regexp {^ (\S+)$} $line -> pin_name]} {
        lappend split_nets [[[sta::sta_to_db_pin [get_pins $pin_name]] getNet] getName]
    } elseif {[regexp {^  (\S+)$} $line -> pin_name]} {
        lappend cut_off_loads [[[sta::sta_to_db_pin [get_pins $pin_name]] getInst] getName]
    }
}
set cut_off_loads [lsort -unique $cut_off_loads]
set split_nets [lsort -unique $split_nets]
puts "eco: [llength $split_nets] nets with a split extracted network"

# Register and clock-gate clock pins whose slew at the slow corner stands for
# more than the sign-off's 150 ps at the typical corner. The tree builder hangs flops on
# branch nets as if the macros were not there, and in run 009 such wires ran
# round the survivor column (432 ps at u_surv0.men_q at the typical corner).
# The flops of each such net that lie together get a buffer beside them, so
# that the long wire ends on a buffer input.
# Clock gates' own clock pins count as sinks too: in run 009 the tree hung
# u_rx_bmu's metric gate, south of u_feq, on a leaf north of it, and its
# clock pin saw 0.352 ns (slow) at the end of 0.27 pF of wire.
set clock_slew_limit 0.17
set slow_sinks {}
set gate_clock_pins [get_pins -of_objects [get_cells -filter "ref_name == sg13g2_slgcp_1" *] -filter "lib_pin_name == CLK"]
foreach pin [concat [all_registers -edge_triggered -clock_pins] $gate_clock_pins] {
    if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} continue
    if {[get_property $pin slew_max] > $clock_slew_limit} { lappend slow_sinks $pin }
}
puts "eco: [llength $slow_sinks] clock pins over $clock_slew_limit ns of slew"

# The net at the top of a chain of buffers: a port's net, or a clock gate's
# output
proc clock_source {net} {
    while {1} {
        set driver ""
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
        if {$driver eq "" || ![regexp {^sg13g2_buf_} [[$driver getMaster] getName]]} { return [$net getName] }
        set net [[$driver findITerm A] getNet]
    }
}

proc net_driver_inst {net} {
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { return [$iterm getInst] } }
    return "NULL"
}

# A clock's register clock pins (macros apart), their latest arrivals (those
# of the slow corner) and the mean of these
proc register_arrivals {clock} {
    set pins [lmap pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        expr {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock] ? [continue] : $pin} }]
    set arrivals [lmap pin $pins { get_property $pin arrival_max_rise }]
    list $pins $arrivals [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

# Register clock pins far later than the mean of their clock. The tree
# builder does not see the macros: in the first trial of run 012 it hung the
# capture flops of u_rx_survivor.g_capture[2], north of u_surv2, on leaves
# in the channel south of u_surv1, and they were clocked 1.44 ns after the
# mean at the slow corner, over the sign-off's 1.2 ns of port register skew
# in shift mode, where every register is a port register. In func rounds
# such pins move to a buffer or delay cell beside them, fed from the nearest
# net of the same tree, and the cell is the one whose arrival lands nearest
# the mean. The arrivals are those of the slow corner, the latest.
set late_bound 0.9
set late_cells [list sg13g2_buf_8 {*}$hold_delay_cells]
set late_sinks {}
if {$mode eq "func"} {
    foreach clock {core_clk apb_clk} {
        lassign [register_arrivals $clock] pins clock_arrivals mean
        foreach pin $pins arrival $clock_arrivals {
            if {$arrival > $mean + $late_bound} { lappend late_sinks [list $pin $mean] }
        }
    }
}
set late_names [lmap sink $late_sinks { get_full_name [lindex $sink 0] }]
set slow_sinks [lmap pin $slow_sinks { expr {[get_full_name $pin] in $late_names ? [continue] : $pin} }]
puts "eco: [llength $late_sinks] register clock pins over $late_bound ns after the mean"

# Registers on port paths far later than the mean of their clock. The
# sign-off holds them within 0.5 ns of the mean at every corner (3% of the
# period or 500 ps, with macros). In run 014's second trial
# u_surv0.wdata_q[0], an input port's register behind u_surv0's load gate,
# was clocked 0.561 ns after the mean at the slow corner: the gate stands
# 355 um east of its flops, and its gated tree adds three buf_8 levels
# after it. The port registers are the endpoints of the timed paths from
# the inputs and the startpoints of those to the outputs, the clock ports
# apart. A late one on an ungated branch joins the late pins above; one
# behind a clock gate moves to a clone of the gate beside it, clocked from
# a net of the gate's own tree (see below). The bound leaves 0.05 ns for
# the sign-off's extraction and the later rounds.
set port_bound 0.45
set gated_port_sinks {}
if {$mode eq "func"} {
    set clock_ports [lsort -unique [concat {*}[lmap clock [all_clocks] { lmap source [get_property $clock sources] { get_full_name $source } }]]]
    set port_inputs [lmap port [all_inputs] { expr {[get_full_name $port] in $clock_ports ? [continue] : $port} }]
    set port_registers [dict create]
    foreach path_end [find_timing_paths -from $port_inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
        set pin [get_property $path_end endpoint]
        if {![$pin is_top_level_port]} { dict set port_registers [get_full_name [$pin instance]] 1 }
    }
    foreach path_end [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
        set pin [get_property $path_end startpoint]
        if {![$pin is_top_level_port]} { dict set port_registers [get_full_name [$pin instance]] 1 }
    }
    if {![dict size $port_registers]} { error "eco: no port registers found" }
    set late_port_count 0
    foreach clock {core_clk apb_clk} {
        lassign [register_arrivals $clock] pins clock_arrivals mean
        foreach pin $pins arrival $clock_arrivals {
            if {![dict exists $port_registers [get_full_name [$pin instance]]] || $arrival <= $mean + $port_bound} continue
            if {[get_full_name $pin] in $late_names} continue
            incr late_port_count
            set source [clock_source [[sta::sta_to_db_pin $pin] getNet]]
            set source_driver [net_driver_inst [$block findNet $source]]
            puts [format "eco: port register %s clocked %.3f ns after the mean" [get_full_name [$pin instance]] [expr {$arrival - $mean}]]
            if {$source_driver ne "NULL" && [[$source_driver getMaster] getName] eq "sg13g2_slgcp_1"} {
                lappend gated_port_sinks [list $pin $mean]
            } else {
                lappend late_sinks [list $pin $mean]
            }
        }
    }
    set late_names [lmap sink [concat $late_sinks $gated_port_sinks] { get_full_name [lindex $sink 0] }]
    set slow_sinks [lmap pin $slow_sinks { expr {[get_full_name $pin] in $late_names ? [continue] : $pin} }]
    puts "eco: [dict size $port_registers] port registers, $late_port_count over $port_bound ns after the mean, [llength $gated_port_sinks] behind a clock gate"
}

# SRAM clock pins over the same limit. The tap search in the clock-tree stage
# measures its reach as a straight distance, so a tap can lie on the far side
# of its macro: in run 009 u_surv1's tap wire ran round the macro for 0.225 pF
# and reached A_CLK at 0.380 ns (slow) and 0.230 ns (fast), over the
# clock-tree check's 150 ps. Each such pin gets a strong buffer in front of
# it, so that the long wire ends on a buffer input.
set slow_macro_clocks {}
set macros [lmap cell [get_cells *.u_macro] { expr {[get_property $cell ref_name] in $sram_masters ? $cell : [continue]} }]
set macro_clock_pins [get_pins -of_objects $macros -filter "lib_pin_name == A_CLK"]
foreach pin $macro_clock_pins {
    if {[get_property $pin slew_max] > $clock_slew_limit} { lappend slow_macro_clocks $pin }
}
puts "eco: [llength $slow_macro_clocks] SRAM clock pins over $clock_slew_limit ns of slew"

# SRAM clocks too far ahead of their neighbouring flops. The specification
# (section 11) clocks an SRAM up to about 0.6 ns ahead of its neighbours at
# the slow corner, and the clock-tree check bounds the advance at 0.65 ns.
# The tap search works on the tree as built, and later buffers on slow
# clock pins delay the flops but not the taps: in run 011's first closing
# attempt u_surv2's advance grew from the search's 0.454 ns to 0.795 ns.
# Such a macro gets a buffer or delay cell in front of its clock pin, the
# one whose advance, timed with the new cell, lands nearest the target.
set advance_limit 0.60
set advance_target 0.45
set advance_cells [list sg13g2_buf_16 {*}$hold_delay_cells]
proc sram_advance {cells macro} {
    set arrivals [lmap inst [traced_neighbours $cells $macro] { pin_arrival $cells $inst CLK slow }]
    if {![llength $arrivals]} { error "eco: no neighbouring flops of [$macro getName]" }
    expr {[tcl::mathfunc::min {*}$arrivals] - [pin_arrival $cells $macro A_CLK slow]}
}
# The advance is a functional-mode figure: in shift mode the neighbours'
# arrivals differ, and in run 011's trial a shift round found four macros
# over the bound that the functional rounds had met.
#
# SRAM clocks too near their neighbours or after them. In run 014's trial
# u_surv1 and u_surv2 were tapped 0.41 ns ahead at the clock-tree stage and
# routed 0.09 and 0.03 ns after their first neighbours, since their taps'
# nets, on the builder's delay chains, came 0.8 ns later once routed. Such a
# macro's tap buffer takes its input from another net of the same tree.
set advance_floor 0.10
set cells [sta_cell_map]
set early_macros {}
set late_macros {}
set advance_pins [if {$mode eq "func"} { set macro_clock_pins } else { list }]
foreach pin $advance_pins {
    set macro [[sta::sta_to_db_pin $pin] getInst]
    set advance [sram_advance $cells $macro]
    if {$advance > $advance_limit} {
        lappend early_macros $macro
        puts [format "eco: %s clocked %.3f ns ahead of its first neighbour" [$macro getName] $advance]
    } elseif {$advance < $advance_floor} {
        lappend late_macros $macro
        puts [format "eco: %s clocked %.3f ns ahead of its first neighbour, under %.2f" [$macro getName] $advance $advance_floor]
    }
}

# Clock gates whose own output is slow: the tree builder puts the root of a
# gated tree at the centre of its flops, which can lie far from the gate. In
# run 009 u_surv3's load gate drove 0.20 pF at 1.24 ns of slew, and its flops
# were clocked 1.3 ns after the mean. Such a gate gets a buffer beside it.
set gate_slew_limit 0.40
set slow_gates {}
foreach pin [get_pins -of_objects [get_cells -filter "ref_name == sg13g2_slgcp_1" *] -filter "lib_pin_name == GCLK"] {
    if {[get_property $pin slew_max] > $gate_slew_limit} { lappend slow_gates $pin }
}
puts "eco: [llength $slow_gates] clock gates over $gate_slew_limit ns of slew"

# SRAM pins over limits of the macros' own, tighter than the flow's: an input
# slew of 0.595 ns and an output load of 64 fF at the slow corner. Delay
# cells beside the inputs and long read buses in the channels broke them in
# run 009. Each such pin gets a buffer beside it.
set macro_slew_limit 0.50
set macro_load_limit 0.050
proc macro_pin_violators {check limit} {
    set command [dict get {slew set_max_transition capacitance set_max_capacitance} $check]
    $command $limit [current_design]
    sta::redirect_string_begin
    report_check_types -max_$check -violators -digits 3
    set text [sta::redirect_string_end]
    set found {}
    foreach line [split $text \n] {
        if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)$} $line -> name]} {
            if {![string match */* $name]} continue
            set pin [get_pins $name]
            set inst [sta::sta_to_db_inst [$pin instance]]
            if {![[$inst getMaster] isBlock]} continue
            set direction [get_property $pin direction]
            if {($check eq "slew" && $direction eq "input") || ($check eq "capacitance" && $direction eq "output")} {
                lappend found $name
            }
        } elseif {![regexp {^(|max \S+|Pin\s+Limit.*|-+)$} [string trim $line]]} {
            error "eco: $check report line not understood: $line"
        }
    }
    # Pins are ordered by name: objects would sort by address, which differs
    # from run to run, and so would the order and names of the buffers.
    return [lmap name [lsort -unique $found] { get_pins $name }]
}
set slow_inputs [macro_pin_violators slew $macro_slew_limit]
set loaded_outputs [macro_pin_violators capacitance $macro_load_limit]
set_max_capacitance 10.0 [current_design]
flow_limits
puts "eco: [llength $slow_inputs] SRAM inputs over $macro_slew_limit ns, [llength $loaded_outputs] outputs over $macro_load_limit pF"

# Weak buffers on long signal wires. The fanout trees that repair builds at
# placement use single- and double-strength buffers, and detailed routing can
# take their nets round a macro: in run 011's first closing attempt
# fanout13984 (sg13g2_buf_1, south of u_feq) drove a load north of it over
# 0.41 pF of wire, and its pins reached 2.69 ns of slew at the slow corner,
# over the kit's 2.507 ns. A buffer whose net has a pin over this bound, 60%
# of that limit, is resized to the strongest buffer; only its two nets are
# routed again.
set weak_slew_bound 1.5
set weak_buffer_cell sg13g2_buf_8
set weak_drivers [dict create]
set_max_transition $weak_slew_bound [current_design]
sta::redirect_string_begin
report_check_types -max_slew -violators -digits 3
set text [sta::redirect_string_end]
flow_limits
foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)$} $line -> name]} {
        if {![string match */* $name]} continue
        set net [[sta::sta_to_db_pin [get_pins $name]] getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set driver [$iterm getInst]
            if {[regexp {^sg13g2_buf_(1|2|4)$} [[$driver getMaster] getName]]} {
                dict set weak_drivers [$driver getName] $driver
            }
        }
    } elseif {![regexp {^(|max \S+|Pin\s+Limit.*|-+)$} [string trim $line]]} {
        error "eco: slew report line not understood: $line"
    }
}
puts "eco: [dict size $weak_drivers] weak buffers on nets over $weak_slew_bound ns of slew"

if {!$misses && !$antennas && ![llength $split_nets] && ![llength $slow_inputs] && ![llength $loaded_outputs] && ![llength $slow_sinks] &&
    ![llength $late_sinks] && ![llength $gated_port_sinks] &&
    ![llength $slow_gates] && ![llength $slow_macro_clocks] && ![dict size $weak_drivers] && ![llength $early_macros] &&
    ![llength $late_macros]} {
    puts "eco: no timing miss, antenna violation, split net, slow or late clock pin, SRAM pin over its limit, early SRAM clock or weak buffer, database unchanged"
    write_db $stage_dir/$design_name.odb
    foreach suffix {"" _slow _fast} {
        file copy -force [file rootname $::env(INPUT_SPEF)]$suffix.spef $stage_dir/$design_name$suffix.spef
    }
    file copy -force $stage_dir/reports/timing_${mode}_before.txt $stage_dir/reports/timing_$mode.txt
    stage_area_report $stage_dir/reports $block
    exit
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Nets that the repair adds have no parasitics until they are routed, so
# setup is repaired mainly by sizing and pin swaps, and hold by delay cells
# beside their loads. No electrical repair runs here: the antenna diodes
# count as loads, and in run 009's first pass the repair split reset tree
# nets that drove eight buffers and a diode behind single-strength buffers,
# which the reroute left at 2.8 ns of slew and -3.26 ns of recovery.
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
}
remove_fillers
global_route -start_incremental -allow_congestion

# A buffer 8 um outside the pin edge, in front of the pin
proc beside_macro_pin {pin} {
    set iterm [sta::sta_to_db_pin $pin]
    set box [$iterm getBBox]
    set macro [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {[$box yMin] + [$box yMax] < [$macro yMin] + [$macro yMax] ?
                 [$macro yMin] - [ord::microns_to_dbu 8.0] : [$macro yMax] + [ord::microns_to_dbu 8.0]}]
    list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]
}
foreach pin $slow_gates {
    set gate [sta::sta_to_db_inst [$pin instance]]
    lassign [$gate getLocation] x y
    set loads [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"]
    insert_buffer -buffer_cell sg13g2_buf_16 -load_pins $loads \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name clock_gate_buffer -net_name clock_gate_net
}

# Clock pins of one net within 40 um of each other, in groups of up to 8,
# each group with its centre in um
proc pin_groups {pins} {
    set by_net [dict create]
    foreach pin $pins {
        set iterm [sta::sta_to_db_pin $pin]
        lassign [[$iterm getInst] getLocation] x y
        dict lappend by_net [[$iterm getNet] getName] [list $x $y $pin]
    }
    set reach [ord::microns_to_dbu 40.0]
    set groups {}
    dict for {net_name sinks} $by_net {
        while {[llength $sinks]} {
            lassign [lindex $sinks 0] x0 y0
            set group {}
            set rest {}
            foreach sink $sinks {
                lassign $sink x y
                if {abs($x - $x0) + abs($y - $y0) <= $reach && [llength $group] < 8} { lappend group $sink } else { lappend rest $sink }
            }
            set xs [lmap sink $group { lindex $sink 0 }]
            set ys [lmap sink $group { lindex $sink 1 }]
            lappend groups [list [lmap sink $group { lindex $sink 2 }] \
                [ord::dbu_to_microns [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]] \
                [ord::dbu_to_microns [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]]
            set sinks $rest
        }
    }
    return $groups
}

# Late register clock pins. A group moves only to a net that existed before
# this round, whose driver lies at least 50 um nearer than its own and
# switches at least 0.2 ns before the mean, so that no move hangs on
# another. The nets that the pins leave are routed again.
set late_buffers 0
set late_nets {}
set late_mean [dict create]
foreach sink $late_sinks { dict set late_mean [get_full_name [lindex $sink 0]] [lindex $sink 1] }
set candidates {}
set cells [sta_cell_map]
foreach candidate [clock_nets $block] {
    set driver [net_driver_inst $candidate]
    if {$driver eq "NULL" || [[$driver getMaster] isBlock]} continue
    set output [lindex [lmap iterm [$driver getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0]
    set loads [llength [lmap iterm [$candidate getITerms] { expr {[$iterm isInputSignal] ? 1 : [continue]} }]]
    lappend candidates [list $candidate [clock_source $candidate] $driver \
        [get_property [[dict get $cells [$driver getName]] find_pin [[$output getMTerm] getName]] arrival_max_rise] $loads]
}
foreach group [pin_groups [lmap sink $late_sinks { lindex $sink 0 }]] {
    lassign $group pins x y
    set point [list [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]]
    set net [[sta::sta_to_db_pin [lindex $pins 0]] getNet]
    set source [clock_source $net]
    set mean [dict get $late_mean [get_full_name [lindex $pins 0]]]
    lassign [[net_driver_inst $net] getLocation] cx cy
    set best ""
    set best_reach [expr {abs($cx - [lindex $point 0]) + abs($cy - [lindex $point 1]) - [ord::microns_to_dbu 50.0]}]
    set index 0
    foreach entry $candidates {
        lassign $entry candidate candidate_source driver arrival loads
        if {$candidate_source eq $source && $candidate ne $net && $loads < 8 && $arrival < $mean - 0.2} {
            lassign [$driver getLocation] dx dy
            set reach [expr {abs($dx - [lindex $point 0]) + abs($dy - [lindex $point 1])}]
            if {$reach < $best_reach} {
                set best $index
                set best_reach $reach
            }
        }
        incr index
    }
    if {$best eq ""} {
        puts "eco: no earlier net of $source near [llength $pins] late clock pins on [$net getName]"
        continue
    }
    set target [lindex $candidates $best 0]
    lset candidates $best 4 [expr {[lindex $candidates $best 4] + 1}]
    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $pins -location [list $x $y] \
        -buffer_name late_clock_buffer -net_name late_clock_net
    set buffer [net_driver_inst [[sta::sta_to_db_pin [lindex $pins 0]] getNet]]
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $target
    lappend late_nets [$net getName]
    set best_cell ""
    set best_error 1e9
    foreach master $late_cells {
        replace_cell [$buffer getName] $master
        set latest [tcl::mathfunc::max {*}[lmap pin $pins { get_property $pin arrival_max_rise }]]
        if {abs($latest - $mean) < $best_error} {
            set best_cell $master
            set best_error [expr {abs($latest - $mean)}]
        }
    }
    replace_cell [$buffer getName] $best_cell
    puts [format "eco: %d late clock pins of %s on %s (%s) from %s, %.3f ns from the mean" [llength $pins] \
        [$net getName] [$buffer getName] $best_cell [$target getName] $best_error]
    incr late_buffers
}
puts "eco: $late_buffers buffers for [llength $late_sinks] late clock pins"

# Late port registers behind a clock gate. Each group moves to a clone of
# its gate placed at the group's centre: the clone's enable and test enable
# are the gate's own nets, and its clock comes from a net of the tree that
# clocks the gate, within 200 um, with a free sink, that existed before this
# round. The net is the one whose predicted arrival at the registers lands
# nearest the mean: the driver's arrival, the clock-tree stage's wire delay
# for the distance, and the gate's own delay as now. The clone is named as
# the clock-tree stage names its clones, so that the power report gives it
# its original's activity. The nets that the registers leave are routed
# again, and the clone's nets with it.
set port_clones 0
set port_mean [dict create]
foreach sink $gated_port_sinks { dict set port_mean [get_full_name [lindex $sink 0]] [lindex $sink 1] }
set cells [sta_cell_map]
foreach group [pin_groups [lmap sink $gated_port_sinks { lindex $sink 0 }]] {
    lassign $group pins x y
    set point [list [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]]
    set net [[sta::sta_to_db_pin [lindex $pins 0]] getNet]
    set gate [net_driver_inst [$block findNet [clock_source $net]]]
    set mean [dict get $port_mean [get_full_name [lindex $pins 0]]]
    set gate_clock [[$gate findITerm CLK] getNet]
    set source [clock_source $gate_clock]
    set gate_delay [expr {[pin_arrival $cells $gate GCLK slow] - [pin_arrival $cells $gate CLK slow]}]
    set best ""
    set best_error 1e9
    set index 0
    foreach entry $candidates {
        lassign $entry candidate candidate_source driver arrival loads
        if {$candidate_source eq $source && $loads < 8 && [regexp {^sg13g2_buf_} [[$driver getMaster] getName]]} {
            lassign [$driver getLocation] dx dy
            set distance [ord::dbu_to_microns [expr {abs($dx - [lindex $point 0]) + abs($dy - [lindex $point 1])}]]
            set predicted [expr {$arrival + $sram_tap_wire_delay * $distance + $gate_delay}]
            if {$distance <= 200.0 && abs($predicted - $mean) < $best_error} {
                set best $index
                set best_error [expr {abs($predicted - $mean)}]
                set best_predicted $predicted
            }
        }
        incr index
    }
    if {$best eq "" || $best_predicted - $mean > $port_bound - 0.1} {
        puts "eco: no net of $source within 200 um clocks [llength $pins] late port registers on [$net getName] near the mean"
        continue
    }
    set target [lindex $candidates $best 0]
    lset candidates $best 4 [expr {[lindex $candidates $best 4] + 1}]
    set clone_index 0
    while {[$block findInst "[$gate getName]_clone$clone_index"] ne "NULL" ||
           [$block findNet "[[$gate findITerm GCLK] getNet] getName]_clone$clone_index"] ne "NULL"} { incr clone_index }
    set clone [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_clone$clone_index"]
    set clone_net [odb::dbNet_create $block "[[[$gate findITerm GCLK] getNet] getName]_clone$clone_index"]
    $clone_net setSigType CLOCK
    [$clone findITerm CLK] connect $target
    foreach pin {GATE SCE} { [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet] }
    [$clone findITerm GCLK] connect $clone_net
    foreach pin $pins {
        set iterm [sta::sta_to_db_pin $pin]
        $iterm disconnect
        $iterm connect $clone_net
    }
    $clone setLocation {*}$point
    $clone setPlacementStatus PLACED
    lappend late_nets [$net getName]
    set latest [tcl::mathfunc::max {*}[lmap pin $pins { get_property $pin arrival_max_rise }]]
    puts [format "eco: %d late port registers of %s on %s from %s, predicted %.3f ns, timed %.3f ns from the mean" [llength $pins] \
        [$net getName] [$clone getName] [$target getName] [expr {$best_predicted - $mean}] [expr {$latest - $mean}]]
    incr port_clones
}
puts "eco: $port_clones clock gate clones for [llength $gated_port_sinks] late port registers"

# Slow clock pins share a buffer beside them
set sink_buffers 0
foreach group [pin_groups $slow_sinks] {
    lassign $group pins x y
    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $pins -location [list $x $y] \
        -buffer_name clock_sink_buffer -net_name clock_sink_net
    incr sink_buffers
}
puts "eco: $sink_buffers buffers beside [llength $slow_sinks] slow clock pins"

dict for {name driver} $weak_drivers {
    replace_cell $name $weak_buffer_cell
}

# A late macro's tap buffer takes its input from a net of the same tree
# that existed before this round and clocks no macro, within 300 um and
# with a free sink, whose predicted advance lands nearest the target. The
# prediction takes the driver's arrival, the tap's own delay to the clock
# pin as now, and the clock-tree stage's wire delay for the distance. Each
# trial connection would retime the whole clock network, so only the
# chosen one is made. Both nets are routed again.
set retap_nets {}
set advance_aim 0.40
set cells [sta_cell_map]
foreach macro $late_macros {
    set tap_net [[$macro findITerm A_CLK] getNet]
    set tap [net_driver_inst $tap_net]
    set input [$tap findITerm A]
    set old_net [$input getNet]
    set source [clock_source $old_net]
    set clock_arrival [pin_arrival $cells $macro A_CLK slow]
    set first [expr {[sram_advance $cells $macro] + $clock_arrival}]
    set tap_delay [expr {$clock_arrival - [pin_arrival $cells $tap A slow]}]
    lassign [$tap getLocation] tx ty
    set best ""
    set best_error 1e9
    foreach candidate [clock_nets $block] {
        set driver [net_driver_inst $candidate]
        if {$driver eq "NULL" || $candidate eq $old_net || ![dict exists $before [$driver getName]] ||
            [[$driver getMaster] isBlock] ||
            ![regexp {^sg13g2_buf_} [[$driver getMaster] getName]] || [clock_source $candidate] ne $source} continue
        set loads [lmap iterm [$candidate getITerms] { expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]} }]
        if {[llength $loads] >= 8 || [llength [lmap inst $loads { expr {[[$inst getMaster] isBlock] ? 1 : [continue]} }]]} continue
        lassign [$driver getLocation] dx dy
        set distance [ord::dbu_to_microns [expr {abs($dx - $tx) + abs($dy - $ty)}]]
        if {$distance > 300.0} continue
        set advance [expr {$first - [pin_arrival $cells $driver X slow] - $tap_delay - $sram_tap_wire_delay * $distance}]
        if {$advance < $advance_floor || $advance > $advance_limit} continue
        if {abs($advance - $advance_aim) < $best_error} {
            set best $candidate
            set best_error [expr {abs($advance - $advance_aim)}]
            set best_advance $advance
        }
    }
    if {$best eq ""} {
        puts "eco: no net of $source within 300 um gives [$macro getName] its advance"
        continue
    }
    $input disconnect
    $input connect $best
    lappend retap_nets [$old_net getName] [$best getName]
    puts [format "eco: %s tapped from %s, predicted advance %.3f ns" [$macro getName] [$best getName] $best_advance]
}

# Each candidate cell is timed in front of the early macro's clock pin. The
# new net has no parasitics yet, which suits a cell beside the pin.
set index 0
foreach macro $early_macros {
    set pin [get_pins [$macro getName]/A_CLK]
    insert_buffer -buffer_cell sg13g2_buf_16 -load_pins [list $pin] -location [beside_macro_pin $pin] \
        -buffer_name sram_clock_delay_$index -net_name sram_clock_delay_net_$index
    incr index
    set clock_net [[$macro findITerm A_CLK] getNet]
    set delay_cell [lindex [lmap iterm [$clock_net getITerms] { expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]} }] 0]
    set best ""
    set best_error 1e9
    foreach master $advance_cells {
        replace_cell [$delay_cell getName] $master
        set cells [sta_cell_map]
        set advance [sram_advance $cells $macro]
        set error [expr {abs($advance - $advance_target) + ($advance < 0.1 || $advance > $advance_limit ? 10.0 : 0.0)}]
        puts [format "eco: %s behind %s, advance %.3f ns" [$macro getName] $master $advance]
        if {$error < $best_error} {
            set best $master
            set best_error $error
        }
    }
    replace_cell [$delay_cell getName] $best
    puts "eco: [$macro getName] clocked through [$delay_cell getName] ($best)"
}

# Without names given, insert_buffer faults in naming the new cell.
foreach pin $slow_macro_clocks {
    insert_buffer -buffer_cell sg13g2_buf_16 -load_pins [list $pin] -location [beside_macro_pin $pin] \
        -buffer_name sram_clock_buffer -net_name sram_clock_net
}
foreach pin $slow_inputs {
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [list $pin] -location [beside_macro_pin $pin] \
        -buffer_name sram_input_buffer -net_name sram_input_net
}
foreach pin $loaded_outputs {
    set loads [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"]
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $loads -location [beside_macro_pin $pin] \
        -buffer_name sram_output_buffer -net_name sram_output_net
}

repair_timing -setup -setup_margin $eco_setup_margin -skip_last_gasp -sequence "sizeup,swap,buffer"
unset_dont_use $hold_delay_cells
repair_timing -hold -hold_margin $eco_hold_margin
set_dont_use $hold_delay_cells

# Unchanged cells are locked while the new and resized ones are legalised.
set changed {}
set touched [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {$name in $cut_off_loads} {
        lassign [$inst getLocation] x y
        $inst setLocation [expr {$x + [ord::microns_to_dbu $site_width]}] $y
    } elseif {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} {
        if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
        continue
    }
    lappend changed $name
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set touched [$net getName] $net }
    }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} { $inst setPlacementStatus PLACED }
}

foreach name [concat $late_nets $split_nets $retap_nets] { dict set touched $name [$block findNet $name] }

# The touched nets lose their wires, so that the router takes them again.
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental -allow_congestion
set report [open $stage_dir/reports/eco_cells.txt w]
puts $report "cells added or resized: [llength $changed]"
puts $report "nets routed again:      [dict size $touched]"
foreach name [lsort $changed] {
    set inst [$block findInst $name]
    puts $report [format "  %-48s %s" $name [expr {$inst eq "NULL" ? "removed" : [[$inst getMaster] getName]}]]
}
close $report
puts "eco: [llength $changed] cells added or resized, [dict size $touched] nets routed again"

# ----------------------------------------------------------------------------
# Fill, detailed route and antennas
# ----------------------------------------------------------------------------
filler_placement $fill_cells
global_connect
route_details $stage_dir/reports $eco_end_iteration

# The router can take a net that the diode repair has just mended onto
# another long Metal2 run, as it did with eq_re1[4] in run 009, so the
# repair is repeated while violations remain.
set eco_antenna_passes 3
for {set pass 0} {$pass < $eco_antenna_passes} {incr pass} {
    if {![check_antennas -report_file $stage_dir/reports/antenna_$pass.txt]} break
    remove_fillers
    repair_antennas $antenna_cell -iterations 5 -ratio_margin $antenna_ratio_margin -allow_congestion
    filler_placement $fill_cells
    global_connect
    route_details $stage_dir/reports $eco_end_iteration
}
check_antennas -report_file $stage_dir/reports/antenna.txt
check_placement -verbose
write_db $stage_dir/$design_name.odb

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
extract_corners $stage_dir/$design_name.spef
read_corner_spefs $stage_dir/$design_name.spef
stage_timing_report $stage_dir/reports $mode
stage_area_report $stage_dir/reports $block
