{
  "top": "medora_pbm",
  "files": [
    "rtl/common/*.sv",
    "rtl/slice/*.sv",
    "rtl/top/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "medora_pbm_tb",
    "files": [
      "tb/*.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=latency +seed=2",
      "+test=resets +seed=3",
      "+test=rail +seed=4",
      "+test=ecc +seed=5",
      "+test=banks +seed=6",
      "+test=evict_race +seed=7",
      "+test=paused_port +seed=8",
      "+test=short_packets +seed=9",
      "+test=limits +seed=10",
      "+test=tail_drop +seed=11",
      "+test=credits +seed=12"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/pbm_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32",
    "fakeregfile_128x64",
    "fakeram7_2048x39",
    "pbm_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/medora_pbm/config.mk",
    "sdc": [
      "constraints/medora_pbm_func.sdc"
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
