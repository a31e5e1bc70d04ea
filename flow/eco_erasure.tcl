# ============================================================================
# eco_erasure.tcl  tone-erasure netlist edit on the routed database
# ============================================================================
set input_db   $::env(BASE_DB)
set input_spef $::env(BASE_SPEF)
set start_dir  base
source flow/eco_edit.tcl

set fanout_limit 8
set flop_suffix  {$_DFF_P_}

proc is_repeater {inst} {
    regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]
}

# What a load leads to: a scan input ("scan"), a data input ("data"), or,
# through a repeater, both ("mixed"). A scan output port counts as scan.
proc path_kind {iterm} {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SCD"} { return scan }
    if {![is_repeater $inst]} { return data }
    set output [pin_net $inst X]
    set kinds [dict create]
    if {[llength [$output getBTerms]]} { dict set kinds scan 1 }
    foreach load [$output getITerms] {
        if {[$load isInputSignal]} { dict set kinds [path_kind $load] 1 }
    }
    if {[dict exists $kinds mixed] || [dict size $kinds] > 1} { return mixed }
    if {![dict size $kinds]} { error "eco_erasure: [$inst getName] drives nothing" }
    lindex [dict keys $kinds] 0
}

# A load is on the scan path when it leads to scan inputs only.
proc on_scan_path {iterm} {
    expr {[path_kind $iterm] eq "scan"}
}

# Repeaters that serve the scan path and data loads, at any depth below the
# net, hand their scan loads back to the source net, so that every repeater
# serves one kind. The loads that move are kept for hold repair. In run 011
# the base revision's repair had put fanout13453 behind another repeater of
# a coset-distance register, serving both.
proc unmix {net source} {
    global edit_log hold_pins
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || [path_kind $iterm] ne "mixed"} continue
        set repeater [$iterm getInst]
        set repeated [pin_net $repeater X]
        if {[llength [$repeated getBTerms]]} { error "eco_erasure: [$repeater getName] drives a scan output and data loads" }
        foreach load [$repeated getITerms] {
            if {![$load isInputSignal] || [path_kind $load] ne "scan"} continue
            $load disconnect
            $load connect $source
            lappend edit_log "[[$load getInst] getName]/[[$load getMTerm] getName] taken from [$repeater getName] to [$source getName]"
            lappend hold_pins $load
        }
        unmix $repeated $source
    }
}

# ----------------------------------------------------------------------------
# Clock leaves
# ----------------------------------------------------------------------------
# A leaf belongs to the clock gate that it reaches through clock buffers.
proc clock_gate_of {net} {
    while {1} {
        set driver [net_driver $net]
        if {$driver eq "NULL"} { return "" }
        set master [[$driver getMaster] getName]
        if {$master eq "sg13g2_slgcp_1"} { return [$driver getName] }
        if {![regexp {^sg13g2_buf_} $master]} { return "" }
        set net [pin_net $driver A]
    }
}

set gate_leaves [dict create]
foreach net [clock_nets $block] {
    set registers [lmap iterm [$net getITerms] {
        expr {[$iterm isInputSignal] && [is_register [$iterm getInst]] ? [$iterm getInst] : [continue]}
    }]
    if {[llength $registers]} { dict lappend gate_leaves [clock_gate_of $net] $net }
}

# The leaf of a gate with a free sink whose driver is nearest the point. The
# flop is placed among the leaf's registers, so that the leaf keeps its span.
proc clock_leaf {gate point} {
    global gate_leaves fanout_limit
    if {![dict exists $gate_leaves $gate]} { error "eco_erasure: no leaves below $gate" }
    set best ""
    foreach net [dict get $gate_leaves $gate] {
        if {[input_loads $net] >= $fanout_limit} continue
        set reach [distance [net_driver $net] $point]
        if {$best eq "" || $reach < $best_reach} {
            set best $net
            set best_reach $reach
        }
    }
    if {$best eq ""} { error "eco_erasure: no free sink below $gate" }
    return $best
}

proc leaf_centre {net} {
    centroid [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]} }]
}

# ----------------------------------------------------------------------------
# Edit
# ----------------------------------------------------------------------------
# Fill is taken out so that the new cells find sites, and the incremental
# global route starts from the stored routes.
remove_fillers
global_route -start_incremental -allow_congestion
set new_cells [dict create]
set edit_log {}
set hold_pins {}

