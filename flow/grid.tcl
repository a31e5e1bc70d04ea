# ============================================================================
# grid.tcl  power grid and its block pins
# ============================================================================
set input_db $::env(INPUT_DB)
source flow/load.tcl
set stage_dir $::env(STAGE_DIR)
file mkdir $stage_dir/reports
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Supply connections
# ----------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $tm1_width -pitch $tm1_pitch -offset $tm1_offset
add_pdn_stripe -grid core -layer TopMetal2 -width $tm2_width -pitch $tm2_pitch -offset $tm2_offset \
    -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# ----------------------------------------------------------------------------
# SRAM grid
# ----------------------------------------------------------------------------
# The macros' supply pins run north to south on Metal4. Metal5 straps cross
# them and carry the supply up to TopMetal1. VDDARRAY! spans only 18.9 um of
# a 64x64 macro's height, so the strap pitch stays below that.
define_pdn_grid -name sram -macro -cells $sram_masters -voltage_domains CORE \
    -halo [list $halo_pin_edge $halo_pin_edge $halo_pin_edge $halo_pin_edge]
add_pdn_stripe -grid sram -layer Metal5 -width $sram_m5_width -pitch $sram_m5_pitch -offset $sram_m5_offset
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# ----------------------------------------------------------------------------
# Block pins
# ----------------------------------------------------------------------------
# pdngen makes a pin where a strap meets the die edge. The chip's ring joins
# the grid only at the TopMetal2 strap ends on the east and west edges, so
# any other supply pin is an error.
set die [$block getDieArea]
foreach net_name {VDD VSS} {
    set east 0
    set west 0
    foreach bpin [[$block findBTerm $net_name] getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {$layer ne "TopMetal2"} { error "grid: $net_name pin on $layer" }
            if {[$box xMin] == [$die xMin]} {
                incr west
            } elseif {[$box xMax] == [$die xMax]} {
                incr east
            } else {
                error "grid: $net_name pin away from the east and west edges"
            }
        }
    }
    if {!$east || !$west} { error "grid: $net_name lacks pins on an edge" }
    puts "grid: $net_name pins, $west west and $east east"
}

write_db $stage_dir/$design_name.odb
