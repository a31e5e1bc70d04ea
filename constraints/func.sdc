# ============================================================================
# func.sdc  functional mode constraints
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
set core_period 8.51
set apb_period  20.0

create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 0.25 [get_clocks core_clk]
set_clock_uncertainty -hold  0.05 [get_clocks core_clk]

create_clock -name apb_clk -period $apb_period [get_ports apb_clk]
set_clock_uncertainty -setup 0.60 [get_clocks apb_clk]
set_clock_uncertainty -hold  0.05 [get_clocks apb_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Functional mode holds the scan enable low, so every scan flop captures D.
set_case_analysis 0 [get_ports scan_en]
# Functional mode holds test_mode low, so resets pass their synchronizers.
set_case_analysis 0 [get_ports test_mode]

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

set_load 0.010 [get_ports {fft_ready ifft_data[*] ifft_last ifft_valid}]
set_load 0.020 [get_ports {frm_tx_ready frm_rx_data[*] frm_rx_last frm_rx_valid}]
set_load 0.020 [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_load 0.020 [get_ports {scan_out[*]}]

# ----------------------------------------------------------------------------
# Port delays, from the mean clock arrival at the registers
# ----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set apb_outside  [at_mean_arrival apb_clk]

# FFT and IFFT buses, neighbour abuts
set fft_inputs  [get_ports {fft_data[*] fft_last fft_valid ifft_ready}]
set fft_outputs [get_ports {fft_ready ifft_data[*] ifft_last ifft_valid}]
set_input_delay  {*}$core_outside -max 3.4 $fft_inputs
set_input_delay  {*}$core_outside -min 0.0 $fft_inputs
set_output_delay {*}$core_outside -max 3.4 $fft_outputs
set_output_delay {*}$core_outside -min 0.0 $fft_outputs

# framer buses
set framer_inputs  [get_ports {frm_tx_data[*] frm_tx_last frm_tx_valid frm_rx_ready}]
set framer_outputs [get_ports {frm_tx_ready frm_rx_data[*] frm_rx_last frm_rx_valid}]
set_input_delay  {*}$core_outside -max 4.3 $framer_inputs
set_input_delay  {*}$core_outside -min 0.0 $framer_inputs
set_output_delay {*}$core_outside -max 4.3 $framer_outputs
set_output_delay {*}$core_outside -min 0.0 $framer_outputs

# control port
set apb_inputs  [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay  {*}$apb_outside -max 9.0 $apb_inputs
set_input_delay  {*}$apb_outside -min 0.0 $apb_inputs
set_output_delay {*}$apb_outside -max 9.0 $apb_outputs
set_output_delay {*}$apb_outside -min 0.0 $apb_outputs

# scan ports, half the period: chains 0 to 3 on core_clk, 4 to 7 on apb_clk
set core_scan_in  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set apb_scan_in   [get_ports {scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set apb_scan_out  [get_ports {scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay  {*}$core_outside -max [expr {0.5 * $core_period}] $core_scan_in
set_input_delay  {*}$core_outside -min 0.0 $core_scan_in
set_output_delay {*}$core_outside -max [expr {0.5 * $core_period}] $core_scan_out
set_output_delay {*}$core_outside -min 0.0 $core_scan_out
set_input_delay  {*}$apb_outside  -max [expr {0.5 * $apb_period}] $apb_scan_in
set_input_delay  {*}$apb_outside  -min 0.0 $apb_scan_in
set_output_delay {*}$apb_outside  -max [expr {0.5 * $apb_period}] $apb_scan_out
set_output_delay {*}$apb_outside  -min 0.0 $apb_scan_out

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------
# Both resets are asynchronous. core_rst_n is sampled by the two-flop
# synchronizer in core_reset, and apb_rst_n clears reset_sync directly. A
# zero input delay only starts their paths, and the bounds below hold them
# within one core period.
set_input_delay {*}$core_outside 0.0 [get_ports core_rst_n]
set_input_delay {*}$apb_outside  0.0 [get_ports apb_rst_n]

# core_rst_n reaches only its synchronizer, bounded within one core period.
set_max_delay $core_period -ignore_clock_latency -from [get_ports core_rst_n]
# core_rst_n has no clock relation to the synchronizer, so no hold check.
set_false_path -hold -from [get_ports core_rst_n]

# apb_rst_n reaches only reset_sync, bounded within one core period.
set_max_delay $core_period -ignore_clock_latency -from [get_ports apb_rst_n]
# apb_rst_n has no clock relation to reset_sync, so no hold check.
set_false_path -hold -from [get_ports apb_rst_n]

# ----------------------------------------------------------------------------
# Crossings between apb_clk and core_clk
# ----------------------------------------------------------------------------
# Requests, acknowledges and status cross through two-flop synchronizers and
# the address and data they qualify are held while the request is up. Every
# crossing must settle within one core period, counted without clock latency.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks core_clk]
# The two clocks are asynchronous, so a hold check between them has no meaning.
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]

# Acknowledges, core status and read data back to the control port, likewise.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_clk]
# The two clocks are asynchronous, so a hold check between them has no meaning.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]