# ----------------------------------------------------------------------------
# Zeroing gates on the coset distances
# ----------------------------------------------------------------------------
# Synthesis flattens coset_distance[tone][coset] with element [0][0] in the
# top bits, so register k belongs to element 7 - k / width, where the
# element is 4 tone + coset.
set coset_flops [lmap inst [$block getInsts] {
    expr {[regexp {^u_rx_bmu\.coset_distance\\\[} [$inst getName]] ? $inst : [continue]}
}]
if {[llength $coset_flops] == 0 || [llength $coset_flops] % 8} {
    error "eco_erasure: [llength $coset_flops] coset distance registers, not a multiple of 8"
}
set distance_width [expr {[llength $coset_flops] / 8}]

set data_gates [dict create]
for {set index 0} {$index < [llength $coset_flops]} {incr index} {
    set element [expr {7 - $index / $distance_width}]
    set flop [find_inst "[bit u_rx_bmu.coset_distance $index]\$_DFF_PN0_"]
    set register_out [pin_net $flop Q]

    # Repeaters that serve the scan path and data loads hand the scan path
    # back to Q, so that they can move behind the gate.
    unmix $register_out $register_out

    # Data loads move behind the gate, the scan path stays on Q.
    set moved [lmap iterm [$register_out getITerms] {
        expr {[$iterm isInputSignal] && ![on_scan_path $iterm] ? $iterm : [continue]}
    }]
    if {![llength $moved]} { error "eco_erasure: [$flop getName] drives no data load" }

    set subset [add_net [bit u_rx_bmu.subset_distance $index]]
    set gate [add_cell sg13g2_nor2b_2 [bit u_rx_bmu.erase_data $index] [$flop getLocation]]
    connect $gate [list B_N $register_out Y $subset]
    foreach iterm $moved {
        $iterm disconnect
        $iterm connect $subset
    }
    dict lappend data_gates $element $gate
}

# ----------------------------------------------------------------------------
# One-bit loads
# ----------------------------------------------------------------------------
set one_bit {}
foreach tone {0 1} {
    set loads [lmap position {0 1 2 3} { find_inst "[bit u_rx_bmu.distance_loads [expr {4 * $tone + $position}]]\$_DFF_PN0_" }]
    set point [centroid $loads]
    set upper [add_net [bit u_rx_bmu.upper_clear $tone]]
    set detect [add_net [bit u_rx_bmu.one_bit $tone]]
    connect [add_cell sg13g2_nor3_1 [bit u_rx_bmu.erase_upper $tone] $point] [list \
        A [pin_net [lindex $loads 1] Q] B [pin_net [lindex $loads 2] Q] C [pin_net [lindex $loads 3] Q] Y $upper]
    connect [add_cell sg13g2_and2_2 [bit u_rx_bmu.erase_one_bit $tone] $point] [list \
        A [pin_net [lindex $loads 0] Q] B $upper X $detect]
    lappend one_bit $detect
}

# ----------------------------------------------------------------------------
# Zero selects
# ----------------------------------------------------------------------------
# Cosets 0 and 1 are zeroed by the flag alone. Cosets 2 and 3 keep their
# distance on a one-bit tone, where they are empty.
set selects {{} {}}
for {set element 0} {$element < 8} {incr element} {
    set tone [expr {$element / 4}]
    set coset [expr {$element % 4}]
    set gates [dict get $data_gates $element]
    set zero [add_net "[bit u_rx_bmu.g_erase $tone].[bit g_coset $coset].zero"]
    if {$coset < 2} {
        set select [add_cell sg13g2_buf_2 [bit u_rx_bmu.erase_select $element] [centroid $gates]]
        connect $select [list X $zero]
    } else {
        set select [add_cell sg13g2_nor2b_2 [bit u_rx_bmu.erase_select $element] [centroid $gates]]
        connect $select [list A [lindex $one_bit $tone] Y $zero]
    }
    foreach gate $gates { connect $gate [list A $zero] }
    lset selects $tone [concat [lindex $selects $tone] $select]
}

# ----------------------------------------------------------------------------
# Flag registers
# ----------------------------------------------------------------------------
# Each flag register takes a free sink of its stage's gated clock and a reset
# pin tied high, since every scan flop of the kit has an asynchronous reset.
# The map stage's flags sit with the registers that take the map word.
set map_registers [lmap inst [$block getInsts] {
    expr {[regexp {^u_rx_bmu\.map_[xy]\\\[} [$inst getName]] ? $inst : [continue]}
}]
set flop_master [[[find_inst "[bit u_rx_bmu.distance_loads 0]\$_DFF_PN0_"] getMaster] getName]
set rxmap [find_inst u_rxmap.u_macro]

proc add_flag {stage tone point data} {
    global flop_master flop_suffix edit_log
    set leaf [clock_leaf "u_rx_bmu.u_${stage}_gate.u_cell" $point]
    set name "[bit u_rx_bmu.${stage}_erase $tone]$flop_suffix"
    set flop [add_cell $flop_master $name [leaf_centre $leaf]]
    set tie_net [add_net [bit u_rx_bmu.${stage}_erase_high $tone]]
    connect [add_cell sg13g2_tiehi ${name}_tie [$flop getLocation]] [list L_HI $tie_net]
    set flag [add_net [bit u_rx_bmu.${stage}_erase $tone]]
    connect $flop [list CLK $leaf Q $flag RESET_B $tie_net]
    if {$data ne ""} { connect $flop [list D $data] }
    lappend edit_log [format "%-40s clock %s" $name [$leaf getName]]
    return $flop
}

set flags [dict create]
foreach tone {0 1} {
    set selects_of_tone [lindex $selects $tone]
    set distance_flop [add_flag distance $tone [centroid $selects_of_tone] ""]
    dict set flags distance $tone $distance_flop
    foreach select $selects_of_tone {
        connect $select [list [expr {[[$select getMaster] getName] eq "sg13g2_buf_2" ? "A" : "B_N"}] [pin_net $distance_flop Q]]
    }
}

# The spare bit reaches its flag through a buffer beside the macro pin,
# because the long route to the map stage alone breaks the 64 fF output
# load of the SRAM.
foreach tone {0 1} {
    set pin_name "A_DOUT\[[expr {15 + 16 * $tone}]\]"
    set pin [$rxmap findITerm $pin_name]
    set box [$pin getBBox]
    set macro_box [$rxmap getBBox]
    set outside [ord::microns_to_dbu 8.0]
    set y [expr {[$box yMin] + [$box yMax] < [$macro_box yMin] + [$macro_box yMax] ?
                 [$macro_box yMin] - $outside : [$macro_box yMax] + $outside}]
    set spare [add_net [bit u_rx_bmu.spare $tone]]
    connect [add_cell sg13g2_buf_4 [bit u_rx_bmu.erase_spare $tone] [list [$box xMin] $y]] \
        [list A [pin_net $rxmap $pin_name] X $spare]
    set map_flop [add_flag map $tone [centroid $map_registers] $spare]
    dict set flags map $tone $map_flop
    set distance_flop [dict get $flags distance $tone]
    set error_flop [add_flag error $tone [centroid [list $map_flop $distance_flop]] [pin_net $map_flop Q]]
    dict set flags error $tone $error_flop
    connect $distance_flop [list D [pin_net $error_flop Q]]
}

# ----------------------------------------------------------------------------
# Revision ID
# ----------------------------------------------------------------------------
# ID reads 0x5443_4D02. Bit 0 of the read data is the ID select ORed with
# the core's read data (an o21ai whose B1 is the inverted select), and bit 1
# the core's alone (a nor2b). An answer from the core and an ID answer are
# exclusive, so bit 0 loses the select by tying B1 high, and bit 1 gains it
# through a nand2b behind the nor2b.
set id_flops [lmap index {0 1} { find_inst "[bit u_apb_regs.apb_prdata $index]\$_DFF_PN0_" }]
set id_gates [lmap flop $id_flops { net_driver [pin_net $flop D] }]
lassign $id_gates bit0_gate bit1_gate
if {$bit0_gate eq "NULL" || [[$bit0_gate getMaster] getName] ne "sg13g2_o21ai_1" ||
    $bit1_gate eq "NULL" || [[$bit1_gate getMaster] getName] ne "sg13g2_nor2b_1"} {
    error "eco_erasure: the read data bits 0 and 1 are not the o21ai and nor2b that the ID edit expects"
}
set select_n [pin_net $bit0_gate B1]
set select_driver [net_driver $select_n]
if {$select_driver eq "NULL" || [[$select_driver getMaster] getName] ne "sg13g2_nand3_1"} {
    error "eco_erasure: the ID select of read data bit 0 is not a nand3"
}
set id_high [add_net u_apb_regs.id_revision_high]
connect [add_cell sg13g2_tiehi u_apb_regs.id_revision_tie [$bit0_gate getLocation]] [list L_HI $id_high]
[$bit0_gate findITerm B1] disconnect
connect $bit0_gate [list B1 $id_high]

set bit1_flop [lindex $id_flops 1]
set bit1_data [add_net [bit u_apb_regs.id_revision_data 1]]
set bit1_or [add_cell sg13g2_nand2b_1 [bit u_apb_regs.id_revision_or 1] [$bit1_gate getLocation]]
[$bit1_flop findITerm D] disconnect
connect $bit1_or [list A_N [pin_net $bit1_gate Y] B $select_n Y $bit1_data]
connect $bit1_flop [list D $bit1_data]
lappend hold_pins [$bit1_flop findITerm D]
lappend edit_log "[$bit0_gate getName]/B1 tied high, [$bit1_or getName] ORs the ID select into read data bit 1"

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
# Each flag register follows the nearest BMU register of a core_clk chain,
# and takes over that register's scan path to its successor. Its scan
# enable comes from the nearest scan-enable net with a free load.
set chain_file [open $::env(SCAN_LIST)]
set scan_list {}
foreach line [split [string trim [read $chain_file]] \n] {
    if {![regexp {^(\d+) (\S+) (\S+)$} $line -> chain domain name]} { error "eco_erasure: unread scan list line '$line'" }
    lappend scan_list [list $chain $domain $name]
}
close $chain_file

set scan_flops [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] findMTerm SCE] ne "NULL" && ![dict exists $new_cells [$inst getName]] &&
          ![string match spare_* [$inst getName]] ? $inst : [continue]}
}]

