{
  "top": "ctr_pool",
  "files": [
    "rtl/ctr_pkg.sv",
    "rtl/ctr_icg.sv",
    "rtl/ctr_sync.sv",
    "rtl/ctr_rst_sync.sv",
    "rtl/ctr_cnt_mem.sv",
    "rtl/ctr_prof_mem.sv",
    "rtl/ctr_upd_queue.sv",
    "rtl/ctr_subbank.sv",
    "rtl/ctr_bank.sv",
    "rtl/ctr_index_credit.sv",
    "rtl/ctr_index_staging.sv",
    "rtl/ctr_index_pipe.sv",
    "rtl/ctr_index.sv",
    "rtl/ctr_merge.sv",
    "rtl/ctr_skid.sv",
    "rtl/ctr_head.sv",
    "rtl/ctr_sched.sv",
    "rtl/ctr_reset.sv",
    "rtl/ctr_apb.sv",
    "rtl/ctr_drop.sv",
    "rtl/ctr_core_cmd.sv",
    "rtl/ctr_pool.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "pclk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "presetn", "active": "low", "sync": false}],
  "bench": {
    "top": "ctr_pool_tb",
    "files": ["tb/macros/fakeregfile_128x64.sv", "tb/macros/fakeram7_64x256.sv", "model/ctr_model_pkg.sv", "tb/ctr_pool_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=conflicts", "+test=merge_drop", "+test=read_clear", "+test=commit", "+test=core_reset", "+test=apb_reset", "+test=both_resets", "+test=registers", "+test=random +seed=1", "+test=random +seed=2", "+test=profiles +seed=3"]
  },
  "spec": "doc/plan.rst",
  "model": "model/ctr_model_pkg.sv",
  "macros": ["fakeregfile_128x64", "fakeram7_64x256", "ctr_bank", "ctr_index"],
  "platform": "asap7",
  "flow": {"config": "Makefile", "sdc": ["constraints/ctr_pool.func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
