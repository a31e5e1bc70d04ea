# ============================================================================
# synth.tcl  flat synthesis to IHP SG13G2 cells
# ============================================================================
yosys -import
source flow/settings.tcl
package require json

set stage_dir $::env(STAGE_DIR)
file mkdir $stage_dir/reports

# ----------------------------------------------------------------------------
# Design and kit
# ----------------------------------------------------------------------------
set json_file [open $::env(DESIGN_JSON)]
set design [json::json2dict [read $json_file]]
close $json_file

read_liberty -overwrite -setattr liberty_cell -lib $slow_lib
foreach lib $sram_slow_libs {
    read_liberty -overwrite -setattr liberty_cell -lib $lib
}

set slang_args [list --keep-hierarchy --top $design_name]
if {[dict exists $design inc] && [dict get $design inc] ne "null"} {
    foreach dir [dict get $design inc] { lappend slang_args -I $dir }
}
if {[dict exists $design defines] && [dict get $design defines] ne "null"} {
    foreach define [dict get $design defines] { lappend slang_args -D $define }
}

# Metric width from make, else the RTL default
if {[info exists ::env(METRIC_WIDTH)] && $::env(METRIC_WIDTH) ne ""} {
    lappend slang_args -G METRIC_WIDTH=$::env(METRIC_WIDTH)
}
read_slang {*}$slang_args {*}[dict get $design files]
hierarchy -check -top $design_name

# ----------------------------------------------------------------------------
# Flatten and list the wrapper instances
# ----------------------------------------------------------------------------
yosys proc
flatten
set wrapper_file [open $stage_dir/wrappers.txt w]
foreach scope [tee -q -s result.string select -list t:\$scopeinfo] {
    set cell [join [lrange [split $scope /] 1 end] /]
    set module [lindex [split [rtlil::get_attr -string $design_name $cell module] \$] 0]
    if {$module in $kept_wrappers} {
        set path [join [rtlil::get_attr -string $design_name $cell hdlname] .]
        puts $wrapper_file "$module $path"
    }
}
close $wrapper_file
delete t:\$scopeinfo

# ----------------------------------------------------------------------------
# Generic synthesis
# ----------------------------------------------------------------------------
synth -top $design_name -noabc -booth \
    -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
chformal -remove
delete t:\$print

# Registers keep their RTL names
splitnets
yosys rename -wire t:*DFF*
opt_clean -purge

# ----------------------------------------------------------------------------
# Mapping
# ----------------------------------------------------------------------------
set dont_use_args {}
foreach cell $dont_use_cells { lappend dont_use_args -dont_use $cell }

dfflibmap -liberty $slow_lib {*}$dont_use_args
opt

set constraint_file $stage_dir/abc.constr
set constraint_channel [open $constraint_file w]
puts $constraint_channel "set_driving_cell $abc_driver"
puts $constraint_channel "set_load $abc_load_pf"
close $constraint_channel

abc -script flow/abc.script -liberty $slow_lib {*}$dont_use_args \
    -D $clock_period_ps -constr $constraint_file
setundef -zero
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low

tee -o $stage_dir/reports/check.txt check -mapped

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
set liberty_args [list -liberty $slow_lib]
foreach lib $sram_slow_libs { lappend liberty_args -liberty $lib }
tee -q -o $stage_dir/reports/stat.txt stat {*}$liberty_args

# Cell counts and area of a selection, from stat's JSON output
proc cell_stat {name args} {
    global stage_dir liberty_args
    tee -q -o $stage_dir/reports/$name.json stat -json {*}$liberty_args {*}$args
    set channel [open $stage_dir/reports/$name.json]
    set text [read $channel]
    close $channel
    set modules [dict get [json::json2dict [string range $text [string first "\{" $text] end]] modules]
    return [lindex [dict values $modules] 0]
}
set all   [cell_stat all_cells t:*]
set logic [cell_stat logic_cells t:* t:sg13g2_buf_* %d t:sg13g2_tie* %d]
set standard [cell_stat logic_area t:* t:sg13g2_buf_* %d t:sg13g2_tie* %d t:RM_IHPSG13* %d]
set macro_stat [cell_stat macro_area t:RM_IHPSG13*]

set flops 0
set gates 0
set macros 0
dict for {type count} [dict get $logic num_cells_by_type] {
    if {[regexp {^sg13g2_s?dfrbpq?_} $type]} { incr flops $count }
    if {[regexp {^sg13g2_slgcp} $type]} { incr gates $count }
    if {[regexp {^RM_IHPSG13} $type]} { incr macros $count }
}
set width [expr {[info exists ::env(METRIC_WIDTH)] && $::env(METRIC_WIDTH) ne "" ? $::env(METRIC_WIDTH) : "RTL default"}]
set logic_cells [dict get $logic num_cells]
set other_cells [expr {[dict get $all num_cells] - $logic_cells}]

set report [open $stage_dir/reports/cells.txt w]
puts $report [format "%-34s %s"   "METRIC_WIDTH" $width]
puts $report [format "%-34s %d"   "cells, all" [dict get $all num_cells]]
puts $report [format "%-34s %d"   "buffers and ties" $other_cells]
puts $report [format "%-34s %d"   "logic cells" $logic_cells]
puts $report [format "%-34s %d"   "  flip-flops" $flops]
puts $report [format "%-34s %d"   "  clock gates" $gates]
puts $report [format "%-34s %d"   "  SRAM macros" $macros]
puts $report [format "%-34s %.1f" "logic cell area, um2" [dict get $standard area]]
puts $report [format "%-34s %.1f" "buffer and tie area, um2" [expr {[dict get $all area] - [dict get $logic area]}]]
puts $report [format "%-34s %.1f" "SRAM area, um2" [dict get $macro_stat area]]
close $report
set channel [open $stage_dir/reports/cells.txt]
puts [read $channel]
close $channel

write_verilog -noattr -noexpr -nohex -nodec $stage_dir/$design_name.v
