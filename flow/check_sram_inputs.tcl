# ============================================================================
# check_sram_inputs.tcl  SRAM inputs come from flops without reset
# ============================================================================
# A flop with an asynchronous reset can change an SRAM input between clock
# edges, inside the macro's hold window, so every flop in the fan-in of an
# SRAM data, address, mask or enable pin must have its reset tied off.
set input_db $::env(INPUT_DB)
source flow/load.tcl
set block [ord::get_db_block]
set failures {}
set checked_pins 0
set checked_flops 0

# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------
proc is_flop {master} {
    return [regexp {^sg13g2_s?df} [$master getName]]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

proc reset_tied {inst} {
    set reset [$inst findITerm RESET_B]
    if {$reset eq "NULL" || $reset eq ""} { return 1 }
    set net [$reset getNet]
    if {$net eq "NULL"} { return 0 }
    set driver [driver_of $net]
    if {$driver eq ""} { return 0 }
    return [string equal [[[$driver getInst] getMaster] getName] sg13g2_tiehi]
}

# ----------------------------------------------------------------------------
# Fan-in of every macro input
# ----------------------------------------------------------------------------
set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
if {[llength $macros] != 8} { lappend failures "expected 8 macros, found [llength $macros]" }

foreach macro $macros {
    foreach iterm [$macro getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {![regexp {^A_(ADDR|DIN|BM|MEN|WEN|REN)} $pin]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            lappend failures "[$macro getName]/$pin: unconnected"
            continue
        }
        incr checked_pins

        # Walk back through gates until flops, ports or ties
        set frontier [list $net]
        set seen [dict create]
        set depth 0
        while {[llength $frontier] > 0 && $depth < 40} {
            set next {}
            foreach walk_net $frontier {
                if {[dict exists $seen [$walk_net getId]]} continue
                dict set seen [$walk_net getId] 1
                set driver [driver_of $walk_net]
                if {$driver eq ""} continue
                set inst [$driver getInst]
                set master [$inst getMaster]
                if {[is_flop $master]} {
                    incr checked_flops
                    if {![reset_tied $inst]} {
                        lappend failures "[$macro getName]/$pin: driven by [$inst getName] ([$master getName]) with a live reset"
                    }
                    continue
                }
                foreach input [$inst getITerms] {
                    if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                        lappend next [$input getNet]
                    }
                }
            }
            set frontier $next
            incr depth
        }
        if {[llength $frontier] > 0} {
            lappend failures "[$macro getName]/$pin: fan-in deeper than 40 gates"
        }
    }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
puts "check_sram_inputs: $checked_pins macro input pins, $checked_flops driving flops"
if {$checked_pins == 0} { lappend failures "no macro input pin was checked" }
foreach failure $failures { puts "FAIL $failure" }
if {[llength $failures] > 0} {
    puts "check_sram_inputs: FAIL, [llength $failures] findings"
    exit 1
}
puts "check_sram_inputs: PASS"
