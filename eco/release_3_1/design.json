{
  "top": "burgee_pf",
  "files": [
    "build/burgee_pf_3_1/src/rtl/burgee_pf_bank.v",
    "build/burgee_pf_3_1/src/rtl/burgee_pf_clock_gate.v",
    "build/burgee_pf_3_1/src/rtl/burgee_pf_config.v",
    "build/burgee_pf_3_1/src/rtl/burgee_pf_dispatch.v",
    "build/burgee_pf_3_1/src/rtl/burgee_pf_ingress.v",
    "build/burgee_pf_3_1/src/rtl/burgee_pf_lane.v",
    "build/burgee_pf_3_1/src/rtl/burgee_pf_lane_filter.v",
    "build/burgee_pf_3_1/src/rtl/burgee_pf_lane_queue.v",
    "build/burgee_pf_3_1/src/rtl/burgee_pf_output.v",
    "build/burgee_pf_3_1/src/rtl/burgee_pf_ready_select.v",
    "build/burgee_pf_3_1/src/rtl/burgee_pf_request_crossbar.v",
    "build/burgee_pf_3_1/src/rtl/burgee_pf_reset.v",
    "build/burgee_pf_3_1/src/rtl/burgee_pf_reset_sync.v",
    "build/burgee_pf_3_1/src/rtl/burgee_pf_response_crossbar.v",
    "build/burgee_pf_3_1/src/rtl/burgee_pf_revision.v",
    "build/burgee_pf_3_1/src/rtl/burgee_pf_sampler.v",
    "build/burgee_pf_3_1/src/rtl/burgee_pf_sram_128x64.v",
    "build/burgee_pf_3_1/src/rtl/burgee_pf_sram_256x32.v",
    "build/burgee_pf_3_1/src/rtl/burgee_pf_sram_256x34.v",
    "build/burgee_pf_3_1/src/rtl/burgee_pf_sram_64x28.v",
    "build/burgee_pf_3_1/src/rtl/burgee_pf_training.v",
    "build/burgee_pf_3_1/src/rtl/burgee_pf_training_bases.v",
    "build/burgee_pf_3_1/src/rtl/burgee_pf_training_insert_queue.v",
    "build/burgee_pf_3_1/src/rtl/burgee_pf_training_queue.v",
    "build/burgee_pf_3_1/src/rtl/burgee_pf.v"
  ],
  "inc": [
    "build/burgee_pf_3_1/src/rtl"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "burgee_pf_tb",
    "files": [
      "build/burgee_pf_3_1/src/tb/burgee_pf_tb.sv"
    ],
    "inc": [
      "build/burgee_pf_3_1/src/tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=reset +seed=1",
      "+test=registers +seed=1",
      "+test=handshake +seed=1",
      "+test=chains +seed=1",
      "+test=queues +seed=1",
      "+test=training +seed=1",
      "+test=regions +seed=1",
      "+test=contention +seed=1",
      "+test=banks +seed=1",
      "+test=workload +seed=1",
      "+test=random +seed=2",
      "+test=hit_chain_disable +seed=1"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/burgee_pf_3_1/src/tb/burgee_pf_model.svh",
  "macros": [
    "fakeram7_256x34",
    "fakeram7_256x32",
    "fakeram7_128x64",
    "fakeram7_64x28"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/burgee_pf.sdc"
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
