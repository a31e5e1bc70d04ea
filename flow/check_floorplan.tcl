# ============================================================================
# check_floorplan.tcl  floorplan and scan targets of the placed block
# ============================================================================
# Any error, including one that stops a check from running, ends the session
# with a non-zero exit. RATIO and UTILIZATION override the targets.
#
# The outline targets are the specification's own figures (Specification,
# section 10.1: a 1.25:1 die whose core holds the cells and macros at 52%
# at the floorplan), typed here and not read from the flow's settings, so a
# wrong setting fails the check. Rounding the core to whole rows (half a row
# is 1.89 um) and sites moves the utilization by under 0.2 point and the
# ratio by under 0.02% at this size; the tolerances allow 0.25 point and 0.5%.
set spec_ratio                 1.25
set spec_ratio_tolerance       0.005
set spec_utilization           0.52
set spec_utilization_tolerance 0.0025
set input_db $::env(INPUT_DB)
source flow/load.tcl
source flow/pin_order.tcl
set block [ord::get_db_block]
set failures {}
set passed {}

proc verdict {item problems} {
    global failures passed
    if {[llength $problems]} {
        foreach problem [lrange $problems 0 19] { lappend failures "$item: $problem" }
        if {[llength $problems] > 20} { lappend failures "$item: [expr {[llength $problems] - 20}] more" }
    } else {
        lappend passed $item
    }
}

proc microns {value} { ord::dbu_to_microns $value }

set die [$block getDieArea]
set core [$block getCoreArea]
set row_pitch [ord::microns_to_dbu $row_height]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
set ratio_target [expr {[info exists ::env(RATIO)] && $::env(RATIO) ne "" ? $::env(RATIO) : $spec_ratio}]
set ratio [expr {double([$die dx]) / [$die dy]}]
set problems {}
if {abs($ratio / $ratio_target - 1.0) > $spec_ratio_tolerance} {
    lappend problems [format "die %.2f x %.2f um is %.4f:1, not %.4f:1 within %.1f%%" \
        [microns [$die dx]] [microns [$die dy]] $ratio $ratio_target [expr {100 * $spec_ratio_tolerance}]]
}
verdict outline $problems

# ----------------------------------------------------------------------------
# Utilization at the floorplan
# ----------------------------------------------------------------------------
# The floorplan sized the core from the synthesized cell area and the macros,
# so both come from its report and the core from this database.
set utilization_target [expr {[info exists ::env(UTILIZATION)] && $::env(UTILIZATION) ne "" ? $::env(UTILIZATION) : $spec_utilization}]
set outline [open $::env(FLOORPLAN_DIR)/reports/outline.txt]
set text [read $outline]
close $outline
if {![regexp {cell area, um2\s+([0-9.]+)} $text -> cell_area] ||
    ![regexp {macro area, um2\s+([0-9.]+)} $text -> macro_area]} {
    error "utilization: the floorplan report has no cell or macro area"
}
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set utilization [expr {($cell_area + $macro_area) / $core_area}]
set problems {}
if {abs($utilization - $utilization_target) > $spec_utilization_tolerance} {
    lappend problems [format "%.2f%% of the core, not %.2f%% within %.2f points" \
        [expr {100 * $utilization}] [expr {100 * $utilization_target}] [expr {100 * $spec_utilization_tolerance}]]
}
verdict utilization $problems

# ----------------------------------------------------------------------------
# Macros: orientation, facing, places
# ----------------------------------------------------------------------------
set pin_edges {
    u_rxmap south  u_delay north  u_feq north  u_txmap north
    u_surv0 north  u_surv1 south  u_surv2 north  u_surv3 south
}
set problems {}
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    if {![regexp {^(\w+)\.u_macro$} $name -> wrapper] || ![dict exists $pin_edges $wrapper]} {
        lappend problems "$name is no planned macro"
        continue
    }
    dict set macros $wrapper $inst
    set orientation [$inst getOrient]
    if {$orientation ni {R0 MX}} { lappend problems "$name is $orientation, not R0 or MX" }
    set facing [expr {$orientation eq "MX" ? "north" : "south"}]
    if {$facing ne [dict get $pin_edges $wrapper]} {
        lappend problems "$name faces $facing, not [dict get $pin_edges $wrapper]"
    }
}
if {[dict size $macros] != [dict size $pin_edges]} {
    lappend problems "[dict size $macros] of [dict size $pin_edges] macros found"
    verdict macros $problems
    error "macros missing, no further checks"
}

proc box_of {macros wrapper} { [dict get $macros $wrapper] getBBox }
proc gap {lower upper} { microns [expr {[$upper yMin] - [$lower yMax]}] }

