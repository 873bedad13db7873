{
  "top": "dir_slice",
  "files": [
    "rtl/dir_pkg.sv",
    "rtl/dir_bank.sv",
    "rtl/dir_tracker.sv",
    "rtl/dir_slice.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 1.176, "target_ns": 1.176}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": null,
  "spec": "doc/plan.rst",
  "model": "model/refmodel.py",
  "macros": ["fakeregfile_128x64", "fakeregfile_64x64"],
  "platform": "asap7",
  "flow": {"config": "flow/dir_slice/config.mk", "sdc": ["flow/sdc/dir_slice.func.sdc"]},
  "goal": {"figure": "bench_accepted_per_kcycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
