# ============================================================================
# eco_metal.tcl  stall flag from spare cells, wires and vias only
# ============================================================================
set input_db   $::env(ECO_DB)
set input_spef $::env(ECO_SPEF)
set start_dir  start
source flow/eco_edit.tcl

set fanout_limit 8

# Nets longer than this from driver to farthest load get a spare buffer
# beside the driver, um
set buffer_reach 400.0

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
# A spare is free while its outputs are open and every input is on a tie
# net. Cells are taken nearest first, and every pin that the edit leaves
# alone stays on its tie.
proc tie_net {net} {
    global tie_pattern
    set driver [net_driver $net]
    expr {$driver ne "NULL" && [regexp $tie_pattern [[$driver getMaster] getName]]}
}

set free_spares {}
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    set free 1
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL"} { set free 0 }
        if {[$iterm isInputSignal] && ($net eq "NULL" || ![tie_net $net])} { set free 0 }
    }
    if {$free && ![regexp $tie_pattern [[$inst getMaster] getName]]} { lappend free_spares $inst }
}
puts "eco_metal: [llength $free_spares] free spare cells"

set used_spares {}
set touched [dict create]
set edit_log {}

proc touch {net} {
    global touched
    dict set touched [$net getName] $net
}

proc take_spare {master point} {
    global free_spares used_spares edit_log
    set best ""
    foreach inst $free_spares {
        if {[[$inst getMaster] getName] ne $master} continue
        set reach [distance $inst $point]
        if {$best eq "" || $reach < $best_reach} {
            set best $inst
            set best_reach $reach
        }
    }
    if {$best eq ""} { error "eco_metal: no free spare $master" }
    set free_spares [lsearch -all -inline -not -exact $free_spares $best]
    lappend used_spares $best
    $best setDoNotTouch 0
    lappend edit_log [format "%-12s %-18s %7.1f um from its target" [$best getName] $master \
        [ord::dbu_to_microns [expr {round($best_reach)}]]]
    return $best
}

# A spare pin leaves its tie net for a logic net. Both nets are rerouted.
proc rewire {inst pins} {
    foreach {pin net} $pins {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} { error "eco_metal: [[$inst getMaster] getName] has no pin $pin" }
        set old [$iterm getNet]
        if {$old ne "NULL"} {
            $old setDoNotTouch 0
            $iterm disconnect
            touch $old
        }
        $iterm connect $net
        touch $net
    }
}

proc input_pins {net} {
    lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }
}

# The leaf net of the same source as a reference pin's net, with a free
# load, whose driver is nearest the point
proc free_leaf {reference point} {
    global block fanout_limit
    set source [buffered_source [$reference getNet]]
    set pin_name [[$reference getMTerm] getName]
    set best ""
    foreach net [$block getNets] {
        set driver [net_driver $net]
        if {$driver eq "NULL" || ![regexp {^sg13g2_buf_} [[$driver getMaster] getName]]} continue
        if {[llength [input_pins $net]] >= $fanout_limit} continue
        set sinks [lmap iterm [input_pins $net] { expr {[[$iterm getMTerm] getName] eq $pin_name ? 1 : [continue]} }]
        if {![llength $sinks] || [buffered_source $net] ne $source} continue
        set reach [distance $driver $point]
        if {$best eq "" || $reach < $best_reach} {
            set best $net
            set best_reach $reach
        }
    }
    if {$best eq ""} { error "eco_metal: no free leaf below [$source getName] for $pin_name" }
    return $best
}

# ----------------------------------------------------------------------------
# Edit
# ----------------------------------------------------------------------------
# The incremental global route starts from the stored routes. Fill stays
# where it is.
global_route -start_incremental -allow_congestion

# ----------------------------------------------------------------------------
# Revision ID
# ----------------------------------------------------------------------------
# ID reads 0x5443_4D03: read data bit 0 takes the ID select again, which the
# tone-erasure revision had tied off. The tie cell keeps its net, now with
# no load: with no net at all the sign-off counted it as a removed cell.
set bit0_flop [find_inst "[bit u_apb_regs.apb_prdata 0]\$_DFF_PN0_"]
set bit0_gate [net_driver [pin_net $bit0_flop D]]
set bit1_or [find_inst [bit u_apb_regs.id_revision_or 1]]
set id_tie [find_inst u_apb_regs.id_revision_tie]
set id_high [pin_net $id_tie L_HI]
if {[[$bit0_gate findITerm B1] getNet] ne $id_high} {
    error "eco_metal: read data bit 0 does not take the tone-erasure revision's tie"
}
set select_n [pin_net $bit1_or B]
[$bit0_gate findITerm B1] disconnect
[$bit0_gate findITerm B1] connect $select_n
touch $select_n
touch $id_high
lappend edit_log "[$bit0_gate getName]/B1 back on the ID select [$select_n getName], [$id_tie getName] left without a load"