# channel widths, within a row
foreach {lower upper width} [list u_surv0 u_surv1 $survivor_channel u_surv2 u_surv3 $survivor_channel \
                                  u_delay u_rxmap $tone_channel] {
    set measured [gap [box_of $macros $lower] [box_of $macros $upper]]
    if {$measured < $width - 0.01 || $measured > $width + $row_height} {
        lappend problems [format "channel %s to %s is %.2f um, not %.1f" $lower $upper $measured $width]
    }
}
if {[gap [box_of $macros u_surv1] [box_of $macros u_surv2]] < 0} { lappend problems "u_surv1 and u_surv2 overlap" }

# survivor column at the south-east, one column
set column_x [[box_of $macros u_surv0] xMin]
foreach wrapper {u_surv1 u_surv2 u_surv3} {
    if {[[box_of $macros $wrapper] xMin] != $column_x} { lappend problems "$wrapper leaves the survivor column" }
}
if {[[box_of $macros u_surv0] yMin] != [$core yMin]} { lappend problems "u_surv0 is not on the south core edge" }
set east_gap [microns [expr {[$core xMax] - [[box_of $macros u_surv0] xMax]}]]
if {$east_gap > $survivor_east_gap + $site_width} { lappend problems "survivor column is $east_gap um from the east core edge" }

# tone maps and FEQ row
if {[[box_of $macros u_delay] xMin] != [$core xMin] || [[box_of $macros u_delay] yMin] != [$core yMin]} {
    lappend problems "u_delay is not at the south-west corner"
}
set strip [microns [expr {[$core yMax] - [[box_of $macros u_feq] yMax]}]]
if {$strip > $north_strip || $strip < $north_strip - $row_height} {
    lappend problems "u_feq is $strip um below the north core edge, not $north_strip"
}
if {[[box_of $macros u_txmap] yMin] != [[box_of $macros u_feq] yMin]} { lappend problems "u_txmap is not in the u_feq row" }
if {[[box_of $macros u_txmap] xMax] != [$core xMax]} { lappend problems "u_txmap is not at the east core edge" }
verdict macros $problems

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------
# No row within the pin-edge halo of a macro, a hard blockage over the wider
# keep-out, and no cell inside either.
set problems {}
set keep_outs {}
set halo_pin [ord::microns_to_dbu $halo_pin_edge]
set halo_other [ord::microns_to_dbu $halo_other_edge]
dict for {wrapper inst} $macros {
    set box [$inst getBBox]
    set north [expr {[$inst getOrient] eq "MX"}]
    set keep_out [list [expr {[$box xMin] - $halo_other}] \
                       [expr {[$box yMin] - ($north ? $halo_other : $halo_pin)}] \
                       [expr {[$box xMax] + $halo_other}] \
                       [expr {[$box yMax] + ($north ? $halo_pin : $halo_other)}]]
    lappend keep_outs $wrapper $keep_out
    set covered 0
    foreach blockage [$block getBlockages] {
        set area [$blockage getBBox]
        if {[$blockage isSoft]} continue
        if {[$area xMin] <= [lindex $keep_out 0] && [$area yMin] <= [lindex $keep_out 1] &&
            [$area xMax] >= [lindex $keep_out 2] && [$area yMax] >= [lindex $keep_out 3]} { set covered 1 }
    }
    if {!$covered} { lappend problems "$wrapper has no hard blockage over its keep-out" }
    foreach row [$block getRows] {
        set area [$row getBBox]
        if {[$area xMin] < [$box xMax] + $halo_pin && [$box xMin] - $halo_pin < [$area xMax] &&
            [$area yMin] < [$box yMax] + $halo_pin && [$box yMin] - $halo_pin < [$area yMax]} {
            lappend problems "row [$row getName] enters the halo of $wrapper"
        }
    }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach {wrapper keep_out} $keep_outs {
        lassign $keep_out x0 y0 x1 y1
        if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
            lappend problems "[$inst getName] lies in the keep-out of $wrapper"
        }
    }
}
verdict keep-outs $problems

