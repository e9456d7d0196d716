{
  "top": "lookup_engine",
  "files": [],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.941, "target_ns": 0.941},
    {"port": "ring_clk", "period_ns": 4.0, "target_ns": 4.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "ring_rst_n", "active": "low", "sync": false}],
  "bench": null,
  "spec": "doc/interface.rst",
  "model": "model/lookup_model.py",
  "macros": ["fakeram_256x64", "fakeregfile_128x64", "fakeram7_64x256"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_lookup_interval", "claimed": null},
  "lineage": {"kind": "own", "documents": ["Tuple spaces in hardware for accelerated implicit routing (Baker and Tripp), section 3"]}
}
