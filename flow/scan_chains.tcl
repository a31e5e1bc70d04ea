# ============================================================================
# scan_chains.tcl  stitch scan chains by placed location
# ============================================================================

# ----------------------------------------------------------------------------
# Clock domain of a net, through buffers and clock gates
# ----------------------------------------------------------------------------
proc clock_root {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} { return "" }
        set master [[$driver getInst] getMaster]
        set through ""
        foreach name {CLK A} {
            set mterm [$master findMTerm $name]
            if {$mterm ne "NULL"} {
                set through [[$driver getInst] getITerm $mterm]
                break
            }
        }
        if {$through eq "" || [$through getNet] eq "NULL"} { return "" }
        set net [$through getNet]
    }
    return ""
}

proc pin_net {inst name} {
    set iterm [$inst findITerm $name]
    if {$iterm eq "NULL"} { return "NULL" }
    return [$iterm getNet]
}

# ----------------------------------------------------------------------------
# Scan flops, grouped so that synchronizer stages stay in order
# ----------------------------------------------------------------------------
set block [ord::get_db_block]
set synchronizers {}
set wrapper_file [open $::env(SYNTH_DIR)/wrappers.txt]
foreach line [split [read $wrapper_file] \n] {
    if {[lindex $line 0] in {sync_2ff reset_sync}} {
        lappend synchronizers [string map [list \[ {\[} \] {\]}] [lindex $line 1]]
    }
}
close $wrapper_file

set flops {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match spare_* [$inst getName]]} continue
    if {[$master findMTerm SCD] ne "NULL" && [$master findMTerm SCE] ne "NULL"} { lappend flops $inst }
}

# Each bit of a synchronizer becomes one unit, first stage first, so that a
# stage's Q feeds the next stage's SCD and nothing else in the chain, and no
# chain ends on a first stage.
set grouped {}
set units {}
foreach prefix $synchronizers {
    set members [lmap inst $flops { expr {[string first "$prefix." [$inst getName]] == 0 ? $inst : [continue]} }]
    set outputs {}
    foreach inst $members { dict set outputs [[pin_net $inst Q] getName] $inst }
    set loads {}
    foreach inst $members { dict set loads [[pin_net $inst D] getName] $inst }
    set count 0
    foreach inst $members {
        if {[dict exists $outputs [[pin_net $inst D] getName]]} continue
        set unit [list $inst]
        while {[dict exists $loads [[pin_net [lindex $unit end] Q] getName]]} {
            lappend unit [dict get $loads [[pin_net [lindex $unit end] Q] getName]]
            if {[llength $unit] > [llength $members]} { error "scan: synchronizer $prefix loops" }
        }
        if {[llength $unit] < 2} { error "scan: synchronizer $prefix has a single stage at [$inst getName]" }
        lappend units $unit
        incr count [llength $unit]
        foreach member $unit { dict set grouped [$member getName] 1 }
    }
    if {$count != [llength $members]} { error "scan: synchronizer $prefix has flops in no stage order" }
}
foreach inst $flops {
    if {![dict exists $grouped [$inst getName]]} { lappend units [list $inst] }
}

# ----------------------------------------------------------------------------
# Chains by domain, ordered in a serpentine over bands of the core
# ----------------------------------------------------------------------------
set band [ord::microns_to_dbu $scan_band_height]
set domain_units {}
foreach unit $units {
    set first [lindex $unit 0]
    set domain [clock_root [pin_net $first CLK]]
    if {$domain ni $scan_domains} { error "scan: [$first getName] is clocked from '$domain'" }
    lassign [$first getLocation] x y
    set row [expr {$y / $band}]
    set key [expr {$row % 2 ? -$x : $x}]
    dict lappend domain_units $domain [list $row $key $unit]
}

set scan_en [[$block findBTerm scan_en] getNet]
foreach inst $flops { [$inst findITerm SCE] connect $scan_en }

set report [open $stage_dir/reports/scan_chains.txt w]
set listing [open $stage_dir/scan_chains.txt w]
set chain 0
foreach domain $scan_domains {
    set sorted [lsort -integer -index 0 [lsort -integer -index 1 [dict get $domain_units $domain]]]
    set total 0
    foreach entry $sorted { incr total [llength [lindex $entry 2]] }

    # Equal shares, cut between units
    set chains {}
    set current {}
    set length 0
    set share 1
    foreach entry $sorted {
        set unit [lindex $entry 2]
        lappend current {*}$unit
        incr length [llength $unit]
        if {$share < $scan_chains_per_domain && $length >= round($share * $total / double($scan_chains_per_domain))} {
            lappend chains $current
            set current {}
            incr share
        }
    }
    lappend chains $current

    foreach members $chains {
        set scan_in [$block findBTerm "scan_in\[$chain\]"]
        set scan_out [$block findBTerm "scan_out\[$chain\]"]
        set previous [$scan_in getNet]
        foreach inst $members {
            [$inst findITerm SCD] connect $previous
            set previous [pin_net $inst Q]
            puts $listing "$chain $domain [$inst getName]"
        }

        # The RTL ties each scan output low. The port moves to the last
        # flop's output and the tie cell goes.
        set old [$scan_out getNet]
        $scan_out disconnect
        $scan_out connect $previous
        foreach iterm [$old getITerms] {
            set inst [$iterm getInst]
            if {[regexp $tie_pattern [[$inst getMaster] getName]] && [llength [$old getITerms]] == 1} {
                odb::dbInst_destroy $inst
                break
            }
        }
        if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} { odb::dbNet_destroy $old }

        puts $report [format "chain %d  %-8s %5d flops  %s .. %s" $chain $domain [llength $members] \
            [[lindex $members 0] getName] [[lindex $members end] getName]]
        incr chain
    }
}
close $listing
close $report
