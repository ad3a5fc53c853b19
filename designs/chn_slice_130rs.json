{
  "top": "chn_slice",
  "files": [
    "build/130rs/rtl/chn_pkg.sv",
    "build/130rs/rtl/chn_sram_2p_512x32.sv",
    "build/130rs/rtl/chn_sram_2p_256x32.sv",
    "build/130rs/rtl/chn_clock_gate.sv",
    "build/130rs/rtl/chn_reset_sync.sv",
    "build/130rs/rtl/chn_twiddle_rom.sv",
    "build/130rs/rtl/chn_butterfly.sv",
    "build/130rs/rtl/chn_fft.sv",
    "build/130rs/rtl/chn_input_stage.sv",
    "build/130rs/rtl/chn_branch_store.sv",
    "build/130rs/rtl/chn_mac_lane.sv",
    "build/130rs/rtl/chn_filter.sv",
    "build/130rs/rtl/chn_sequencer.sv",
    "build/130rs/rtl/chn_slice_output.sv",
    "build/130rs/rtl/chn_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.692,
      "target_ns": 7.692
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "chn_top_tb",
    "files": [
      "build/130rs/rtl/chn_sram_1p_256x32.sv",
      "build/130rs/rtl/chn_sram_1p_256x16.sv",
      "build/130rs/rtl/chn_level_sync.sv",
      "build/130rs/rtl/chn_axi_regs.sv",
      "build/130rs/rtl/chn_core_regs.sv",
      "build/130rs/rtl/chn_coef_store.sv",
      "build/130rs/rtl/chn_merger.sv",
      "build/130rs/rtl/chn_top.sv",
      "tb/chn_ref_pkg.sv",
      "tb/chn_scoreboard_pkg.sv",
      "build/130rs/tb/chn_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/golden"
    ],
    "seconds": 40,
    "instance": "dut.u_slice0",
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
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/chn_slice/config.mk",
    "sdc": [
      "constraints/chn_slice_130_func.sdc"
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
