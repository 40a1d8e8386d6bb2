{
  "top": "tvr_top",
  "files": [
    "rtl/tvr_fit_pkg.sv",
    "rtl/tvr_block_stamps.sv",
    "rtl/tvr_cfg_reg.sv",
    "rtl/tvr_clock_gate.sv",
    "rtl/tvr_det_out.sv",
    "rtl/tvr_farrow_lane.sv",
    "rtl/tvr_farrow_pipe.sv",
    "rtl/tvr_fit_adder.sv",
    "rtl/tvr_fit_divider.sv",
    "rtl/tvr_fit_lane.sv",
    "rtl/tvr_fit_multiplier.sv",
    "rtl/tvr_fit_normalize.sv",
    "rtl/tvr_fit_schedule.sv",
    "rtl/tvr_fit_solver.sv",
    "rtl/tvr_fit_sums.sv",
    "rtl/tvr_fit_window.sv",
    "rtl/tvr_gray_decode.sv",
    "rtl/tvr_horner_step.sv",
    "rtl/tvr_part.sv",
    "rtl/tvr_part_in.sv",
    "rtl/tvr_part_out.sv",
    "rtl/tvr_phase.sv",
    "rtl/tvr_regfile.sv",
    "rtl/tvr_regport.sv",
    "rtl/tvr_reset_bypass.sv",
    "rtl/tvr_reset_retime.sv",
    "rtl/tvr_reset_status.sv",
    "rtl/tvr_reset_sync.sv",
    "rtl/tvr_sram_1p64x64.sv",
    "rtl/tvr_sram_2p512x32.sv",
    "rtl/tvr_stamp_cdc.sv",
    "rtl/tvr_step_unit.sv",
    "rtl/tvr_svo_detector.sv",
    "rtl/tvr_sync2.sv",
    "rtl/tvr_tbase_sync.sv",
    "rtl/tvr_timebase.sv",
    "rtl/tvr_top.sv",
    "rtl/tvr_wbus_pipe.sv",
    "rtl/tvr_window.sv",
    "rtl/tvr_wptr_sync.sv",
    "rtl/tvr_write_side.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "clk_adc0",
      "period_ns": 11.111,
      "target_ns": 11.111
    },
    {
      "port": "clk_adc1",
      "period_ns": 11.111,
      "target_ns": 11.111
    },
    {
      "port": "clk_adc2",
      "period_ns": 11.111,
      "target_ns": 11.111
    },
    {
      "port": "clk_adc3",
      "period_ns": 11.111,
      "target_ns": 11.111
    },
    {
      "port": "clk_svo",
      "period_ns": 25.0,
      "target_ns": 25.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_svo_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_adc0_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_adc1_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_adc2_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_adc3_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tvr_tb",
    "files": [
      "model/tvr_model_pkg.sv",
      "model/tvr_model.sv",
      "tb/tvr_tb_clock.sv",
      "tb/tvr_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=stop_adc",
      "+test=stop_svo",
      "+test=tape_stop",
      "+test=overrun",
      "+test=resets",
      "+test=reset_min +seed=1",
      "+test=reset_min +seed=2",
      "+test=reset_min +seed=3",
      "+test=reset_sweep",
      "+test=slow",
      "+test=wrap"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/tvr_model.sv",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "tvr_part"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/tvr_top/config.mk",
    "sdc": [
      "constraints/tvr_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_track_msps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
