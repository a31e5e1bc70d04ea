# ============================================================================
# sram_hold.tcl  hold slack and delay cells at SRAM inputs
# ============================================================================
source checks/layout_load.tcl
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir
puts "parasitics  $parasitics"

# ----------------------------------------------------------------------------
# Hold and fan-in of every macro input
# ----------------------------------------------------------------------------
# Tied inputs (BIST pins, A_DLY and unused masks) have no hold check and are
# listed without a slack.
set macros [lmap cell [get_cells *.u_macro] { expr {[get_property $cell ref_name] in $sram_masters ? $cell : [continue]} }]
if {[llength $macros] != 8} { lappend failures "[llength $macros] SRAM instances found, 8 expected" }

set table [open $report_dir/sram_hold.txt w]
puts $table "# Hold slack at every SRAM input pin, written by checks/sram_hold.tcl"
puts $table "# Parasitics: $parasitics"
puts $table [format "%-16s %-16s %8s %8s %5s %5s %5s  %s" macro pin "slow" "fast" delay buf logic "launched by"]

foreach macro $macros {
    set name [get_full_name $macro]
    set fan_in [dict create delay {} buffer {}]
    set tied 0
    set timed 0
    set missing 0
    set worst(slow) ""
    set worst(fast) ""
    set pins [lmap pin [get_pins -of_objects $macro -filter "direction == input && lib_pin_name != A_CLK"] {
        list [get_property $pin lib_pin_name] $pin
    }]
    foreach entry [lsort -dictionary -index 0 $pins] {
        lassign $entry pin_name pin
        set net [get_nets -quiet -of_objects $pin]
        set driver [expr {[llength $net] ? [get_pins -of_objects $net -filter "direction == output"] : {}}]
        if {![llength $driver]} {
            puts $table [format "%-16s %-16s %8s %8s" $name $pin_name "open" "open"]
            lappend failures "$name/$pin_name: not driven"
            incr missing
            continue
        }
        if {[regexp $tie_pattern [get_property [get_cells -of_objects $driver] ref_name]]} {
            puts $table [format "%-16s %-16s %8s %8s" $name $pin_name "tied" "tied"]
            incr tied
            continue
        }

        set slacks {}
        foreach corner {slow fast} {
            set path [find_timing_paths -to $pin -path_delay min -scenes $corner]
            if {![llength $path]} {
                lappend slacks "none"
                lappend failures "$name/$pin_name: no hold check at the $corner corner"
                continue
            }
            set slack [get_property $path slack]
            lappend slacks [format "%.3f" $slack]
            if {$worst($corner) eq "" || $slack < $worst($corner)} { set worst($corner) $slack }
            if {$slack < 0.0} {
                lappend failures [format "%s/%s: hold slack %.3f ns at the %s corner" $name $pin_name $slack $corner]
            }
        }
        if {"none" in $slacks} { incr missing } else { incr timed }

        set launch [lmap start [get_fanin -to $pin -flat -startpoints_only] { get_full_name [get_cells -of_objects $start] }]
        set counts [dict create delay 0 buffer 0 logic 0]
        foreach cell [get_fanin -to $pin -flat -only_cells] {
            set cell_name [get_full_name $cell]
            if {$cell_name eq $name || $cell_name in $launch} continue
            set master [get_property $cell ref_name]
            if {[string match sg13g2_dlygate4sd* $master]} {
                set kind delay
            } elseif {[string match sg13g2_buf_* $master]} {
                set kind buffer
            } else {
                set kind logic
            }
            dict incr counts $kind
            if {$kind ne "logic"} {
                dict set fan_in $kind $cell_name [get_property [get_lib_cells -of_objects $cell] area]
            }
        }
        puts $table [format "%-16s %-16s %8s %8s %5d %5d %5d  %s" $name $pin_name {*}$slacks \
            [dict get $counts delay] [dict get $counts buffer] [dict get $counts logic] [join $launch " "]]
    }
    if {!$timed} { lappend failures "$name: no timed input pin" }

    # cells shared by several pins count once
    set summary($name) [list $timed $tied $missing $worst(slow) $worst(fast)]
    foreach kind {delay buffer} {
        set areas [dict values [dict get $fan_in $kind]]
        lappend summary($name) [llength $areas] [tcl::mathop::+ 0.0 {*}$areas]
    }
}
close $table

# ----------------------------------------------------------------------------
# Summary by macro
# ----------------------------------------------------------------------------
puts "\nhold slack at the SRAM inputs (ns) and fan-in cells (um2)"
puts [format "%-16s %5s %5s %5s %8s %8s %6s %9s %6s %9s" macro timed tied miss slow fast delay "area" buf "area"]
foreach macro $macros {
    set name [get_full_name $macro]
    lassign $summary($name) timed tied missing slow fast delay_count delay_area buffer_count buffer_area
    if {$slow eq ""} { set slow none } else { set slow [format %.3f $slow] }
    if {$fast eq ""} { set fast none } else { set fast [format %.3f $fast] }
    puts [format "%-16s %5d %5d %5d %8s %8s %6d %9.1f %6d %9.1f" $name $timed $tied $missing $slow $fast \
        $delay_count $delay_area $buffer_count $buffer_area]
}
puts "table       $report_dir/sram_hold.txt"

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
puts ""
foreach failure [lrange $failures 0 19] { puts "FAIL $failure" }
if {[llength $failures] > 20} { puts "FAIL and [expr {[llength $failures] - 20}] more" }
if {[llength $failures]} {
    puts "SRAM HOLD FAIL"
    exit 1
}
puts "SRAM HOLD PASS"