# ----------------------------------------------------------------------------
# Stall flag
# ----------------------------------------------------------------------------
# The flag mirrors the other STATUS bits: D is the set term ORed with Q held
# unless bit 4 of a STATUS write clears it.
# The inverted STATUS write is the input that the hold gates of bits 0 and 1
# share, through buffers or not.
set hold_gates {}
foreach index {0 1} {
    set status [find_inst "[bit u_mem_arb.status_q $index]\$_DFF_PN0_"]
    set hold_gate [net_driver [pin_net [net_driver [pin_net $status D]] B]]
    if {[[$hold_gate getMaster] getName] ne "sg13g2_o21ai_1"} {
        error "eco_metal: STATUS bit $index is not held through the o21ai that the edit expects"
    }
    lappend hold_gates $hold_gate
}
set status0 [find_inst "[bit u_mem_arb.status_q 0]\$_DFF_PN0_"]
set shared [lmap pin {A1 A2} { [buffered_source [pin_net [lindex $hold_gates 1] $pin]] getName }]
set write_n ""
foreach pin {A1 A2} {
    if {[[buffered_source [pin_net [lindex $hold_gates 0] $pin]] getName] in $shared} { set write_n [pin_net [lindex $hold_gates 0] $pin] }
}
if {$write_n eq ""} { error "eco_metal: the hold gates of STATUS bits 0 and 1 share no input" }
set wdata [pin_net [find_inst "[bit u_apb_regs.req_wdata 4]\$_DFF_P_"] Q]
set status_select [pin_net [find_inst "[bit u_mem_arb.target_q 9]\$_DFFE_PN0P_"] Q]
set fft_valid [pin_net [[lindex [input_pins [[$block findBTerm fft_valid] getNet]] 0] getInst] X]
set fft_ready [pin_net [net_driver [[$block findBTerm fft_ready] getNet]] A]

foreach net [list $write_n $wdata $status_select $fft_valid $fft_ready] {
    if {[llength [input_pins $net]] >= $fanout_limit} { error "eco_metal: [$net getName] has no free load" }
}

set flop [take_spare sg13g2_sdfrbpq_1 [$status0 getLocation]]
set flag [add_net u_mem_arb.rx_stalled]
set clock_leaf [free_leaf [$status0 findITerm CLK] [$flop getLocation]]
set reset_leaf [free_leaf [$status0 findITerm RESET_B] [$flop getLocation]]
rewire $flop [list CLK $clock_leaf RESET_B $reset_leaf]
[$flop findITerm Q] connect $flag
touch $flag
lappend edit_log "[$flop getName] clock [$clock_leaf getName], reset [$reset_leaf getName]"

set wdata_n [add_net u_mem_arb.rx_stalled_wdata_n]
set keep_n [add_net u_mem_arb.rx_stalled_keep_n]
set set_n [add_net u_mem_arb.rx_stalled_set_n]
set next [add_net u_mem_arb.rx_stalled_next]

set invert [take_spare sg13g2_inv_1 [$flop getLocation]]
rewire $invert [list A $wdata]
rewire $invert [list Y $wdata_n]

set keep [take_spare sg13g2_o21ai_1 [$flop getLocation]]
rewire $keep [list A1 $wdata_n A2 $write_n B1 $flag Y $keep_n]

set fft_point [centroid [list [net_driver $fft_valid] [net_driver $fft_ready]]]
set stall [take_spare sg13g2_nand2b_1 $fft_point]
rewire $stall [list A_N $fft_ready B $fft_valid Y $set_n]

set merge [take_spare sg13g2_nand2_1 [$flop getLocation]]
rewire $merge [list A $set_n B $keep_n Y $next]
rewire $flop [list D $next]