foreach stage {map error distance} {
    foreach tone {0 1} {
        set flop [dict get $flags $stage $tone]
        set best ""
        for {set position 0} {$position < [llength $scan_list] - 1} {incr position} {
            lassign [lindex $scan_list $position] chain domain name
            if {$domain ne "core_clk" || ![string match u_rx_bmu.* $name]} continue
            if {[lindex $scan_list $position+1 0] ne $chain} continue
            set reach [distance [find_inst $name] [$flop getLocation]]
            if {$best eq "" || $reach < $best_reach} {
                set best $position
                set best_reach $reach
            }
        }
        if {$best eq ""} { error "eco_erasure: no core_clk chain holds a BMU register" }
        lassign [lindex $scan_list $best] chain domain name
        set previous [find_inst $name]
        set successor [find_inst [lindex $scan_list $best+1 2]]

        set previous_out [pin_net $previous Q]
        unmix $previous_out $previous_out
        set scan_load ""
        foreach iterm [$previous_out getITerms] {
            if {[$iterm isInputSignal] && [on_scan_path $iterm]} { set scan_load $iterm }
        }
        if {$scan_load eq ""} { error "eco_erasure: [$previous getName] has no scan path to [$successor getName]" }
        $scan_load disconnect
        $scan_load connect [pin_net $flop Q]
        connect $flop [list SCD $previous_out]
        lappend hold_pins [$flop findITerm D] [$flop findITerm SCD] [$successor findITerm SCD]

        set enable ""
        foreach other [lsort -real -index 0 [lmap inst $scan_flops { list [distance $inst [$flop getLocation]] $inst }]] {
            set net [pin_net [lindex $other 1] SCE]
            if {[input_loads $net] < $fanout_limit} {
                set enable $net
                break
            }
        }
        if {$enable eq ""} { error "eco_erasure: no scan-enable net with a free load" }
        connect $flop [list SCE $enable]

        set scan_list [linsert $scan_list $best+1 [list $chain core_clk [$flop getName]]]
        lappend edit_log [format "%-40s chain %d after %s" [$flop getName] $chain $name]
    }
}

