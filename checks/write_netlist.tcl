# ============================================================================
# write_netlist.tcl  Verilog netlist of a placed database
# ============================================================================
read_db $::env(INPUT_DB)
write_verilog $::env(OUTPUT)
