# ============================================================================
# sdc_compare.tcl  slack under two SDCs of one mode and corner
# ============================================================================
# Run in tclsh with the slack files that flow/views.tcl writes for the
# original SDC and for the standalone one.
lassign $argv reference_file candidate_file tolerance

proc fail {message} {
    puts "sdc_compare: $message"
    puts "SDC COMPARE FAIL"
    exit 1
}

# {kind name} -> {max slack min slack}, and the header's fields
proc read_slack {file} {
    if {![file readable $file]} { fail "$file not found" }
    set channel [open $file]
    set lines [split [string trim [read $channel]] \n]
    close $channel
    set header [lindex $lines 0]
    if {[lindex $header 0] ne "sdc" || [llength $header] != 6} { fail "$file has no header" }
    set entries [dict create]
    foreach line [lrange $lines 1 end] {
        if {[catch {llength $line}] || [llength $line] != 6 || [lindex $line 0] ni {group port} ||
            [lindex $line 2] ne "max" || [lindex $line 4] ne "min"} {
            fail "line of $file not understood: $line"
        }
        lassign $line kind name - max - min
        foreach value [list $max $min] {
            if {$value ne "none" && ![string is double -strict $value]} { fail "slack $value in $file not understood" }
        }
        dict set entries [list $kind $name] [list max $max min $min]
    }
    if {![dict size $entries]} { fail "$file lists no slack" }
    return [list $header $entries]
}

if {![string is double -strict $tolerance]} { fail "tolerance '$tolerance' not understood" }
lassign [read_slack $reference_file] reference_header reference
lassign [read_slack $candidate_file] candidate_header candidate
foreach field {mode corner} {
    if {[dict get $reference_header $field] ne [dict get $candidate_header $field]} {
        fail "$field differs: [dict get $reference_header $field] and [dict get $candidate_header $field]"
    }
}

# Every group and port in both, each slack within the tolerance, and none
# where the other has a figure
set differences 0
set worst 0.0
foreach key [lsort -unique [concat [dict keys $reference] [dict keys $candidate]]] {
    if {![dict exists $reference $key] || ![dict exists $candidate $key]} {
        puts "sdc_compare: [join $key] only under one SDC"
        incr differences
        continue
    }
    foreach delay {max min} {
        set original [dict get $reference $key $delay]
        set standalone [dict get $candidate $key $delay]
        if {$original eq "none" || $standalone eq "none"} {
            if {$original ne $standalone} {
                puts "sdc_compare: [join $key] $delay slack $original under the original, $standalone standalone"
                incr differences
            }
            continue
        }
        set step [expr {abs($standalone - $original)}]
        set worst [expr {max($worst, $step)}]
        if {$step > $tolerance} {
            if {$differences < 20} {
                puts [format "sdc_compare: %s %s slack %.4f under the original, %.4f standalone" [join $key] $delay $original $standalone]
            }
            incr differences
        }
    }
}

set label "[dict get $reference_header mode] [dict get $reference_header corner]"
puts [format "sdc_compare: %s, %d groups and ports, largest difference %.4f ns, %d over %s ns" \
    $label [dict size $reference] $worst $differences $tolerance]
if {$differences} {
    puts "SDC COMPARE FAIL"
    exit 1
}
puts "SDC COMPARE PASS"
