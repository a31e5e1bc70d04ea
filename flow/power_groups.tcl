# ============================================================================
# power_groups.tcl  power at the workload by group, and the clock tree's figures
# ============================================================================
# Reads a layout, its typical-corner parasitics (a SPEF, or placement or
# global-route estimates where none is given) and an activity file of the
# workload (Tcl that sets each pin's toggle density and duty, as the
# sign-off's power check writes it), and prints the power of each group that
# the clock and power plan of the specification (Power, section 12) counts:
#   clock buffers by level, clock gates, SRAM clock taps, clock wires,
#   register clock pins, SRAM clock pins, clock cell inputs, registers,
#   hold buffers and delay cells, spare cells, fill, decap and antenna
#   cells, other data logic, macros, and leakage of each.
# A clock net's switching power is split between its wire and its load pins
# in the ratio of their capacitance. Pins that the activity file does not
# name (cells that a later run added) take their clock root's activity on
# clock nets, where the root is the port or the clock gate; data pins left
# unnamed are counted and printed, and the timer's propagated defaults
# stand for them.
# Environment: INPUT_DB, POWER_SPEF (or empty), POWER_ACTIVITY, POWER_OUT
# (TSV of groups), POWER_TREE (text: the clock tree's figures),
# NUM_THREADS, and for estimates without a SPEF, POWER_ESTIMATE
# (placement or global_route).
source flow/settings.tcl
set_thread_count $::env(NUM_THREADS)
read_liberty $typ_lib
foreach lib $sram_typ_libs { read_liberty $lib }
read_db $::env(INPUT_DB)
set block [ord::get_db_block]
set spef [expr {[info exists ::env(POWER_SPEF)] ? $::env(POWER_SPEF) : ""}]
if {$spef ne ""} {
    read_spef $spef
} else {
    source $rc_script
    estimate_parasitics -$::env(POWER_ESTIMATE)
}
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
set_cmd_units -time ns -capacitance pF -resistance kOhm
if {![file exists $::env(POWER_ACTIVITY)]} { error "power_groups: no activity file $::env(POWER_ACTIVITY)" }
namespace eval ::so {}
source $::env(POWER_ACTIVITY)

set scene [sta::cmd_scene]
proc user_activity {pin} { expr {[lindex [get_property $pin activity] 2] eq "user"} }

# ----------------------------------------------------------------------------
# Clock network: levels and activity
# ----------------------------------------------------------------------------
# Walk from each clock port through buffers, inverters and clock gates.
# A clock cell's level counts the clock cells from the port to it.
array set level {}
array set clock_net {}
array set pin_cap {}
set unnamed_clock 0
# Settings wait for the end of the walk, since each one makes the timer
# propagate activity again at the next query.
set settings {}
set queue {}
foreach clock [all_clocks] {
    foreach port [$clock sources] {
        lappend queue [list [get_nets [get_full_name $port]] 0 [lrange [get_property $port activity] 0 1]]
    }
}
while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net depth activity
    set clock_net($net) 1
    foreach load [get_pins -of_objects $net -filter "direction == input"] {
        set inst [get_cells -of_objects $load]
        set master [get_property $inst ref_name]
        if {![regexp {^sg13g2_(buf|inv)_} $master] && $master ne "sg13g2_slgcp_1"} continue
        if {$master eq "sg13g2_slgcp_1" && [get_property $load lib_pin_name] ne "CLK"} continue
        if {[info exists level($inst)]} continue
        set level($inst) [expr {$depth + 1}]
        foreach output [get_pins -of_objects $inst -filter "direction == output"] {
            set next_net [get_nets -quiet -of_objects $output]
            if {$next_net eq ""} continue
            set next $activity
            # A gate cloned after the activity was written runs as its original.
            set original [regsub {_clone\d+$} [get_full_name $inst] {}]
            if {$original ne [get_full_name $inst] && ![user_activity $output] &&
                [llength [set twin [get_pins -quiet $original/[get_property $output lib_pin_name]]]]} {
                set activity [lrange [get_property $twin activity] 0 1]
                set next $activity
            }
            if {[user_activity $output]} {
                set next [lrange [get_property $output activity] 0 1]
            } else {
                incr unnamed_clock
                lappend settings $output $activity
                foreach sink [get_pins -of_objects $next_net -filter "direction == input"] {
                    if {![user_activity $sink]} { lappend settings $sink $activity }
                }
            }
            lappend queue [list $next_net $level($inst) $next]
        }
    }
}
foreach {pin activity} $settings { sta::set_power_pin_activity $pin {*}$activity }

