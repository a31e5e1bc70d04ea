# ============================================================================
# crediton_tcm_metal.toml  Sign-off of the metal-only stall-flag revision
# ============================================================================
include  = "signoff/crediton_tcm.limits.toml"
design   = "build/metal/design.json"
patience = 4

# The tone-erasure revision's final database, and the folder of this
# revision's layout (make metal-layout METAL_OUT=...)
[vars]
eco_db    = "build/eco/layout/crediton_tcm_eco.odb"
metal_out = "build/metal/layout"

[files]
synth = "build/metal/layout/synth/crediton_tcm.v"
odb   = "$metal_out/crediton_tcm_metal.odb"
gds   = "$metal_out/crediton_tcm_metal.gds"

# ----------------------------------------------------------------------------
# Frozen against the tone-erasure revision
# ----------------------------------------------------------------------------
[frozen]
start  = "$eco_db"
keep   = ["base_layers", "pins", "pin_order", "outline", "clock_tree"]
# The grid above Metal5 is frozen layer by layer. Signal wires share Metal5
# below it, so the Metal5 straps over the SRAMs and the rest of the grid are
# compared by make metal-check-grid (checks/grid_frozen.tcl) with the macros.
# base_layers holds the macros with every other cell, and so does make
# metal-count.
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
except = ["spare_23_0"]
reason = "the stall flag is the spare flop spare_23_0, the one flop that the edit uses, joined to a free net of the core clock tree; no clock-tree cell is added, moved or resized. make metal-check-frozen compares this list with the edit's cell report"

# A metal-only change: spare cells alone, none added, removed, moved or
# resized
[[goal]]
figure = "metal_cells_changed"
value  = "cells_added + cells_removed + cells_moved + cells_resized"
max    = 0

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
reason = "scan flops and chains are inserted by the flow after synthesis, the tone-erasure ECO stitches its flag registers into existing chains, and the status flop taken from the spare cells stays off the chains; the RTL leaves scan_in unread and ties scan_out low"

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
