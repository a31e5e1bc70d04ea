# ============================================================================
# layout_load.tcl  routed database and parasitics for the layout checks
# ============================================================================
set input_db $::env(INPUT_DB)
source flow/load.tcl
set ::clock_tree_built 1
read_sdc constraints/func.sdc
source $rc_script
# The clocks are asynchronous, so the timer's note that they share no period
# is dropped.
suppress_message STA 1010
set failures {}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# PARASITICS=placement is for development on a database before routing.
if {[info exists ::env(PARASITICS)] && $::env(PARASITICS) eq "placement"} {
    estimate_parasitics -placement
    set parasitics "placement estimate, not routed parasitics"
} else {
    # The corner files of the flow's extraction, where they exist, carry the
    # sign-off's corner capacitance
    set base [file rootname $::env(SPEF)]
    if {[file exists ${base}_slow.spef] && [file exists ${base}_fast.spef]} {
        read_spef -corner slow ${base}_slow.spef
        read_spef -corner fast ${base}_fast.spef
        set parasitics "${base}_slow.spef and ${base}_fast.spef"
    } else {
        read_spef -corner slow $::env(SPEF)
        read_spef -corner fast $::env(SPEF)
        set parasitics "$::env(SPEF), both corners"
    }
}

# A SPEF of another database leaves nets without parasitics, which the timer
# would time as ideal wires. Unloaded ports are allowed, and so are outputs
# with no load: the spare cells' open outputs, and the tie cell that the
# metal revision leaves without a load.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set unannotated {}
foreach line [split [string trim [sta::redirect_string_end]] \n] {
    if {[regexp {^\s+(\S+/\S+)$} $line -> pin]} {
        set net [[sta::sta_to_db_pin [get_pins $pin]] getNet]
        if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] == 1} continue
        lappend unannotated $pin
    } elseif {![regexp {^(Found \d+ (partially )?unannotated drivers\.|\s+\S+)$} $line]} {
        error "parasitics: annotation line not understood: $line"
    }
}
if {[llength $unannotated]} {
    lappend failures "parasitics: [llength $unannotated] pins without parasitics, first [lindex $unannotated 0]"
}
