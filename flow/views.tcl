# ============================================================================
# views.tcl  timing views of one mode and corner
# ============================================================================
source flow/settings.tcl
set_thread_count $::env(NUM_THREADS)

set typ_lib       $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib
set sram_typ_libs [lmap master $sram_masters { string cat $sram_dir/lib/${master}_typ_1p20V_25C.lib }]

# ----------------------------------------------------------------------------
# Database and one corner
# ----------------------------------------------------------------------------
# Each corner gets a session of its own, because with several corners loaded
# the fast model takes the slow corner's clock-to-output.
set mode   $::env(MODE)
set corner $::env(CORNER)
set role   $::env(ROLE)
if {$role ni {views check}} { error "views: unknown role $role" }
read_db $::env(INPUT_DB)
set block [ord::get_db_block]
switch $corner {
    slow    { set libs [list $slow_lib {*}$sram_slow_libs] }
    typ     { set libs [list $typ_lib {*}$sram_typ_libs] }
    fast    { set libs [list $fast_lib {*}$sram_fast_libs] }
    default { error "views: unknown corner $corner" }
}
foreach lib $libs { read_liberty $lib }
source $rc_script

# ----------------------------------------------------------------------------
# Parasitics and constraints
# ----------------------------------------------------------------------------
# The parasitics are read before the SDC, so that the mean clock arrival is
# measured on them, and again after it, because OpenSTA times a load set
# after read_spef wrongly until the SPEF is read again. Estimates from
# placement serve only to develop on a database that has no routes yet.
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]
if {$spef ne ""} {
    set parasitics "from [file tail $spef]"
} elseif {[info exists ::env(PARASITICS)] && $::env(PARASITICS) eq "placement"} {
    set parasitics "estimated from placement, not for hand-off"
    puts "views: no SPEF, parasitics $parasitics"
} else {
    error "views: no SPEF given"
}
proc annotate {spef} {
    if {$spef ne ""} { read_spef $spef } else { estimate_parasitics -placement }
}

# The standalone SDC is checked as an integrator reads it, without the
# flow's clock_tree_built flag.
annotate $spef
if {$role eq "check"} {
    set sdc_file $::env(SDC)
    set ::sdc_corner $corner
} else {
    set sdc_file constraints/$mode.sdc
    set ::clock_tree_built 1
}
read_sdc $sdc_file
annotate $spef

# Every driver must be annotated, except unused inputs (apb_paddr[1:0]),
# whose nets have no wire, and outputs with no load: the spare cells' open
# outputs, and in the metal revision the tie cell that the tone-erasure
# revision's ID edit added and the metal edit leaves without a load.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers.\n(.*)Found (\d+) partially} $annotation -> count listed partial]} {
    error "views: parasitic annotation not understood"
}
set missing {}
set open_outputs 0
foreach driver $listed {
    set bterm [$block findBTerm $driver]
    if {$bterm ne "NULL" && [llength [[$bterm getNet] getITerms]] == 0} continue
    if {$bterm eq "NULL"} {
        set net [[sta::sta_to_db_pin [get_pins $driver]] getNet]
        if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] == 1} {
            incr open_outputs
            continue
        }
    }
    lappend missing $driver
}
puts "views: $count unannotated drivers, [expr {$count - [llength $missing] - $open_outputs}] of them unused inputs,\
    $open_outputs outputs with no load"
if {[llength $missing] || $partial} {
    error "views: parasitics missing on [llength $missing] drivers and partly on $partial, first [lindex $missing 0]"
}

# ----------------------------------------------------------------------------
# Slack by path group and port
# ----------------------------------------------------------------------------
proc slack_text {value} {
    if {![string is double -strict $value] || abs($value) > 1e20} { return none }
    format %.4f $value
}

