{
  "top": "dpd_estimator",
  "files": [
    "rtl/dpd_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_256x64.sv",
    "rtl/capture_ring.sv",
    "rtl/est_datapath.sv",
    "rtl/est_registers.sv",
    "rtl/est_ring_control.sv",
    "rtl/est_sequencer.sv",
    "rtl/est_update.sv",
    "rtl/dpd_estimator.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_tx",
      "period_ns": 0.709,
      "target_ns": 0.709
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "alphecca_dpd_tb",
    "files": [
      "rtl/ab_pipeline.sv",
      "rtl/cfg_decoder.sv",
      "rtl/channel_registers.sv",
      "rtl/coefficient_bank.sv",
      "rtl/corrector.sv",
      "rtl/lane_phase.sv",
      "rtl/mixer.sv",
      "rtl/nco_loop.sv",
      "rtl/step_derivation.sv",
      "rtl/nco_profiles.sv",
      "rtl/power_terms.sv",
      "rtl/readback.sv",
      "rtl/requantizer.sv",
      "rtl/sine_cosine.sv",
      "rtl/dpd_channel.sv",
      "rtl/reg_bus_request.sv",
      "rtl/reg_bus_response.sv",
      "rtl/reset_sync.sv",
      "rtl/reset_distribution.sv",
      "rtl/rx_passthrough.sv",
      "rtl/top_registers.sv",
      "rtl/alphecca_dpd.sv",
      "tb/dpd_bench_pkg.sv",
      "tb/passthrough_checker.sv",
      "tb/alphecca_dpd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/top"
    ],
    "seconds": 40,
    "instance": "dut.u_est",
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
  "spec": "doc/interface.rst",
  "model": "model/estimator.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/dpd_estimator.tcl",
    "sdc": [
      "constraints/dpd_estimator_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
