{
  "top": "chn_top",
  "files": [
    "rtl/chn_pkg.sv",
    "rtl/chn_sram_2p_512x32.sv",
    "rtl/chn_sram_2p_256x32.sv",
    "rtl/chn_clock_gate.sv",
    "rtl/chn_reset_sync.sv",
    "rtl/chn_twiddle_rom.sv",
    "rtl/chn_butterfly.sv",
    "rtl/chn_fft.sv",
    "rtl/chn_input_stage.sv",
    "rtl/chn_branch_store.sv",
    "rtl/chn_mac_lane.sv",
    "rtl/chn_filter.sv",
    "rtl/chn_sequencer.sv",
    "rtl/chn_slice_output.sv",
    "rtl/chn_slice.sv",
    "rtl/chn_sram_1p_256x32.sv",
    "rtl/chn_sram_1p_256x16.sv",
    "rtl/chn_axi_regs.sv",
    "rtl/chn_core_regs.sv",
    "rtl/chn_coef_store.sv",
    "rtl/chn_merger.sv",
    "rtl/chn_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.695,
      "target_ns": 8.695
    },
    {
      "port": "axi_clk",
      "period_ns": 17.39,
      "target_ns": 17.39
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "chn_top_tb",
    "files": [
      "tb/chn_ref_pkg.sv",
      "tb/chn_scoreboard_pkg.sv",
      "tb/chn_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/golden"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=golden",
      "+test=events",
      "+test=gain",
      "+test=beams",
      "+test=backlog",
      "+test=swap",
      "+test=saturate",
      "+test=resets",
      "+test=reset_sweep",
      "+test=recompute",
      "+test=test_mode"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/chn_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x16_c2_bm_bist",
    "chn_slice"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/chn_top/config.mk",
    "sdc": [
      "constraints/chn_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_frame_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
