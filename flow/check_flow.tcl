# ============================================================================
# check_flow.tcl  one mode's constraints, macros and supplies
# ============================================================================
# Any error, including one that stops a check from running, ends the session
# with a non-zero exit.
set input_db $::env(INPUT_DB)
source flow/load.tcl
set block [ord::get_db_block]
set failures {}

# ----------------------------------------------------------------------------
# Constraints of one mode
# ----------------------------------------------------------------------------
set mode $::env(MODE)
sta::redirect_string_begin
set status [catch { read_sdc constraints/$mode.sdc } message]
set text [sta::redirect_string_end]
if {$status} { lappend failures "$mode: constraints stopped: $message" }
foreach line [split $text \n] {
    if {[regexp {WARNING STA-\d+} $line]} { lappend failures "$mode: $line" }
}

sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -no_output_delay -generated_clocks -loops
set text [sta::redirect_string_end]
# The clock pins of spare flops are tied, so they are the only unclocked
# register pins allowed.
set listing 0
set unclocked_count 0
set unclocked {}
foreach line [split $text \n] {
    if {[regexp {^Warning: (.*)} $line -> what]} {
        set listing [regexp {There are (\d+) unclocked register/latch pins} $what -> unclocked_count]
        if {!$listing} { lappend failures "$mode: $what" }
    } elseif {$listing && [string trim $line] ne ""} {
        lappend unclocked [string trim $line]
    }
}
set spare_clocks [lsearch -all -inline -glob $unclocked spare_*/CLK]
if {[llength $unclocked] != $unclocked_count || [llength $spare_clocks] != $unclocked_count} {
    lappend failures "$mode: $unclocked_count unclocked register pins, [llength $spare_clocks] of them on spare flops"
}
puts "check_flow: $mode constraints read, setup checked, [llength $spare_clocks] spare flop clock pins tied"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
set core [$block getCoreArea]
set grid [ord::microns_to_dbu $mfg_grid]
set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
if {[llength $macros] != [llength [lsort -unique [lmap inst $macros { $inst getName }]]]} {
    lappend failures "macros: duplicate names"
}
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend failures "$name: placement status [$inst getPlacementStatus]"
    }
    if {[$inst getOrient] ni {R0 MX}} { lappend failures "$name: orientation [$inst getOrient]" }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "$name: outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} { lappend failures "$name: off the manufacturing grid" }
    foreach other $macros {
        if {$other eq $inst} continue
        set them [$other getBBox]
        if {[$box xMin] < [$them xMax] && [$them xMin] < [$box xMax] &&
            [$box yMin] < [$them yMax] && [$them yMin] < [$box yMax]} {
            lappend failures "$name: overlaps [$other getName]"
        }
    }
}
puts "check_flow: [llength $macros] macros checked"

if {[catch { check_placement -verbose } message]} { lappend failures "placement: $message" }

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------
set floating 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            if {[incr floating] <= 20} { lappend failures "supply: [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net" }
        }
    }
}
if {$floating > 20} { lappend failures "supply: [expr {$floating - 20}] more supply pins not connected" }
foreach net {VDD VSS} {
    if {[catch { check_power_grid -net $net } message]} { lappend failures "supply: $net: $message" }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
foreach failure $failures { puts "FAIL $failure" }
if {[llength $failures]} {
    puts "FLOW CHECK FAIL ([llength $failures])"
    exit 1
}
puts "FLOW CHECK PASS"
