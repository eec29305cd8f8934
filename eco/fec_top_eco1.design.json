{
  "top": "fec_top",
  "files": [
    "build/fec_top_eco1/source/rtl/fec_clock_gate.v",
    "build/fec_top_eco1/source/rtl/fec_sync.v",
    "build/fec_top_eco1/source/rtl/fec_reset_sync.v",
    "build/fec_top_eco1/source/rtl/fec_sram_256x48.v",
    "build/fec_top_eco1/source/rtl/fec_sram_1024x64.v",
    "build/fec_top_eco1/source/rtl/fec_gf_multiplier.v",
    "build/fec_top_eco1/source/rtl/fec_gf_constant_multiplier.v",
    "build/fec_top_eco1/source/rtl/fec_gf_alpha_power.v",
    "build/fec_top_eco1/source/rtl/fec_gf_inverse.v",
    "build/fec_top_eco1/source/rtl/fec_syndrome.v",
    "build/fec_top_eco1/source/rtl/fec_ranker.v",
    "build/fec_top_eco1/source/rtl/fec_berlekamp.v",
    "build/fec_top_eco1/source/rtl/fec_chien_forney.v",
    "build/fec_top_eco1/source/rtl/fec_lane_control.v",
    "build/fec_top_eco1/source/rtl/fec_correct.v",
    "build/fec_top_eco1/source/rtl/fec_lane.v",
    "build/fec_top_eco1/source/rtl/fec_input.v",
    "build/fec_top_eco1/source/rtl/fec_burst_buffer.v",
    "build/fec_top_eco1/source/rtl/fec_burst_queue.v",
    "build/fec_top_eco1/source/rtl/fec_deinterleave.v",
    "build/fec_top_eco1/source/rtl/fec_dispatch_queue.v",
    "build/fec_top_eco1/source/rtl/fec_dispatch.v",
    "build/fec_top_eco1/source/rtl/fec_collect.v",
    "build/fec_top_eco1/source/rtl/fec_config.v",
    "build/fec_top_eco1/source/rtl/fec_ring_node.v",
    "build/fec_top_eco1/source/rtl/fec_top.v"
  ],
  "inc": [
    "build/fec_top_eco1/source/rtl"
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
      "build/fec_top_eco1/source/model/fec_model_pkg.sv",
      "build/fec_top_eco1/source/model/fec_model.sv",
      "build/fec_top_eco1/source/tb/fec_top_tb.sv"
    ],
    "inc": [
      "build/fec_top_eco1/source/rtl"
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
  "model": "build/fec_top_eco1/source/model/fec_model.sv",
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
