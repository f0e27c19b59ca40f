{
  "top": "dpd_channel",
  "files": [
    "build/eco/src/rtl/dpd_pkg.sv",
    "build/eco/src/rtl/clock_gate.sv",
    "build/eco/src/rtl/sram_256x64.sv",
    "build/eco/src/rtl/capture_ring.sv",
    "build/eco/src/rtl/channel_registers.sv",
    "build/eco/src/rtl/coefficient_bank.sv",
    "build/eco/src/rtl/corrector.sv",
    "build/eco/src/rtl/lane_phase.sv",
    "build/eco/src/rtl/mixer.sv",
    "build/eco/src/rtl/nco_loop.sv",
    "build/eco/src/rtl/step_derivation.sv",
    "build/eco/src/rtl/nco_profiles.sv",
    "build/eco/src/rtl/power_terms.sv",
    "build/eco/src/rtl/readback.sv",
    "build/eco/src/rtl/requantizer.sv",
    "build/eco/src/rtl/sine_cosine.sv",
    "build/eco/src/rtl/dpd_channel.sv"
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
    "top": "dpd_channel_tb",
    "files": [
      "build/eco/src/tb/dpd_bench_pkg.sv",
      "build/eco/src/tb/dpd_channel_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/src/tests/cases/channel"
    ],
    "seconds": 20,
    "plusargs": [
      "+test=ch_workload +cases=build/eco/src/tests/cases/channel",
      "+test=ch_datapath +cases=build/eco/src/tests/cases/channel",
      "+test=ch_nco +cases=build/eco/src/tests/cases/channel",
      "+test=ch_coefficients +cases=build/eco/src/tests/cases/channel",
      "+test=ch_ring +cases=build/eco/src/tests/cases/channel",
      "+test=ch_collision +cases=build/eco/src/tests/cases/channel",
      "+test=ch_readback +cases=build/eco/src/tests/cases/channel",
      "+test=ch_reset +cases=build/eco/src/tests/cases/channel",
      "+test=ch_continuous +cases=build/eco/src/tests/cases/channel",
      "+test=ch_prof_ctrl +cases=build/eco/src/tests/cases/channel",
      "+test=ch_continuous_reset +cases=build/eco/src/tests/cases/channel"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/eco/src/model/channel.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/dpd_channel.tcl",
    "sdc": [
      "constraints/dpd_channel_func.sdc"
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
