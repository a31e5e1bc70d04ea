# Crediton-TCM sign-off limits, from the specification
kind = "block"
kit  = "ihp-sg13g2"

# planned size 32,000 cells; the ceiling is twice that
cells = 64000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer        = "Metal5"
top_supply_layer = "TopMetal2"

[timing]
# a crossing settles within one core period
max_delay_ns = 8.51

# functional mode
[[timing.clock]]
name           = "core_clk"
modes          = ["func"]
period_ns      = 8.51
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name           = "apb_clk"
modes          = ["func"]
period_ns      = 20.0
uncertainty_ns = [0.05, 0.6]

# scan shift at 25 MHz
[[timing.clock]]
name           = "core_clk"
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name           = "apb_clk"
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name           = "*"
period_ns      = 8.51
uncertainty_ns = [0.05, 0.25]

# FFT and IFFT buses, neighbour abuts
[[timing.port]]
name      = "fft_*"
modes     = ["func"]
input_ns  = [0.0, 3.4]
output_ns = [0.0, 3.4]
driver    = "sg13g2_buf_4"
load_ff   = 10

[[timing.port]]
name      = "ifft_*"
modes     = ["func"]
input_ns  = [0.0, 3.4]
output_ns = [0.0, 3.4]
driver    = "sg13g2_buf_4"
load_ff   = 10

# framer buses
[[timing.port]]
name      = "frm_*"
modes     = ["func"]
input_ns  = [0.0, 4.3]
output_ns = [0.0, 4.3]
driver    = "sg13g2_buf_4"
load_ff   = 20

# control port, on apb_clk
[[timing.port]]
name      = "apb_p*"
modes     = ["func"]
input_ns  = [0.0, 9.0]
output_ns = [0.0, 9.0]
driver    = "sg13g2_buf_4"
load_ff   = 20

# every port in scan shift, a quarter of the shift period
[[timing.port]]
name       = "*"
modes      = ["shift"]
input_pct  = [0.0, 25.0]
output_pct = [0.0, 25.0]
driver     = "sg13g2_buf_4"
load_ff    = 20

# test and remaining ports in functional mode, half the period
[[timing.port]]
name       = "*"
input_pct  = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver     = "sg13g2_buf_4"
load_ff    = 20

# throughput: 200k symbols/s at 117.5 MHz
[[goal]]
figure = "bench_symbol_cycles"
max    = 587

# receive latency, acceptance of a pair to the framer word with its last bit
[[goal]]
figure = "bench_rx_latency_cycles"
max    = 260

# outline at RTL freeze: a 1.25:1 die at 52% starting utilization of the
# frozen netlist (cells and macros over the core) is 2,067,000 um2
[[goal]]
figure = "die_area_um2"
max    = 2070000

# power at the workload, typical corner, for the clock and power recovery
# of release 1.2: release 1.1 read 19.52 mW in all, 8.38 mW of it in the
# clock network; the targets are 10% and 20% below those
[[goal]]
figure = "power_mw"
max    = 17.6

[[goal]]
figure = "clock_power_mw"
max    = 6.7
