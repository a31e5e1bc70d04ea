{
  "top": "crediton_tcm",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/core_reset.sv",
    "rtl/address_decode.sv",
    "rtl/apb_regs.sv",
    "rtl/mem_arb.sv",
    "rtl/sram_512x32.sv",
    "rtl/sram_512x64.sv",
    "rtl/sram_64x64.sv",
    "rtl/sram_256x48.sv",
    "rtl/tx_unpack.sv",
    "rtl/tx_trellis.sv",
    "rtl/tx_map.sv",
    "rtl/tx_gain.sv",
    "rtl/rx_feq_sum.sv",
    "rtl/rx_feq.sv",
    "rtl/rx_bmu.sv",
    "rtl/rx_acs.sv",
    "rtl/rx_survivor.sv",
    "rtl/rx_reslice.sv",
    "rtl/rx_pack.sv",
    "rtl/crediton_tcm.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.51,
      "target_ns": 8.51
    },
    {
      "port": "apb_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "crediton_tcm_tb",
    "files": [
      "tb/crediton_tcm_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "defines": [
      "FUNCTIONAL"
    ],
    "timescale": "1ns/1ps",
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=stop",
      "+test=stall",
      "+test=maxdist",
      "+test=readback",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=reset_both",
      "+test=loads",
      "+test=invalid +then=spare_bits",
      "+test=mapwrite",
      "+test=registers"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/crediton_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