set listing [open $out_dir/scan_chains.txt w]
foreach entry $scan_list { puts $listing [join $entry " "] }
close $listing

# ----------------------------------------------------------------------------
# Hold on the new links
# ----------------------------------------------------------------------------
# The flag registers hop between leaves of different gated clocks, and the
# rewired scan inputs lost the repeater ahead of them. Each such input whose
# hold slack falls under the margin gets a delay cell, and a larger one while
# it stays under. Unchanged nets keep the base extraction here, because
# placement estimates differed from it by 0.2 ns on the clock trunks of the
# BMU gates. Edited nets carry no wire load, so the slack is pessimistic.
set hold_margin 0.05

# Pins in name order, not in the address order of their objects, which
# differs from run to run
proc compare_pins {a b} {
    string compare "[[$a getInst] getName]/[[$a getMTerm] getName]" "[[$b getInst] getName]/[[$b getMTerm] getName]"
}
set cells [sta_cell_map]
set hold_cells [dict create]
for {set round 0} {$round < [llength $hold_delay_cells]} {incr round} {
    set short {}
    foreach iterm [lsort -unique -command compare_pins $hold_pins] {
        set pin [[dict get $cells [[$iterm getInst] getName]] find_pin [[$iterm getMTerm] getName]]
        set slacks [lmap corner {slow fast} { worst_hold_slack [list $pin] $corner }]
        set slacks [lmap slack $slacks { expr {$slack eq "none" ? [continue] : $slack} }]
        if {[llength $slacks] && [tcl::mathfunc::min {*}$slacks] < $hold_margin} { lappend short $iterm }
    }
    if {![llength $short]} break
    foreach iterm $short {
        set key "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        if {[dict exists $hold_cells $key]} {
            [dict get $hold_cells $key] swapMaster [[ord::get_db] findMaster [lindex $hold_delay_cells $round]]
            continue
        }
        set index [expr {[dict size $hold_cells] + 1}]
        set delayed [add_net erase_hold${index}_out]
        set delay [add_cell [lindex $hold_delay_cells 0] erase_hold$index [[$iterm getInst] getLocation]]
        connect $delay [list A [$iterm getNet] X $delayed]
        $iterm disconnect
        $iterm connect $delayed
        dict set hold_cells $key $delay
    }
    set cells [sta_cell_map]
}
dict for {key delay} $hold_cells {
    lappend edit_log [format "%-40s hold %s %s" $key [$delay getName] [[$delay getMaster] getName]]
}

