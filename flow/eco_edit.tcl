# ============================================================================
# eco_edit.tcl  start and netlist helpers of the scripted ECOs
# ============================================================================
# The script that sources this file names input_db, input_spef and
# start_dir, the report folder of the timing before the edit.
source flow/load.tcl
set ::clock_tree_built 1
source $rc_script
source flow/reports.tcl
routing_model
set block [ord::get_db_block]
set out_dir $::env(OUT_DIR)
set report_dir $out_dir/reports
file mkdir $report_dir/$start_dir

# ----------------------------------------------------------------------------
# Timing before the edit
# ----------------------------------------------------------------------------
# The parasitics are read ahead of the constraints, whose port budgets count
# from the mean clock arrival, as the sign-off reads them. The clock tree is
# frozen, so the budgets hold for the edited layout too.
source flow/extraction.tcl
read_corner_spefs $input_spef
read_sdc constraints/func.sdc
stage_timing_report $report_dir/$start_dir func

# ----------------------------------------------------------------------------
# Netlist helpers
# ----------------------------------------------------------------------------
# Flattened names keep the escaped brackets of the synthesized netlist.
proc bit {name index} {
    return "$name\\\[$index\\\]"
}

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} { error "eco: no instance $name" }
    return $inst
}

proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "eco: [$inst getName]/$pin is not connected" }
    return [$iterm getNet]
}

# Verilog gives nets and cells one name space.
proc add_net {name} {
    set block [ord::get_db_block]
    set net [odb::dbNet_create $block $name]
    if {$net eq "NULL" || [$block findInst $name] ne "NULL"} { error "eco: the name $name is taken" }
    return $net
}

proc add_cell {master name point} {
    global new_cells
    set cell_master [[ord::get_db] findMaster $master]
    if {$cell_master eq "NULL"} { error "eco: no cell $master" }
    set inst [odb::dbInst_create [ord::get_db_block] $cell_master $name]
    if {$inst eq "NULL" || [[ord::get_db_block] findNet $name] ne "NULL"} { error "eco: the name $name is taken" }
    lassign $point x y
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
    dict set new_cells $name $inst
    return $inst
}

proc connect {inst pins} {
    foreach {pin net} $pins {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} { error "eco: [[$inst getMaster] getName] has no pin $pin" }
        $iterm connect $net
    }
}

proc centroid {insts} {
    set x 0.0
    set y 0.0
    foreach inst $insts {
        lassign [$inst getLocation] ix iy
        set x [expr {$x + $ix}]
        set y [expr {$y + $iy}]
    }
    list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]
}

proc distance {inst point} {
    lassign [$inst getLocation] x y
    expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}
}

proc input_loads {net} {
    llength [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return "NULL"
}

# The net at the top of a chain of buffers: a port's net, or the output of
# the first cell that is no buffer
proc buffered_source {net} {
    while {1} {
        set driver [net_driver $net]
        if {$driver eq "NULL" || ![regexp {^sg13g2_buf_} [[$driver getMaster] getName]]} { return $net }
        set net [pin_net $driver A]
    }
}

# The touched nets lose their wires, and the incremental global route ends
# on them.
proc reroute {touched} {
    dict for {name net} $touched {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    global_route -end_incremental -allow_congestion
}

# The revision's database, DEF and netlist, then its extraction, timing and
# the worst paths through the cells of the edit. The database is written
# before extraction, which drops the router's patches.
proc write_revision {out_dir name report_dir cell_names} {
    global fill_cells
    write_db $out_dir/$name.odb
    write_def $out_dir/$name.def
    write_verilog -remove_cells $fill_cells $out_dir/$name.v

    extract_corners $out_dir/$name.spef
    read_corner_spefs $out_dir/$name.spef
    stage_timing_report $report_dir func
    stage_area_report $report_dir [ord::get_db_block]

    set cells [sta_cell_map]
    set eco_pins [get_pins -of_objects [lmap cell_name $cell_names { dict get $cells $cell_name }]]
    foreach corner {slow fast} {
        foreach delay {max min} {
            report_checks -path_delay $delay -scenes $corner -through $eco_pins -group_path_count 5 \
                -fields {slew cap fanout} -digits 3 > $report_dir/paths_eco_${corner}_$delay.txt
        }
    }
}
