# ============================================================================
# pin_order.tcl  reader for the pin order file
# ============================================================================

# Returns {edge from to} {pins} pairs, buses expanded bit by bit.
proc read_pin_order {path} {
    set groups {}
    set config [open $path]
    foreach line [split [read $config] \n] {
        set line [string trim $line]
        if {$line eq "" || [string index $line 0] eq "#"} continue
        if {[lindex $line 0] eq "edge"} {
            if {[llength $line] != 4 || [lindex $line 1] ni {north west}} {
                error "pin order: bad group line '$line'"
            }
            lappend groups [lrange $line 1 3] {}
            continue
        }
        if {![llength $groups]} { error "pin order: '$line' before the first edge line" }
        if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $line -> bus first last]} {
            set step [expr {$last >= $first ? 1 : -1}]
            for {set bit $first} {$bit != $last + $step} {incr bit $step} {
                lset groups end [concat [lindex $groups end] [list "$bus\[$bit\]"]]
            }
        } elseif {[regexp {^\w+(\[\d+\])?$} $line]} {
            lset groups end [concat [lindex $groups end] [list $line]]
        } else {
            error "pin order: cannot read '$line'"
        }
    }
    close $config
    return $groups
}
