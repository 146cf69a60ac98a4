{
  "top": "pbm_slice",
  "files": ["rtl/common/*.sv", "rtl/slice/*.sv"],
  "inc": [],
  "clocks": [{"port": "core_clk", "period_ns": 1.176, "target_ns": 1.176}],
  "reset": {"port": "core_rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "medora_pbm_tb",
    "files": ["rtl/top/*.sv", "tb/*.sv"],
    "inc": ["tb"],
    "instance": "dut.u_slice0",
    "data": [],
    "seconds": 40,
    "plusargs": ["+test=workload +seed=1"]
  },
  "spec": "doc/spec.rst",
  "model": "model/pbm_model.py",
  "macros": ["fakeram_256x64", "fakeram7_256x32", "fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/pbm_slice/config.mk", "sdc": ["constraints/pbm_slice_func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
