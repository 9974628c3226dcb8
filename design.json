{
  "top": "arles_rtr",
  "files": ["rtl/arles_pkg.sv"],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 0.943, "target_ns": 0.943},
    {"port": "clk_cfg", "period_ns": 1.886, "target_ns": 1.886}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [{"port": "rst_cfg_n", "active": "low", "sync": false}],
  "bench": {"top": "arles_tb", "files": ["tb/arles_tb.sv"], "inc": [], "timescale": "1ns/1ps",
            "plusargs": ["+test=workload"]},
  "spec": "doc/specification.rst",
  "model": "tb/arles_ref_pkg.sv",
  "macros": ["fakeram7_64x256", "fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/settings.tcl", "sdc": ["constraints/arles_rtr.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
