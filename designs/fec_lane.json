{
  "top": "fec_lane",
  "files": [
    "rtl/fec_clock_gate.v",
    "rtl/fec_sram_256x48.v",
    "rtl/fec_gf_multiplier.v",
    "rtl/fec_gf_constant_multiplier.v",
    "rtl/fec_gf_alpha_power.v",
    "rtl/fec_gf_inverse.v",
    "rtl/fec_syndrome.v",
    "rtl/fec_ranker.v",
    "rtl/fec_berlekamp.v",
    "rtl/fec_chien_forney.v",
    "rtl/fec_lane_control.v",
    "rtl/fec_correct.v",
    "rtl/fec_lane.v"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 9.765625,
      "target_ns": 9.765625
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "fec_lane_tb",
    "files": [
      "model/fec_model_pkg.sv",
      "tb/fec_lane_tb.sv"
    ],
    "inc": [
      "rtl"
    ],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=latency",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=stream",
      "+test=gaps",
      "+test=backpressure",
      "+test=short",
      "+test=dr1",
      "+test=dr8",
      "+test=reset",
      "+test=workload"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/fec_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_256x48_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/fec_lane.settings.tcl",
    "sdc": [
      "constraints/fec_lane.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_max_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
