{
  "top": "ctr_bank",
  "files": [
    "rtl/ctr_pkg.sv",
    "rtl/ctr_icg.sv",
    "rtl/ctr_cnt_mem.sv",
    "rtl/ctr_upd_queue.sv",
    "rtl/ctr_subbank.sv",
    "rtl/ctr_bank.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "ctr_bank_tb",
    "files": [
      "tb/macros/fakeregfile_128x64.sv",
      "tb/ctr_bank_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=directed",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=carry"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/ctr_model_pkg.sv",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/ctr_bank.func.sdc"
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
