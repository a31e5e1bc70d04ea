# ============================================================================
# crediton_tcm_eco.toml  Sign-off configuration of the tone-erasure revision
# ============================================================================
include  = "signoff/crediton_tcm.limits.toml"
design   = "build/eco/design.json"
patience = 4

# The base revision's final database, and the folder of the revision's
# layout (make eco-layout ECO_OUT=...)
[vars]
base_db = "build/flow/final/crediton_tcm.odb"
eco_out = "build/eco/layout"

[files]
synth = "build/eco/layout/synth/crediton_tcm.v"
odb   = "$eco_out/crediton_tcm_eco.odb"
gds   = "$eco_out/crediton_tcm_eco.gds"

# ----------------------------------------------------------------------------
# Frozen against the base revision
# ----------------------------------------------------------------------------
[frozen]
start  = "$base_db"
keep   = ["pins", "pin_order", "outline", "clock_tree"]
# The grid above Metal5 is frozen layer by layer. Signal wires share Metal5
# below it, so the Metal5 straps over the SRAMs and the rest of the grid and
# the macros are compared by make eco-check-grid (checks/grid_frozen.tcl),
# and a changed macro fails make eco-count.
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
except = ["u_rx_bmu.map_erase*", "u_rx_bmu.error_erase*", "u_rx_bmu.distance_erase*"]
reason = "the six erasure flag registers are new sinks on free leaves of the map, error and distance clock gates of the BMU; no clock-tree cell is added or moved"

# Added and moved cells, within the specification's 300
[[goal]]
figure = "eco_cells_changed"
value  = "cells_added + cells_moved"
max    = 300

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are inserted by the flow after synthesis, and the ECO stitches the erasure flag registers into existing chains; the RTL leaves scan_in unread and ties scan_out low"

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "synchroniser"
from   = ["core_rst_n"]
modes  = ["func"]
reason = "the core reset pin is sampled by u_core_reset.u_pin; the core logic is reset from a flop after it"

[[crossing]]
scheme = "reset"
from   = ["apb_rst_n"]
modes  = ["func"]
reason = "asserted asynchronously and released through u_apb_reset in the APB domain"

[[crossing]]
scheme = "other"
from   = ["core_rst_n", "apb_rst_n"]
modes  = ["shift"]
reason = "test_mode bypasses both reset synchronizers, so the tester drives the resets directly"

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb_regs.req_q"]
reason = "four-phase control-port request into u_mem_arb.u_req_sync"

[[crossing]]
scheme = "synchroniser"
from   = ["u_mem_arb.ack_q"]
reason = "four-phase acknowledge into u_apb_regs.u_ack_sync"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core_reset.in_reset_q"]
reason = "core reset state into u_apb_regs.u_reset_sync"

[[crossing]]
scheme = "qualified"
from   = ["u_apb_regs.req_addr", "u_apb_regs.req_write", "u_apb_regs.req_wdata"]
reason = "held without change while the request is up; the core reads them only after u_req_sync shows the request"

[[crossing]]
scheme = "qualified"
from   = ["u_mem_arb.ack_rdata"]
reason = "held without change while the acknowledge is up; the APB side reads it only after u_ack_sync shows the acknowledge"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "every register and memory location is a 32-bit word, so the byte-lane bits of the APB address are ignored"
