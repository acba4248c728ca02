{
  "top": "brx_chip",
  "files": [
    "rtl/brx_canc_lane.sv",
    "rtl/brx_canc_loader.sv",
    "rtl/brx_canceller.sv",
    "rtl/brx_cfg_link.sv",
    "rtl/brx_cfg_regs.sv",
    "rtl/brx_cfg_ring.sv",
    "rtl/brx_chip.sv",
    "rtl/brx_clock_gate.sv",
    "rtl/brx_core.sv",
    "rtl/brx_eq_burst.sv",
    "rtl/brx_eq_cmul.sv",
    "rtl/brx_eq_fb.sv",
    "rtl/brx_eq_setup.sv",
    "rtl/brx_equalizer.sv",
    "rtl/brx_fs_arb.sv",
    "rtl/brx_gap_acc.sv",
    "rtl/brx_gap_fold.sv",
    "rtl/brx_gap_lane.sv",
    "rtl/brx_mbist.sv",
    "rtl/brx_oq_coder.sv",
    "rtl/brx_out_queue.sv",
    "rtl/brx_reset_sync.sv",
    "rtl/brx_resets.sv",
    "rtl/brx_smp_if.sv",
    "rtl/brx_solver.sv",
    "rtl/brx_solver_div.sv",
    "rtl/brx_solver_mult.sv",
    "rtl/brx_sram_1p_256x16.sv",
    "rtl/brx_sram_1p_64x64.sv",
    "rtl/brx_sram_2p_256x32.sv",
    "rtl/brx_sram_2p_512x32.sv",
    "rtl/brx_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.138,
      "target_ns": 8.138
    },
    {
      "port": "clk_smp",
      "period_ns": 48.828,
      "target_ns": 48.828
    },
    {
      "port": "clk_cfg",
      "period_ns": 100.0,
      "target_ns": 100.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "brx_tb",
    "files": [
      "tb/brx_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "plusargs": [
      "+test=basic",
      "+test=qam64",
      "+test=carrier",
      "+test=workload",
      "+test=throughput",
      "+test=solver",
      "+test=ring",
      "+test=order",
      "+test=bist",
      "+test=resets",
      "+test=long_gap",
      "+test=protocol"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/chip.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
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
