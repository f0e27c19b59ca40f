{
  "top": "alphecca_dpd",
  "files": [
    "build/eco/src/rtl/dpd_pkg.sv",
    "build/eco/src/rtl/ab_pipeline.sv",
    "build/eco/src/rtl/alphecca_dpd.sv",
    "build/eco/src/rtl/capture_ring.sv",
    "build/eco/src/rtl/cfg_decoder.sv",
    "build/eco/src/rtl/channel_registers.sv",
    "build/eco/src/rtl/clock_gate.sv",
    "build/eco/src/rtl/coefficient_bank.sv",
    "build/eco/src/rtl/corrector.sv",
    "build/eco/src/rtl/dpd_channel.sv",
    "build/eco/src/rtl/dpd_estimator.sv",
    "build/eco/src/rtl/est_datapath.sv",
    "build/eco/src/rtl/est_registers.sv",
    "build/eco/src/rtl/est_ring_control.sv",
    "build/eco/src/rtl/est_sequencer.sv",
    "build/eco/src/rtl/est_update.sv",
    "build/eco/src/rtl/lane_phase.sv",
    "build/eco/src/rtl/mixer.sv",
    "build/eco/src/rtl/nco_loop.sv",
    "build/eco/src/rtl/nco_profiles.sv",
    "build/eco/src/rtl/power_terms.sv",
    "build/eco/src/rtl/readback.sv",
    "build/eco/src/rtl/reg_bus_request.sv",
    "build/eco/src/rtl/reg_bus_response.sv",
    "build/eco/src/rtl/requantizer.sv",
    "build/eco/src/rtl/reset_distribution.sv",
    "build/eco/src/rtl/reset_sync.sv",
    "build/eco/src/rtl/rx_passthrough.sv",
    "build/eco/src/rtl/sine_cosine.sv",
    "build/eco/src/rtl/sram_256x64.sv",
    "build/eco/src/rtl/step_derivation.sv",
    "build/eco/src/rtl/top_registers.sv"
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
      "build/eco/src/tb/dpd_bench_pkg.sv",
      "build/eco/src/tb/passthrough_checker.sv",
      "build/eco/src/tb/alphecca_dpd_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/src/tests/cases/top"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=reset_values +cases=build/eco/src/tests/cases/top",
      "+test=top_corners +cases=build/eco/src/tests/cases/top",
      "+test=top_hops +cases=build/eco/src/tests/cases/top",
      "+test=top_iteration +cases=build/eco/src/tests/cases/top",
      "+test=top_rounding +cases=build/eco/src/tests/cases/top",
      "+test=top_overrun +cases=build/eco/src/tests/cases/top",
      "+test=top_packets +cases=build/eco/src/tests/cases/top",
      "+test=top_resets +cases=build/eco/src/tests/cases/top",
      "+test=top_ring +cases=build/eco/src/tests/cases/top",
      "+test=top_continuous_workload +cases=build/eco/src/tests/cases/top",
      "+test=top_packets +backpressure +cases=build/eco/src/tests/cases/top",
      "+test=top_test_mode +cases=build/eco/src/tests/cases/top"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/eco/src/model/top.py",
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