# ----------------------------------------------------------------------------
# Pins against the pin order
# ----------------------------------------------------------------------------
set problems {}
set listed {}
foreach {span pins} [read_pin_order $pin_order_file] {
    lassign $span edge from to
    set length [expr {$edge eq "north" ? [$die dx] : [$die dy]}]
    set slack [ord::microns_to_dbu 1.0]
    set previous ""
    foreach pin $pins {
        lappend listed $pin
        set bterm [$block findBTerm $pin]
        if {$bterm eq "NULL"} {
            lappend problems "$pin is no port"
            continue
        }
        set boxes [concat {*}[lmap bpin [$bterm getBPins] { $bpin getBoxes }]]
        if {[llength $boxes] != 1} {
            lappend problems "$pin has [llength $boxes] shapes"
            continue
        }
        set box [lindex $boxes 0]
        set layer [[$box getTechLayer] getName]
        if {$layer ne $pin_layer($edge)} { lappend problems "$pin is on $layer, not $pin_layer($edge)" }
        if {$edge eq "north"} {
            set on_edge [expr {[$box yMax] == [$die yMax]}]
            set along [expr {([$box xMin] + [$box xMax]) / 2 - [$die xMin]}]
        } else {
            set on_edge [expr {[$box xMin] == [$die xMin]}]
            set along [expr {[$die yMax] - ([$box yMin] + [$box yMax]) / 2}]
        }
        if {!$on_edge} { lappend problems "$pin is not on the $edge edge" }
        if {$along < $from * $length - $slack || $along > $to * $length + $slack} {
            lappend problems "$pin lies outside its span $from to $to"
        }
        if {$previous ne "" && $along <= $previous} { lappend problems "$pin is out of order" }
        set previous $along
    }
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[$bterm getName] ni $listed} { lappend problems "[$bterm getName] is not in the pin order" }
}
verdict pins $problems

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------
set problems {}
set tech [$block getTech]
set signal_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
foreach layer [list $routing_layer_min $routing_layer_max] {
    if {$layer ni $signal_layers} { lappend problems "signal routing setting reaches $layer" }
}
foreach bterm [$block getBTerms] {
    set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {$supply && $layer ne "TopMetal2"} { lappend problems "supply pin [$bterm getName] on $layer" }
            if {!$supply && $layer ni $signal_layers} { lappend problems "signal pin [$bterm getName] on $layer" }
        }
    }
}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    foreach shape [$wire getShapes] {
        if {[$shape isVia]} continue
        set layer [[$shape getTechLayer] getName]
        if {$layer ni $signal_layers} { lappend problems "net [$net getName] on $layer" }
    }
}
verdict layers $problems

# ----------------------------------------------------------------------------
# TopMetal2 spacing
# ----------------------------------------------------------------------------
# The kit's TM2.bR: where a TopMetal2 line wider than 5 um runs beside
# another for more than 50 um, the two keep 5 um apart.
set problems {}
set shapes {}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal2"} continue
            lappend shapes [list [$net getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
}
set wide [ord::microns_to_dbu 5.0]
set run [ord::microns_to_dbu 50.0]
for {set i 0} {$i < [llength $shapes]} {incr i} {
    lassign [lindex $shapes $i] net0 ax0 ay0 ax1 ay1
    for {set j [expr {$i + 1}]} {$j < [llength $shapes]} {incr j} {
        lassign [lindex $shapes $j] net1 bx0 by0 bx1 by1
        set width [expr {max(min($ax1 - $ax0, $ay1 - $ay0), min($bx1 - $bx0, $by1 - $by0))}]
        if {$width <= $wide} continue
        set overlap_x [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
        set overlap_y [expr {min($ay1, $by1) - max($ay0, $by0)}]
        if {$overlap_x > $run && $overlap_y < $wide && $overlap_y > -$wide && !($overlap_y >= 0 && $net0 eq $net1)} {
            lappend problems [format "%s and %s TopMetal2 lines %.2f um apart over %.1f um" \
                $net0 $net1 [microns [expr {-$overlap_y}]] [microns $overlap_x]]
        }
        if {$overlap_y > $run && $overlap_x < $wide && $overlap_x > -$wide && !($overlap_x >= 0 && $net0 eq $net1)} {
            lappend problems [format "%s and %s TopMetal2 lines %.2f um apart over %.1f um" \
                $net0 $net1 [microns [expr {-$overlap_x}]] [microns $overlap_y]]
        }
    }
}
if {![llength $shapes]} { lappend problems "no TopMetal2 supply lines" }
puts "check_floorplan: [llength $shapes] TopMetal2 lines measured"
verdict topmetal2 $problems

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
# Every flop is a scan flop, and each chain runs from scan_in[i] to
# scan_out[i] through SCD, buffers aside, inside one clock domain.
set problems {}
set scan_flops {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    if {[$master findMTerm SCD] ne "NULL"} {
        if {[string match spare_* [$inst getName]]} continue
        dict set scan_flops [$inst getName] $inst
    } elseif {[regexp {^sg13g2_(dfrbp|dfrbpq|dllr|dlhr|dlhq|dllrq|dlhrq)_} [$master getName]]} {
        lappend problems "[$inst getName] is a [$master getName], not a scan flop"
    }
}
if {![dict size $scan_flops]} { lappend problems "no scan flops" }

# Steps from a net through buffers to the SCD pins and ports that it feeds.
proc scan_sinks {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} { lappend found [list port [$bterm getName]] }
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SCD"} { lappend found [list flop $inst] }
            if {$pin eq "A" && [regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} {
                set output [[$inst findITerm X] getNet]
                if {$output ne "NULL"} { lappend nets $output }
            }
        }
    }
    return $found
}