proc load_cap {pin} {
    global pin_cap
    set key "[get_property [get_cells -of_objects $pin] ref_name]/[get_property $pin lib_pin_name]"
    if {![info exists pin_cap($key)]} {
        set lib_pin [get_lib_pins -quiet $key]
        set pin_cap($key) [expr {$lib_pin eq "" ? 0.0 : [get_property [lindex $lib_pin 0] capacitance] * 1e-12}]
    }
    return $pin_cap($key)
}

# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------
set registers [dict create]
foreach inst [all_registers -cells] { dict set registers $inst 1 }
set groups [dict create]
proc add {group internal switching leakage {count 1}} {
    global groups
    if {![dict exists $groups $group]} { dict set groups $group [list 0 0.0 0.0 0.0] }
    lassign [dict get $groups $group] n i s l
    dict set groups $group [list [expr {$n + $count}] [expr {$i + $internal}] [expr {$s + $switching}] [expr {$l + $leakage}]]
}
set clock_wire_nets {}
foreach sta_inst [sta::network_leaf_instances] {
    set inst [sta::sta_to_db_inst $sta_inst]
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    lassign [sta::instance_power $sta_inst $scene] internal switching leakage
    if {[regexp {^(sg13g2_fill|sg13g2_decap|sg13g2_antenna)} $master]} {
        add "fill, decap and antenna cells" $internal $switching $leakage
        continue
    }
    if {[info exists level($sta_inst)]} {
        if {$master eq "sg13g2_slgcp_1"} {
            set group "clock gates"
        } elseif {[string match sram_clock_tap_* $name]} {
            set group "SRAM clock taps"
        } else {
            set group [format "clock buffers, level %02d" $level($sta_inst)]
        }
        add $group $internal 0.0 $leakage
        # The output net's switching power, split by capacitance
        foreach output [get_pins -of_objects $sta_inst -filter "direction == output"] {
            set net [get_nets -quiet -of_objects $output]
            if {$net eq ""} continue
            set total [$net capacitance $scene max]
            set wire [$net wire_capacitance $scene max]
            if {$total <= 0.0} continue
            add "clock wires" 0.0 [expr {$switching * $wire / $total}] 0.0 0
            lappend clock_wire_nets $net
            foreach load [get_pins -of_objects $net -filter "direction == input"] {
                set load_inst [get_cells -of_objects $load]
                if {[[[sta::sta_to_db_inst $load_inst] getMaster] isBlock]} {
                    set pin_group "SRAM clock pins"
                } elseif {[dict exists $registers $load_inst]} {
                    set pin_group "register clock pins"
                } else {
                    set pin_group "clock cell inputs"
                }
                add $pin_group 0.0 [expr {$switching * [load_cap $load] / $total}] 0.0 0
            }
        }
        continue
    }
    if {[[$inst getMaster] isBlock]} {
        set group macros
    } elseif {[string match spare_* $name]} {
        set group "spare cells"
    } elseif {[string match hold* $name] || [string match sg13g2_dlygate* $master]} {
        set group "hold buffers and delay cells"
    } elseif {[dict exists $registers $sta_inst]} {
        set group registers
    } else {
        set group "other data logic"
    }
    add $group $internal $switching $leakage
}
set unnamed_data 0
foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin direction] eq "output" && ![user_activity $pin]} { incr unnamed_data }
}

