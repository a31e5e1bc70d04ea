# ============================================================================
# scan_trace.tcl  trace scan chains through a gate-level netlist
# ============================================================================
source flow/settings.tcl

set netlist $::env(NETLIST)
set listing_file $::env(SCAN_LIST)
set lengths_file $::env(LENGTHS)

foreach path [list $netlist $listing_file] {
    if {![file exists $path]} {
        puts "SCAN TRACE FAIL: $path not found"
        exit 1
    }
}

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs { read_lef $lef }
read_verilog $netlist
suppress_message ORD 2011
link_design $design_name
set block [ord::get_db_block]

# Names as the placed database and the listing write them, without escapes
proc plain {name} { string map {\\ {}} $name }

# Spare flops (spare_*) with their scan enable on a tie-low cell are off
# the chains by design, and are counted apart.
proc tied_low {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return 0 }
    foreach other [$net getITerms] {
        if {[$other isOutputSignal] && [[[$other getInst] getMaster] getName] eq "sg13g2_tielo"} { return 1 }
    }
    return 0
}

set scan_flops {}
set spare_flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master findMTerm SCD] ne "NULL" && [$master findMTerm SCE] ne "NULL"} {
        if {[string match spare_* [plain [$inst getName]]] && [tied_low [$inst findITerm SCE]]} {
            incr spare_flops
            continue
        }
        dict set scan_flops [plain [$inst getName]] $inst
    }
}

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------
# A chain link may pass buffers, delay cells and inverters. Any other cell
# between a Q and the next SCD ends the trace, so such a chain fails.
set repeater {^sg13g2_(buf_[0-9]+|dlygate[0-9a-z]+_[0-9]+)$}
set inverter {^sg13g2_inv_[0-9]+$}

# Scan inputs and scan outputs reached from a net, each with the inversion
# on the way
proc scan_loads {net inverted} {
    global repeater inverter
    set loads {}
    foreach bterm [$net getBTerms] {
        set name [plain [$bterm getName]]
        if {[string match {scan_out*} $name]} { lappend loads [list port $name $inverted] }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set cell [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SCD"} {
            lappend loads [list flop [plain [$inst getName]] $inverted]
        } elseif {[regexp $repeater $cell] || [regexp $inverter $cell]} {
            set flip [expr {$inverted ^ [regexp $inverter $cell]}]
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend loads {*}[scan_loads [$output getNet] $flip]
                }
            }
        }
    }
    return $loads
}

set failures {}
set traced {}
set chain_flops {}
for {set chain 0} {$chain < 8} {incr chain} {
    set members {}
    set inverted 0
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        lappend failures "chain $chain: scan_in\[$chain\] is missing or unconnected"
        dict set chain_flops $chain {}
        continue
    }
    set net [$bterm getNet]
    set end ""
    while {1} {
        set loads [scan_loads $net $inverted]
        if {[llength $loads] != 1} {
            lappend failures "chain $chain: after [llength $members] flops the path reaches [llength $loads] scan inputs: [join [lmap load $loads {lindex $load 1}] {, }]"
            break
        }
        lassign [lindex $loads 0] kind name inverted
        if {$kind eq "port"} {
            set end $name
            break
        }
        if {[dict exists $traced $name]} {
            lappend failures "chain $chain: $name is reached twice"
            break
        }
        dict set traced $name $chain
        lappend members $name
        set q [[dict get $scan_flops $name] findITerm Q]
        if {$q eq "NULL" || [$q getNet] eq "NULL"} {
            lappend failures "chain $chain: $name has no Q net"
            break
        }
        set net [$q getNet]
    }
    if {$end ne "" && $end ne "scan_out\[$chain\]"} {
        lappend failures "chain $chain: ends on $end"
    }
    dict set chain_flops $chain $members
    dict set chain_inverted $chain $inverted
}

set untraced [lmap name [dict keys $scan_flops] { expr {[dict exists $traced $name] ? [continue] : $name} }]
if {[llength $untraced] > 0} {
    lappend failures "[llength $untraced] scan flops are on no chain, first [lindex $untraced 0]"
}

# ----------------------------------------------------------------------------
# Cross-check with the flow's listing
# ----------------------------------------------------------------------------
set listed {}
set file [open $listing_file]
set line_number 0
foreach line [split [read $file] \n] {
    incr line_number
    if {[string trim $line] eq ""} continue
    if {![regexp {^([0-7]) (\S+) (\S+)$} $line -> chain domain name]} {
        lappend failures "listing line $line_number not understood: $line"
        continue
    }
    dict lappend listed $chain [plain $name]
}
close $file

for {set chain 0} {$chain < 8} {incr chain} {
    set expected [expr {[dict exists $listed $chain] ? [dict get $listed $chain] : {}}]
    set found [dict get $chain_flops $chain]
    if {[llength $expected] != [llength $found]} {
        lappend failures "chain $chain: [llength $found] flops traced, [llength $expected] listed"
    } else {
        for {set index 0} {$index < [llength $found]} {incr index} {
            if {[lindex $found $index] ne [lindex $expected $index]} {
                lappend failures "chain $chain: position $index holds [lindex $found $index], listed [lindex $expected $index]"
                break
            }
        }
    }
}

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------
set out [open $lengths_file w]
for {set chain 0} {$chain < 8} {incr chain} {
    set length [llength [dict get $chain_flops $chain]]
    set inverted [expr {[dict exists $chain_inverted $chain] ? [dict get $chain_inverted $chain] : 0}]
    puts $out "$chain $length $inverted"
    puts [format "chain %d  %5d flops  inverted %d" $chain $length $inverted]
}
close $out
puts "[dict size $scan_flops] scan flops in the netlist, [dict size $traced] on chains, $spare_flops spare flops off the chains"

foreach failure $failures { puts "  $failure" }
if {[llength $failures] > 0} {
    puts "SCAN TRACE FAIL: [llength $failures] problems"
    exit 1
}
puts "SCAN TRACE PASS"
