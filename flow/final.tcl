# ============================================================================
# final.tcl  hand-off database, DEF, netlist and picture
# ============================================================================
set input_db $::env(INPUT_DB)
source flow/load.tcl
set stage_dir $::env(STAGE_DIR)
file mkdir $stage_dir/reports
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
write_db  $stage_dir/$design_name.odb
write_def $stage_dir/$design_name.def
write_verilog -remove_cells $fill_cells $stage_dir/$design_name.v
write_verilog -include_pwr_gnd -remove_cells $fill_cells $stage_dir/${design_name}_power.v

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------
save_image -width 1600 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $stage_dir/reports/layout.png
save_image -width 400 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Nets/Signal false} $stage_dir/reports/layout_small.png