# ----------------------------------------------------------------------------
# Legalisation
# ----------------------------------------------------------------------------
# Every other cell is locked, so only the new cells move.
set targets [dict create]
dict for {name inst} $new_cells { dict set targets $name [$inst getLocation] }
set locked {}
foreach inst [$block getInsts] {
    if {[dict exists $new_cells [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
global_connect

# The nets on the new cells lose their wires and are routed again.
set touched [dict create]
dict for {name inst} $new_cells {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set touched [$net getName] $net }
    }
}
reroute $touched

set report [open $report_dir/eco_cells.txt w]
puts $report "cells added:       [dict size $new_cells]"
puts $report "nets routed again: [dict size $touched]"
puts $report ""
dict for {name inst} $new_cells {
    lassign [$inst getLocation] x y
    puts $report [format "%-52s %-22s %9.2f %9.2f  displaced %6.2f um" $name [[$inst getMaster] getName] \
        [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] [ord::dbu_to_microns [distance $inst [dict get $targets $name]]]]
}
puts $report ""
foreach line $edit_log { puts $report $line }
close $report
puts "eco_erasure: [dict size $new_cells] cells added, [dict size $touched] nets routed again"

# ----------------------------------------------------------------------------
# Fill, detailed route and antennas
# ----------------------------------------------------------------------------
filler_placement $fill_cells
global_connect
route_details $report_dir $eco_end_iteration

# Rerouting can push a neighbouring net over the ratio, so repair repeats
# while violations remain, up to three rounds.
set round 0
while {[set violations [check_antennas -report_file $report_dir/antenna_$round.txt]] && $round < 3} {
    puts "eco_erasure: antenna round $round, $violations nets over the ratio"
    remove_fillers
    repair_antennas $antenna_cell -iterations 5 -ratio_margin $antenna_ratio_margin -allow_congestion
    filler_placement $fill_cells
    global_connect
    route_details $report_dir $eco_end_iteration
    incr round
}
check_antennas -report_file $report_dir/antenna.txt
check_placement -verbose

# ----------------------------------------------------------------------------
# Views and reports
# ----------------------------------------------------------------------------
write_revision $out_dir ${design_name}_eco $report_dir [dict keys $new_cells]