# Clock wire length: the centre lines of the routed segments where a net
# has wires (the router's own report reads about 1.5% more, with the line
# ends), half the bounding box's perimeter where it has none yet.
proc wire_length_um {net} {
    set decoder [odb::dbWireDecoder]
    $decoder begin [$net getWire]
    set length 0
    set previous {}
    # Opcodes: 0 path, 1 junction, 2 short, 3 virtual wire, 4 and 5 points,
    # 12 the end.
    while {[set op [$decoder next]] != 12} {
        if {$op in {0 2 3}} { set previous {} }
        if {$op in {1 4 5}} {
            set point [$decoder getPoint]
            if {[llength $previous] && $op != 1} {
                incr length [expr {abs([lindex $point 0] - [lindex $previous 0]) + abs([lindex $point 1] - [lindex $previous 1])}]
            }
            set previous $point
        }
    }
    expr {$length / double([[ord::get_db_block] getDbUnitsPerMicron])}
}
set wire_um 0.0
set estimated_wire 0
foreach net [lmap net $clock_wire_nets { sta::sta_to_db_net $net }] {
    if {[$net getWire] ne "NULL"} {
        set wire_um [expr {$wire_um + [wire_length_um $net]}]
    } else {
        incr estimated_wire
        set box [$net getTermBBox]
        set wire_um [expr {$wire_um + ([$box dx] + [$box dy]) / double([$block getDbUnitsPerMicron])}]
    }
}

set out [open $::env(POWER_OUT) w]
puts $out "group\tcells\tinternal_mw\tswitching_mw\tleakage_mw\ttotal_mw"
set sums {0.0 0.0 0.0}
set clock_sum 0.0
foreach group [lsort [dict keys $groups]] {
    lassign [dict get $groups $group] n i s l
    set t [expr {$i + $s + $l}]
    puts $out [format "%s\t%d\t%.4f\t%.4f\t%.5f\t%.4f" $group $n [expr {$i * 1e3}] [expr {$s * 1e3}] [expr {$l * 1e3}] [expr {$t * 1e3}]]
    lset sums 0 [expr {[lindex $sums 0] + $i}]
    lset sums 1 [expr {[lindex $sums 1] + $s}]
    lset sums 2 [expr {[lindex $sums 2] + $l}]
    if {[regexp {^(clock|SRAM clock|register clock)} $group]} { set clock_sum [expr {$clock_sum + $t}] }
}
lassign $sums i s l
puts $out [format "all\t-\t%.4f\t%.4f\t%.5f\t%.4f" [expr {$i * 1e3}] [expr {$s * 1e3}] [expr {$l * 1e3}] [expr {($i + $s + $l) * 1e3}]]
puts $out [format "clock network\t-\t-\t-\t-\t%.4f" [expr {$clock_sum * 1e3}]]
close $out

# ----------------------------------------------------------------------------
# The clock tree's figures
# ----------------------------------------------------------------------------
set tree [open $::env(POWER_TREE) w]
set per_level [dict create]
foreach inst [array names level] {
    dict incr per_level [format "%2d %s" $level($inst) [get_property $inst ref_name]]
}
puts $tree "clock cells by level (level counts clock cells from the port):"
foreach key [lsort [dict keys $per_level]] { puts $tree [format "  level %s: %d" $key [dict get $per_level $key]] }
puts $tree [format "clock nets: %d, clock wire length: %.0f um (%d nets estimated from their bounding box)" \
    [array size clock_net] $wire_um $estimated_wire]
puts $tree "clock pins named by no activity, given their root's: $unnamed_clock"
puts $tree "data output pins named by no activity (timer's defaults): $unnamed_data"
close $tree
puts "power_groups: [file tail $::env(POWER_OUT)] written"
