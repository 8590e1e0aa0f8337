{
  "top": "burgee_pf",
  "files": [
    "rtl/burgee_pf_bank.v",
    "rtl/burgee_pf_clock_gate.v",
    "rtl/burgee_pf_config.v",
    "rtl/burgee_pf_dispatch.v",
    "rtl/burgee_pf_ingress.v",
    "rtl/burgee_pf_lane.v",
    "rtl/burgee_pf_lane_filter.v",
    "rtl/burgee_pf_lane_queue.v",
    "rtl/burgee_pf_output.v",
    "rtl/burgee_pf_request_crossbar.v",
    "rtl/burgee_pf_reset.v",
    "rtl/burgee_pf_reset_sync.v",
    "rtl/burgee_pf_response_crossbar.v",
    "rtl/burgee_pf_sampler.v",
    "rtl/burgee_pf_sram_128x64.v",
    "rtl/burgee_pf_sram_256x32.v",
    "rtl/burgee_pf_sram_256x34.v",
    "rtl/burgee_pf_sram_64x28.v",
    "rtl/burgee_pf_training.v",
    "rtl/burgee_pf_training_bases.v",
    "rtl/burgee_pf_training_insert_queue.v",
    "rtl/burgee_pf_training_queue.v",
    "rtl/burgee_pf.v"
  ],
  "inc": ["rtl"],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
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
      "tb/burgee_pf_tb.sv"
    ],
    "inc": [
      "tb"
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
      "+test=random +seed=3"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/burgee_pf_model.svh",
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
