{
  "top": "alphecca_dpd",
  "files": [
    "rtl/dpd_pkg.sv",
    "rtl/ab_pipeline.sv",
    "rtl/alphecca_dpd.sv",
    "rtl/capture_ring.sv",
    "rtl/cfg_decoder.sv",
    "rtl/channel_registers.sv",
    "rtl/clock_gate.sv",
    "rtl/coefficient_bank.sv",
    "rtl/corrector.sv",
    "rtl/dpd_channel.sv",
    "rtl/dpd_estimator.sv",
    "rtl/est_datapath.sv",
    "rtl/est_registers.sv",
    "rtl/est_ring_control.sv",
    "rtl/est_sequencer.sv",
    "rtl/est_update.sv",
    "rtl/lane_phase.sv",
    "rtl/mixer.sv",
    "rtl/nco_loop.sv",
    "rtl/nco_profiles.sv",
    "rtl/power_terms.sv",
    "rtl/readback.sv",
    "rtl/reg_bus_request.sv",
    "rtl/reg_bus_response.sv",
    "rtl/requantizer.sv",
    "rtl/reset_distribution.sv",
    "rtl/reset_sync.sv",
    "rtl/rx_passthrough.sv",
    "rtl/sine_cosine.sv",
    "rtl/sram_256x64.sv",
    "rtl/step_derivation.sv",
    "rtl/top_registers.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_tx",
      "period_ns": 0.709,
      "target_ns": 0.709
    },
    {
      "port": "clk_rx",
      "period_ns": 0.833,
      "target_ns": 0.833
    }
  ],
  "reset": {
    "port": "rst_tx_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_rx_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "alphecca_dpd_tb",
    "files": [
      "tb/dpd_bench_pkg.sv",
      "tb/passthrough_checker.sv",
      "tb/alphecca_dpd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/top"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=reset_values",
      "+test=top_corners",
      "+test=top_hops",
      "+test=top_iteration",
      "+test=top_rounding",
      "+test=top_overrun",
      "+test=top_packets",
      "+test=top_resets",
      "+test=top_ring",
      "+test=top_workload",
      "+test=top_packets +backpressure",
      "+test=top_test_mode"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/top.py",
  "macros": [
    "fakeram_256x64",
    "dpd_channel",
    "dpd_estimator"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/alphecca_dpd.tcl",
    "sdc": [
      "constraints/alphecca_dpd_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_samples_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
