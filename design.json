{
  "top": "burgee_pf",
  "files": [
    "rtl/burgee_pf_sram_256x34.v",
    "rtl/burgee_pf_sram_256x32.v",
    "rtl/burgee_pf_sram_128x64.v",
    "rtl/burgee_pf_sram_64x28.v",
    "rtl/burgee_pf_clock_gate.v",
    "rtl/burgee_pf_reset_sync.v",
    "rtl/burgee_pf_reset.v",
    "rtl/burgee_pf.v"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 0.909, "target_ns": 0.909}],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": null,
  "spec": "doc/spec.rst",
  "model": null,
  "macros": ["fakeram7_256x34", "fakeram7_256x32", "fakeram7_128x64", "fakeram7_64x28"],
  "platform": "asap7",
  "flow": {"config": "flow/settings.tcl", "sdc": ["constraints/burgee_pf.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
