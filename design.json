{
  "top": "ddm",
  "files": [
    "rtl/ddm_sync.v",
    "rtl/ddm_reset_sync.v",
    "rtl/ddm_clock_gate.v",
    "rtl/ddm_sram.v",
    "rtl/ddm_input.v",
    "rtl/ddm_nco.v",
    "rtl/ddm_wipe.v",
    "rtl/ddm_lag.v",
    "rtl/ddm_corr_array.v",
    "rtl/ddm_ctrl.v",
    "rtl/ddm_ctm.v",
    "rtl/ddm_fft_clamp.v",
    "rtl/ddm_fft_pos.v",
    "rtl/ddm_fft_stage.v",
    "rtl/ddm_fft_rot8.v",
    "rtl/ddm_fft_cmult.v",
    "rtl/ddm_fft.v",
    "rtl/ddm_power.v",
    "rtl/ddm_nci.v",
    "rtl/ddm_axis.v",
    "rtl/ddm_cdc_tx.v",
    "rtl/ddm_cdc_rx.v",
    "rtl/ddm_cdc_ev_tx.v",
    "rtl/ddm_cdc.v",
    "rtl/ddm_apb.v",
    "rtl/ddm.v"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 8.4268, "target_ns": 8.4268},
    {"port": "pclk", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "presetn", "active": "low", "sync": false}],
  "bench": {
    "top": "ddm_tb",
    "files": ["tb/ddm_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 15,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=dr1_config",
      "+test=dr2_startstop",
      "+test=dr3_tready",
      "+test=dr4_apply",
      "+test=dr5_tone",
      "+test=dr6_resets",
      "+test=dr7_overrun",
      "+test=registers",
      "+test=fullscale",
      "+test=sublen4096",
      "+test=bin_clamp"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/ddm_model",
  "macros": ["RM_IHPSG13_1P_512x64_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "Makefile", "sdc": ["constraints/ddm_func.sdc"]},
  "goal": {"figure": "bench_drain_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