# ----------------------------------------------------------------------------
# Read path
# ----------------------------------------------------------------------------
# STATUS bit 4 of the acknowledge data is ORed in ahead of its register.
set ack4 [find_inst "[bit u_mem_arb.ack_rdata 4]\$_DFF_P_"]
set read_old [pin_net $ack4 D]
set read_term_n [add_net u_mem_arb.rx_stalled_read_n]
set read_new [add_net u_mem_arb.rx_stalled_read_value]

set read_and [take_spare sg13g2_nand2_1 [$ack4 getLocation]]
rewire $read_and [list A $flag B $status_select Y $read_term_n]
set read_or [take_spare sg13g2_nand2b_1 [$ack4 getLocation]]
[$ack4 findITerm D] disconnect
rewire $read_or [list A_N $read_old B $read_term_n Y $read_new]
rewire $ack4 [list D $read_new]

# ----------------------------------------------------------------------------
# Long wires
# ----------------------------------------------------------------------------
# A new net that runs far from its driver gets a spare buffer beside the
# driver, so no driver is resized.
foreach net [list $set_n $flag $read_term_n $keep_n $next $wdata_n] {
    set driver [net_driver $net]
    set span 0
    foreach iterm [input_pins $net] { set span [expr {max($span, [distance [$iterm getInst] [$driver getLocation]])}] }
    if {[ord::dbu_to_microns [expr {round($span)}]] <= $buffer_reach} continue
    set buffer [take_spare sg13g2_buf_8 [$driver getLocation]]
    set far [add_net "[$net getName]_far"]
    set loads [input_pins $net]
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $far
    }
    rewire $buffer [list A $net X $far]
    lappend edit_log "[$net getName] spans [format %.0f [ord::dbu_to_microns [expr {round($span)}]]] um, driven on by [$buffer getName]"
}

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
reroute $touched

set rerouted [dict size $touched]
puts "eco_metal: [llength $used_spares] spare cells used, $rerouted nets routed again"
route_details $report_dir $eco_end_iteration

# A long new route can break the antenna ratio. Each net over it takes the
# spare diode nearest the pin that breaks it, and is routed again.
proc antenna_violators {report_file} {
    set violators [dict create]
    set handle [open $report_file]
    foreach line [split [read $handle] \n] {
        if {[regexp {^\s*Net:\s+(\S+)} $line -> net_name]} continue
        if {[regexp {^\s*Pin:\s+(\S+)/\S+} $line -> inst_name]} continue
        if {[string match *VIOLATED* $line] && ![dict exists $violators $net_name]} {
            dict set violators $net_name $inst_name
        }
    }
    close $handle
    return $violators
}

set round 0
while {[check_antennas -report_file $report_dir/antenna_$round.txt] && $round < 3} {
    set violators [antenna_violators $report_dir/antenna_$round.txt]
    puts "eco_metal: antenna round $round, [dict size $violators] nets over the ratio"
    global_route -start_incremental -allow_congestion
    set touched [dict create]
    dict for {net_name inst_name} $violators {
        set net [$block findNet $net_name]
        set inst [$block findInst $inst_name]
        if {$net eq "NULL" || $inst eq "NULL"} { error "eco_metal: antenna report names $net_name at $inst_name, not found" }
        set diode [take_spare $antenna_cell [$inst getLocation]]
        rewire $diode [list A $net]
        lappend edit_log "[$diode getName] guards $net_name at $inst_name"
    }
    incr rerouted [dict size $touched]
    reroute $touched
    route_details $report_dir $eco_end_iteration
    incr round
}
if {[check_antennas -report_file $report_dir/antenna.txt]} {
    error "eco_metal: nets over the antenna ratio after $round rounds of spare diodes"
}

set report [open $report_dir/eco_cells.txt w]
puts $report "spare cells used:  [llength $used_spares]"
puts $report "spare cells free:  [llength $free_spares]"
puts $report "nets routed again: $rerouted, and [expr {$round}] antenna rounds"
puts $report ""
foreach line $edit_log { puts $report $line }
close $report
check_placement -verbose

# ----------------------------------------------------------------------------
# Views and reports
# ----------------------------------------------------------------------------
write_revision $out_dir ${design_name}_metal $report_dir [lmap inst $used_spares { $inst getName }]
