{
  "top": "seamark_tl",
  "files": [],
  "inc": [],
  "clocks": [
    {"port": "clk_fab", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "clk_lnk", "period_ns": 0.88889, "target_ns": 0.88889},
    {"port": "clk_ring", "period_ns": 4.0, "target_ns": 4.0},
    {"port": "clk_scan", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_fab_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rst_lnk_n", "active": "low", "sync": false},
    {"port": "rst_ring_n", "active": "low", "sync": false}
  ],
  "bench": {"top": "seamark_tl_tb", "files": [], "inc": [], "data": [], "seconds": 40,
            "timescale": "1ns/1ps", "plusargs": ["+test=workload"]},
  "spec": "doc/interface.rst",
  "model": "tb/tl_ref_model.sv",
  "macros": ["fakeregfile_128x64", "fakeregfile_64x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_out_beats_per_kcycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
