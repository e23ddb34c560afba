{
  "top": "eq_mf",
  "files": [
    "rtl/eq_mf.sv",
    "rtl/eq_mf_lane.sv",
    "rtl/eq_sram_64x64.sv",
    "rtl/eq_clk_gate.sv",
    "rtl/eq_reset_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.2727,
      "target_ns": 7.2727
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "savaii_eq_tb",
    "files": [
      "rtl/eq_chest.sv",
      "rtl/eq_chest_correlate.sv",
      "rtl/eq_chest_lag.sv",
      "rtl/eq_chest_load.sv",
      "rtl/eq_chest_scale.sv",
      "rtl/eq_chest_sidelobe.sv",
      "rtl/eq_clk_mux.sv",
      "rtl/eq_clkrst.sv",
      "rtl/eq_dfe.sv",
      "rtl/eq_dfe_fb.sv",
      "rtl/eq_dfe_ff.sv",
      "rtl/eq_out.sv",
      "rtl/eq_pn511.sv",
      "rtl/eq_ring.sv",
      "rtl/eq_ring_access.sv",
      "rtl/eq_ring_arbiter.sv",
      "rtl/eq_ring_frame.sv",
      "rtl/eq_ring_regs.sv",
      "rtl/eq_rx.sv",
      "rtl/eq_rx_detect.sv",
      "rtl/eq_rx_fifo.sv",
      "rtl/eq_seq.sv",
      "rtl/eq_sram_256x32.sv",
      "rtl/eq_sram_256x64.sv",
      "rtl/eq_sync.sv",
      "rtl/savaii_eq.sv",
      "tb/*.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "instance": "dut.u_mf",
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=preecho",
      "+test=bubbles",
      "+test=reset_chip",
      "+test=reset_ring",
      "+test=reset_rx",
      "+test=reset_core",
      "+test=rxstop",
      "+test=taps",
      "+test=sync"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/chip.py",
  "macros": [
    "RM_IHPSG13_1P_64x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/eq_mf/config.mk",
    "sdc": [
      "constraints/eq_mf_func.sdc"
    ]
  },
  "goal": {
    "figure": "setup_slack_ns",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
