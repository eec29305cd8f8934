{
  "top": "fec_top",
  "files": [
    "rtl/fec_clock_gate.v",
    "rtl/fec_sync.v",
    "rtl/fec_reset_sync.v",
    "rtl/fec_sram_256x48.v",
    "rtl/fec_sram_1024x64.v",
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
    "rtl/fec_lane.v",
    "rtl/fec_input.v",
    "rtl/fec_burst_buffer.v",
    "rtl/fec_burst_queue.v",
    "rtl/fec_deinterleave.v",
    "rtl/fec_dispatch_queue.v",
    "rtl/fec_dispatch.v",
    "rtl/fec_collect.v",
    "rtl/fec_config.v",
    "rtl/fec_ring_node.v",
    "rtl/fec_top.v"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 9.765625,
      "target_ns": 9.765625
    },
    {
      "port": "ring_clk",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "fec_top_tb",
    "files": [
      "model/fec_model_pkg.sv",
      "model/fec_model.sv",
      "tb/fec_top_tb.sv"
    ],
    "inc": [
      "rtl"
    ],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=ring",
      "+test=resets",
      "+test=backpressure",
      "+test=framing",
      "+test=depth1",
      "+test=depth5",
      "+test=shortlong",
      "+test=dr1",
      "+test=lengths",
      "+test=counts"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/fec_model.sv",
  "macros": [
    "RM_IHPSG13_1P_1024x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "fec_lane"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/fec_top.settings.tcl",
    "sdc": [
      "constraints/fec_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_bytes_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
