# ============================================================================
# shift.sdc  scan shift mode constraints
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
set shift_period 40.0
set core_period  8.51

create_clock -name core_clk -period $shift_period [get_ports core_clk]
set_clock_uncertainty -setup 0.25 [get_clocks core_clk]
set_clock_uncertainty -hold  0.05 [get_clocks core_clk]

create_clock -name apb_clk -period $shift_period [get_ports apb_clk]
set_clock_uncertainty -setup 0.60 [get_clocks apb_clk]
set_clock_uncertainty -hold  0.05 [get_clocks apb_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Shift mode holds the scan enable high, so every scan flop captures SCD and
# every clock gate is open.
set_case_analysis 1 [get_ports scan_en]
# Shift mode holds test_mode high, so the tester drives both resets directly.
set_case_analysis 1 [get_ports test_mode]

# ----------------------------------------------------------------------------
# Variation
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# ----------------------------------------------------------------------------
# Port delays, a quarter of the shift period
# ----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set apb_outside  [at_mean_arrival apb_clk]
set port_delay   [expr {0.25 * $shift_period}]

set core_inputs [get_ports {fft_data[*] fft_last fft_valid ifft_ready
                            frm_tx_data[*] frm_tx_last frm_tx_valid frm_rx_ready
                            core_rst_n
                            scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set core_outputs [get_ports {fft_ready ifft_data[*] ifft_last ifft_valid
                             frm_tx_ready frm_rx_data[*] frm_rx_last frm_rx_valid
                             scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_input_delay  {*}$core_outside -max $port_delay $core_inputs
set_input_delay  {*}$core_outside -min 0.0 $core_inputs
set_output_delay {*}$core_outside -max $port_delay $core_outputs
set_output_delay {*}$core_outside -min 0.0 $core_outputs

set apb_inputs [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*]
                           apb_rst_n
                           scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr
                            scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay  {*}$apb_outside -max $port_delay $apb_inputs
set_input_delay  {*}$apb_outside -min 0.0 $apb_inputs
set_output_delay {*}$apb_outside -max $port_delay $apb_outputs
set_output_delay {*}$apb_outside -min 0.0 $apb_outputs

# ----------------------------------------------------------------------------
# Crossings between apb_clk and core_clk
# ----------------------------------------------------------------------------
# No chain crosses a domain. The functional crossings stay asynchronous in
# shift and keep the functional bound of one core period.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks core_clk]
# The two clocks are asynchronous, so a hold check between them has no meaning.
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]

# Core to control port crossings, likewise bounded by one core period.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_clk]
# The two clocks are asynchronous, so a hold check between them has no meaning.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]