proc clock_domain {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver ""
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
        if {$driver eq ""} { return "" }
        set next [[$driver getInst] findITerm CLK]
        if {$next eq "NULL"} { set next [[$driver getInst] findITerm A] }
        if {$next eq "NULL"} { return "" }
        set net [$next getNet]
    }
    return ""
}

set first_stages {}
set wrapper_file [open $::env(SYNTH_DIR)/wrappers.txt]
set wrappers [split [string trim [read $wrapper_file]] \n]
close $wrapper_file
foreach line $wrappers {
    lassign $line module path
    set path [string map [list \[ {\[} \] {\]}] $path]
    set members [lmap name [dict keys $scan_flops] { expr {[string first "$path." $name] == 0 ? $name : [continue]} }]
    if {$module eq "clock_gate"} {
        set cell [$block findInst "$path.u_cell"]
        if {$cell eq "NULL" || [[$cell getMaster] getName] ne "sg13g2_slgcp_1"} {
            lappend problems "clock gate $path lost its sg13g2_slgcp_1"
        }
        continue
    }
    if {[llength $members] < 2} { lappend problems "$module $path keeps [llength $members] flops" }
    set outputs [lmap name $members { [[[dict get $scan_flops $name] findITerm Q] getNet] getName }]
    foreach name $members {
        if {[[[[dict get $scan_flops $name] findITerm D] getNet] getName] ni $outputs} { lappend first_stages $name }
    }
}

set seen {}
set lengths {}
set chain 0
while {[set scan_in [$block findBTerm "scan_in\[$chain\]"]] ne "NULL"} {
    set net [$scan_in getNet]
    set domain ""
    set length 0
    set last ""
    while 1 {
        set sinks [scan_sinks $net]
        set flops [lmap sink $sinks { expr {[lindex $sink 0] eq "flop" ? [lindex $sink 1] : [continue]} }]
        set ports [lmap sink $sinks { expr {[lindex $sink 0] eq "port" && [string match scan_out* [lindex $sink 1]] ? [lindex $sink 1] : [continue]} }]
        if {[llength $flops] + [llength $ports] != 1} {
            lappend problems "chain $chain forks or stops after [expr {$last eq "" ? "scan_in\[$chain\]" : $last}]"
            break
        }
        if {[llength $ports]} {
            if {[lindex $ports 0] ne "scan_out\[$chain\]"} { lappend problems "chain $chain ends at [lindex $ports 0]" }
            break
        }
        set inst [lindex $flops 0]
        set last [$inst getName]
        if {[dict exists $seen $last]} {
            lappend problems "$last is in two chains or a loop"
            break
        }
        dict set seen $last $chain
        set flop_domain [clock_domain $inst]
        if {$domain eq ""} { set domain $flop_domain }
        if {$flop_domain ne $domain} { lappend problems "chain $chain mixes $domain and $flop_domain at $last" }
        incr length
        set net [[$inst findITerm Q] getNet]
    }
    if {$last in $first_stages} { lappend problems "chain $chain ends on the synchronizer stage $last" }
    dict lappend lengths $domain $length
    puts "check_floorplan: chain $chain on $domain, $length flops"
    incr chain
}

if {$chain != $scan_chains_per_domain * [llength $scan_domains]} { lappend problems "$chain chains" }
foreach domain $scan_domains {
    if {![dict exists $lengths $domain]} {
        lappend problems "no chain on $domain"
        continue
    }
    set domain_lengths [dict get $lengths $domain]
    if {[llength $domain_lengths] != $scan_chains_per_domain} {
        lappend problems "[llength $domain_lengths] chains on $domain, not $scan_chains_per_domain"
    }
    set spread [expr {[tcl::mathfunc::max {*}$domain_lengths] - [tcl::mathfunc::min {*}$domain_lengths]}]
    if {$spread > 2} { lappend problems "chains on $domain differ by $spread flops" }
}
foreach name [dict keys $scan_flops] {
    if {![dict exists $seen $name]} { lappend problems "$name is on no chain" }
}
verdict scan $problems

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
foreach item $passed { puts "PASS $item" }
foreach failure $failures { puts "FAIL $failure" }
if {[llength $failures]} {
    puts "FLOORPLAN CHECK FAIL ([llength $failures])"
    exit 1
}
puts "FLOORPLAN CHECK PASS"
