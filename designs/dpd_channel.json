{
  "top": "dpd_channel",
  "files": [
    "rtl/dpd_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_256x64.sv",
    "rtl/capture_ring.sv",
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
    "rtl/dpd_channel.sv"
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
      "tb/dpd_bench_pkg.sv",
      "tb/dpd_channel_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/channel"
    ],
    "seconds": 20,
    "plusargs": [
      "+test=ch_workload",
      "+test=ch_datapath",
      "+test=ch_nco",
      "+test=ch_coefficients",
      "+test=ch_ring",
      "+test=ch_collision",
      "+test=ch_readback",
      "+test=ch_reset"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/channel.py",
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
