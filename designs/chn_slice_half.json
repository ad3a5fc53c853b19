{
  "top": "chn_slice",
  "files": [
    "build/half/rtl/chn_pkg.sv",
    "build/half/rtl/chn_sram_2p_1024x32.sv",
    "build/half/rtl/chn_sram_2p_256x32.sv",
    "build/half/rtl/chn_clock_gate.sv",
    "build/half/rtl/chn_reset_sync.sv",
    "build/half/rtl/chn_twiddle_rom.sv",
    "build/half/rtl/chn_butterfly.sv",
    "build/half/rtl/chn_fft.sv",
    "build/half/rtl/chn_input_stage.sv",
    "build/half/rtl/chn_branch_store.sv",
    "build/half/rtl/chn_mac_lane.sv",
    "build/half/rtl/chn_filter.sv",
    "build/half/rtl/chn_sequencer.sv",
    "build/half/rtl/chn_slice_output.sv",
    "build/half/rtl/chn_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.695,
      "target_ns": 8.695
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
      "build/half/rtl/chn_sram_1p_256x32.sv",
      "build/half/rtl/chn_sram_1p_256x16.sv",
      "build/half/rtl/chn_level_sync.sv",
      "build/half/rtl/chn_axi_regs.sv",
      "build/half/rtl/chn_core_regs.sv",
      "build/half/rtl/chn_coef_store.sv",
      "build/half/rtl/chn_merger.sv",
      "build/half/rtl/chn_top.sv",
      "tb/chn_ref_pkg.sv",
      "tb/chn_scoreboard_pkg.sv",
      "build/half/tb/chn_top_tb.sv"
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
    "RM_IHPSG13_2P_1024x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/chn_slice/config.mk",
    "sdc": [
      "constraints/chn_slice_func.sdc"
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
