{
  "top": "rockfish_pce",
  "files": [],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 0.937, "target_ns": 0.937}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": null,
  "spec": "doc/spec.rst",
  "model": "model/rockfish_pce_model.py",
  "macros": ["fakeregfile_128x64", "fakeram7_64x28", "fakeram_32x46"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/rockfish_pce_func.sdc"]},
  "goal": {"figure": "bench_save_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
