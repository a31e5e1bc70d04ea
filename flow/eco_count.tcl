# ============================================================================
# eco_count.tcl  ECO cells added and moved against the base
# ============================================================================
# Macros are frozen for the change (Crediton-TCM Integration Notes, section
# 11.1): a macro added, removed, moved, turned or of another master fails the
# count whatever the limit.
set limit [expr {[info exists ::env(LIMIT)] && $::env(LIMIT) ne "" ? $::env(LIMIT) : 300}]
set report_file $::env(REPORT)

# METAL_ONLY=1 counts removed cells and changed fill too, for a revision
# that may change wires and vias only.
set metal_only [expr {[info exists ::env(METAL_ONLY)] && $::env(METAL_ONLY) eq "1"}]

proc read_block {path} {
    if {![file readable $path]} { error "eco_count: cannot read $path" }
    set db [odb::dbDatabase_create]
    odb::read_db $db $path
    if {[$db getChip] eq "NULL"} { error "eco_count: $path holds no design" }
    return [[$db getChip] getBlock]
}

# Master, place and orientation of every cell, with fill and macros apart
proc cell_table {block} {
    set cells [dict create]
    set fill [dict create]
    set macros [dict create]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set entry [list [$master getName] [$inst getLocation] [$inst getOrient]]
        if {[$master isBlock]} {
            dict set macros [$inst getName] $entry
        } elseif {[$master isFiller] || [string match sg13g2_fill_* [$master getName]]} {
            dict set fill [$inst getName] $entry
        } else {
            dict set cells [$inst getName] $entry
        }
    }
    list $cells $fill $macros
}

proc compare {base eco} {
    set result [dict create added {} removed {} moved {} resized {}]
    dict for {name entry} $eco {
        if {![dict exists $base $name]} {
            dict lappend result added $name
            continue
        }
        lassign [dict get $base $name] master place orient
        lassign $entry new_master new_place new_orient
        if {$master ne $new_master} { dict lappend result resized $name }
        if {$place ne $new_place || $orient ne $new_orient} { dict lappend result moved $name }
    }
    dict for {name entry} $base {
        if {![dict exists $eco $name]} { dict lappend result removed $name }
    }
    return $result
}

lassign [cell_table [read_block $::env(BASE_DB)]] base_cells base_fill base_macros
lassign [cell_table [read_block $::env(ECO_DB)]] eco_cells eco_fill eco_macros
if {![dict size $base_macros]} { error "eco_count: the base database holds no macro" }
set cells [compare $base_cells $eco_cells]
set fill [compare $base_fill $eco_fill]
set macros [compare $base_macros $eco_macros]
set macros_changed [lsort -unique [concat {*}[lmap kind {added removed moved resized} { dict get $macros $kind }]]]

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
# Fill is listed but not counted, because the fill step places it anew
# around every new cell and it carries no logic.
set kinds [expr {$metal_only ? {added removed moved resized} : {added moved resized}}]
set changed [llength [lsort -unique [concat {*}[lmap kind $kinds { dict get $cells $kind }]]]]
if {$metal_only} {
    incr changed [llength [lsort -unique [concat {*}[lmap kind $kinds { dict get $fill $kind }]]]]
}
set report [open $report_file w]
puts $report [format "%-28s %8s %8s %8s" "" cells fill macros]
puts $report [format "%-28s %8d %8d %8d" "in the base database" [dict size $base_cells] [dict size $base_fill] [dict size $base_macros]]
puts $report [format "%-28s %8d %8d %8d" "in the ECO database" [dict size $eco_cells] [dict size $eco_fill] [dict size $eco_macros]]
foreach kind {added removed moved resized} {
    puts $report [format "%-28s %8d %8d %8d" $kind [llength [dict get $cells $kind]] [llength [dict get $fill $kind]] \
        [llength [dict get $macros $kind]]]
}
puts $report [format "%-28s %8d" [expr {$metal_only ? "changed, fill included" : "added, moved or resized"}] $changed]
puts $report [format "%-28s %8d" "limit" $limit]
foreach kind {added removed moved resized} {
    puts $report "\n$kind:"
    foreach name [lsort [dict get $cells $kind]] {
        puts $report [format "  %-56s %s" $name [lindex [expr {$kind eq "removed" ? [dict get $base_cells $name] : [dict get $eco_cells $name]}] 0]]
    }
}
puts $report "\nmacros changed:"
foreach name $macros_changed {
    set before [expr {[dict exists $base_macros $name] ? [dict get $base_macros $name] : "none"}]
    set after [expr {[dict exists $eco_macros $name] ? [dict get $eco_macros $name] : "none"}]
    puts $report "  $name: $before -> $after"
}
close $report

set summary "[llength [dict get $cells added]] added, [llength [dict get $cells moved]] moved,\
    [llength [dict get $cells resized]] resized, [llength [dict get $cells removed]] removed\
    ([expr {$metal_only ? "fill counted" : "fill not counted"}])"
set counted [expr {$metal_only ? "cells or fill changed" : "cells added, moved or resized"}]
if {[llength $macros_changed]} {
    puts "eco_count: FAIL, frozen macros changed: [join $macros_changed {, }]"
    exit 1
}
if {$changed > $limit} {
    puts "eco_count: FAIL, $changed $counted against a limit of $limit: $summary"
    exit 1
}
puts "eco_count: PASS, $changed $counted, limit $limit: $summary"