# An input without loads (apb_paddr[1:0]) ends no path, and OpenSTA gives its
# port a meaningless slack.
set ports {}
set port_slack [dict create]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set port [$bterm getName]
    lappend ports $port
    if {[llength [[$bterm getNet] getITerms]] == 0} {
        dict set port_slack $port {max none min none}
        continue
    }
    foreach delay {max min} {
        dict set port_slack $port $delay [slack_text [get_property [get_ports $port] slack_$delay]]
    }
}
set ports [lsort $ports]
set group_slack [dict create]
foreach group [sta::path_group_names] {
    if {$group eq "unconstrained"} continue
    foreach delay {max min} {
        set ends [find_timing_paths -path_delay $delay -path_group [list $group] \
                      -group_path_count 1 -endpoint_path_count 1]
        set worst none
        foreach end $ends { set worst [slack_text [sta::time_sta_ui [$end slack]]] }
        dict set group_slack $group $delay $worst
    }
}
set slack_file [open $::env(SLACK_FILE) w]
puts $slack_file [list sdc $sdc_file mode $mode corner $corner]
dict for {group delays} $group_slack {
    puts $slack_file [list group $group max [dict get $delays max] min [dict get $delays min]]
}
foreach port $ports {
    puts $slack_file [list port $port {*}[dict get $port_slack $port]]
}
close $slack_file
puts "views: slack of [dict size $group_slack] path groups and [llength $ports] ports in $::env(SLACK_FILE)"
if {$role eq "check"} { exit }

# ----------------------------------------------------------------------------
# Timing reports
# ----------------------------------------------------------------------------
# Worst slack of each port group, then the worst paths of each path group
set output_dir $::env(OUTPUT_DIR)
file mkdir $output_dir/timing
set interfaces {
    "FFT and IFFT"   {^i?fft_}
    "framer"         {^frm_}
    "control"        {^apb_p}
    "resets"         {_rst_n$}
    "scan"           {^scan_(in|out)}
}
set origin "$mode mode, $corner corner, [file tail $::env(INPUT_DB)], parasitics $parasitics, $sdc_file"
foreach {check delay} {setup max hold min} {
    set report_file $output_dir/timing/${design_name}_${mode}_${corner}_$check.rpt
    set report [open $report_file w]
    puts $report "$check timing, $origin\n"
    puts $report [format "%-16s %10s" "path group" "WNS (ns)"]
    dict for {group delays} $group_slack {
        puts $report [format "%-16s %10s" $group [dict get $delays $delay]]
    }
    puts $report [format "%-16s %10d\n" "failing ends" [sta::endpoint_violation_count $delay]]
    puts $report [format "%-16s %10s" "ports" "WNS (ns)"]
    foreach {name pattern} $interfaces {
        set worst none
        foreach port [lsearch -all -inline -regexp $ports $pattern] {
            set slack [dict get $port_slack $port $delay]
            if {$slack ne "none" && ($worst eq "none" || $slack < $worst)} { set worst $slack }
        }
        puts $report [format "%-16s %10s" $name $worst]
    }
    puts $report ""
    close $report
    report_checks -path_delay $delay -group_path_count 10 -endpoint_path_count 1 \
        -fields {slew cap fanout} -digits 3 >> $report_file
    puts "views: $report_file"
}

# The reference arrival of each clock, the register that at_mean_arrival
# chose and its early and late clock arrival, for the standalone SDC
set arrival_file [open $::env(ARRIVAL_FILE) w]
foreach clock [all_clocks] {
    set name [get_name $clock]
    set words [at_mean_arrival $name]
    set at [lsearch -exact $words -reference_pin]
    if {$at < 0} { error "views: at_mean_arrival gave no reference pin for $name" }
    set pin [lindex $words $at+1]
    puts $arrival_file [list $name [get_full_name $pin] \
        [format %.4f [get_property $pin arrival_min_rise]] [format %.4f [get_property $pin arrival_max_rise]]]
}
close $arrival_file
puts "views: reference arrivals in $::env(ARRIVAL_FILE)"
if {$mode ne "func"} { exit }

