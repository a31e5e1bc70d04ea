# ============================================================================
# extraction.tcl  parasitics of the routed layout by corner
# ============================================================================
# The kit's extraction rules hold one model. The sign-off times the slow
# corner with 12% more capacitance and the fast corner with 12% less, by the
# capacitance unit of its SPEF, so the flow writes its corner files the same
# way and repairs on what the sign-off will read.
set corner_capacitance {slow 1.12 fast 0.88}

proc extract_corners {spef} {
    global rcx_rules corner_capacitance
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $rcx_rules
    write_spef $spef
    set handle [open $spef]
    set text [read $handle]
    close $handle
    if {![regexp -lineanchor {^\*C_UNIT 1 PF$} $text]} { error "extraction: no capacitance unit of 1 PF in $spef" }
    dict for {corner scale} $corner_capacitance {
        set handle [open [file rootname $spef]_$corner.spef w]
        puts -nonewline $handle [regsub -lineanchor {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF"]
        close $handle
    }
}

# Estimates before extraction use the platform's layer RC. Each corner gets
# it with the same capacitance scale, so that repair on global routes sees
# the slow corner that the ECO stage and the sign-off time.
proc corner_wire_rc {rc_script} {
    global corner_capacitance
    set handle [open $rc_script]
    set text [read $handle]
    close $handle
    set layers [regexp -all -inline -lineanchor \
        {^set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)$} $text]
    set wires [regexp -all -inline -lineanchor \
        {^set_wire_rc -(signal|clock) -resistance (\S+) -capacitance (\S+)$} $text]
    if {[llength $layers] != 5 * 4 || [llength $wires] != 2 * 4} {
        error "extraction: $rc_script has not the five layers and two wire models expected"
    }
    dict for {corner scale} $corner_capacitance {
        foreach {line layer resistance capacitance} $layers {
            set_layer_rc -corner $corner -layer $layer -resistance $resistance \
                -capacitance [expr {$capacitance * $scale}]
        }
        foreach {line kind resistance capacitance} $wires {
            set_wire_rc -corner $corner -$kind -resistance $resistance -capacitance [expr {$capacitance * $scale}]
        }
    }
}

proc read_corner_spefs {spef} {
    global corner_capacitance
    foreach corner [dict keys $corner_capacitance] {
        set file [file rootname $spef]_$corner.spef
        if {![file exists $file]} { error "extraction: $file not found" }
        read_spef -corner $corner $file
    }
}
