{
  "top": "vireo_fprf",
  "files": [
    "rtl/vireo_fprf_cg.sv",
    "rtl/vireo_fprf_sync.sv",
    "rtl/vireo_fprf_reset_sync.sv",
    "rtl/vireo_fprf_rename.sv",
    "rtl/vireo_fprf_issue.sv",
    "rtl/vireo_fprf_pending.sv",
    "rtl/vireo_fprf_bank_select.sv",
    "rtl/vireo_fprf_exponent.sv",
    "rtl/vireo_fprf_read_port.sv",
    "rtl/vireo_fprf_read.sv",
    "rtl/vireo_fprf_lrb.sv",
    "rtl/vireo_fprf_link.sv",
    "rtl/vireo_fprf_write.sv",
    "rtl/vireo_fprf_apb.sv",
    "rtl/vireo_fprf_bist.sv",
    "rtl/vireo_fprf.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.25, "target_ns": 1.25},
    {"port": "pclk", "period_ns": 10, "target_ns": 10}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "more_resets": [{"port": "presetn", "active": "low", "sync": true}],
  "bench": {
    "top": "vireo_fprf_tb",
    "files": ["tb/vireo_fprf_tb.sv"],
    "inc": ["tb"],
    "data": ["tests/cases"],
    "seconds": 7,
    "plusargs": [
      "+test=workload",
      "+test=partial",
      "+test=idle",
      "+test=random",
      "+test=loads",
      "+test=hazards",
      "+test=rotation",
      "+test=lrb",
      "+test=bist_apb",
      "+test=bist_test",
      "+test=apb",
      "+test=resets"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/vireo_fprf_model.py",
  "macros": ["fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "Makefile", "sdc": ["constraints/vireo_fprf_func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