# ----------------------------------------------------------------------------
# Clock ports without a driver, nominal delays
# ----------------------------------------------------------------------------
# write_timing_model counts the SDC's driving cell of a clock port into every
# arc, so the clock ports' driver is cleared, leaving a sharp edge at the pin.
# OpenSTA has no unset_driving_cell, and a null cell does the same.
set clock_ports [get_ports {core_clk apb_clk}]
set root [get_pins -of_objects [get_nets [[[$block findBTerm core_clk] getNet] getName]] -filter "direction == input"]
set before [get_property [lindex $root 0] arrival_max_rise]
foreach port $clock_ports {
    sta::set_drive_cell_cmd NULL NULL $port NULL 0 0 NULL rise_fall all
}
set after [get_property [lindex $root 0] arrival_max_rise]
if {$after >= $before} { error "views: the clock ports' driving cell was not cleared" }
puts [format "views: clock driver cleared, core_clk root input from %.3f to %.3f ns" $before $after]

# write_timing_model applies the SDC's derates to the clock-to-output arcs
# only, and leaves setup, hold and clock-tree arcs nominal, so the derates
# are set to 1 and the whole model is nominal.
foreach side {-early -late} {
    foreach kind {-cell_delay -net_delay} { set_timing_derate $side $kind 1.0 }
}

# ----------------------------------------------------------------------------
# Clock insertion
# ----------------------------------------------------------------------------
# SRAM clock pins are listed apart
set clocks_file $output_dir/timing/${design_name}_clocks_$corner.txt
set report [open $clocks_file w]
puts $report "nominal clock insertion from a sharp edge at the pin, ns, $origin\n"
puts $report [format "%-9s %-10s %6s %8s %8s %8s %8s" clock sinks count min mean max skew]
foreach clock {core_clk apb_clk} {
    set arrivals [dict create registers {} SRAMs {}]
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        set kind [expr {[get_property $pin lib_pin_name] eq "A_CLK" ? "SRAMs" : "registers"}]
        dict lappend arrivals $kind [get_property $pin arrival_max_rise]
    }
    dict for {kind values} $arrivals {
        if {![llength $values]} continue
        set low  [tcl::mathfunc::min {*}$values]
        set high [tcl::mathfunc::max {*}$values]
        puts $report [format "%-9s %-10s %6d %8.3f %8.3f %8.3f %8.3f" $clock $kind [llength $values] \
            $low [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] $high [expr {$high - $low}]]
    }
}
close $report
puts "views: $clocks_file"

# ----------------------------------------------------------------------------
# Liberty and LEF
# ----------------------------------------------------------------------------
# write_timing_model kept the derated clock-to-output after the derates were
# set to 1, until the parasitics were read again, so they are read again here.
set lib_file $output_dir/${design_name}_$corner.lib
annotate $spef
write_timing_model -library_name ${design_name}_$corner -cell_name $design_name $lib_file
set written [list $lib_file]

# The abstract does not depend on the corner, so only the slow session
# writes it.
if {$corner eq "slow"} {
    set lef_file $output_dir/$design_name.lef
    write_abstract_lef -bloat_occupied_layers $lef_file
    lappend written $lef_file
}

# Origin line, and the pins of each view against the ports
set origin "generated by flow/views.tcl from [file tail $::env(INPUT_DB)]"
foreach file $written {
    if {![file exists $file] || [file size $file] == 0} { error "views: $file missing or empty" }
    set channel [open $file]
    set text [read $channel]
    close $channel
    if {[file extension $file] eq ".lib"} {
        set pattern {\n\s*pin\("([^"]+)"\)}
        set text "/* $origin, mode $mode, corner $corner, parasitics $parasitics, clock ports undriven, nominal delays */\n$text"
    } else {
        set pattern {\n\s*PIN\s+(\S+)}
        set text "# $origin\n$text"
    }
    set names [lmap {match name} [regexp -all -inline $pattern $text] { set name }]
    foreach supply {VDD VSS} {
        if {$supply ni $names} { error "views: $file has no $supply pin" }
    }
    set names [lsort [lsearch -all -inline -not -regexp $names {^(VDD|VSS)$}]]
    if {$names ne $ports} {
        error "views: the [llength $names] signal pins of $file differ from the [llength $ports] ports"
    }
    set channel [open $file w]
    puts -nonewline $channel $text
    close $channel
    puts "views: $file, [llength $names] signal pins, [file size $file] bytes"
}
