{
  "top": "gelada_tmu",
  "files": [
    "rtl/tmu_icg.sv",
    "rtl/tmu_sram_tag.sv",
    "rtl/tmu_sram_bank.sv",
    "rtl/tmu_reset.sv",
    "rtl/tmu_pt.sv",
    "rtl/tmu_ingress.sv",
    "rtl/tmu_arb.sv",
    "rtl/tmu_desc.sv",
    "rtl/tmu_addr_px.sv",
    "rtl/tmu_addr.sv",
    "rtl/tmu_tag.sv",
    "rtl/tmu_miss.sv",
    "rtl/tmu_pend.sv",
    "rtl/tmu_bank.sv",
    "rtl/tmu_xbar.sv",
    "rtl/tmu_filt.sv",
    "rtl/tmu_ret.sv",
    "rtl/tmu_stall.sv",
    "rtl/gelada_tmu.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 1.0, "target_ns": 1.0}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "gelada_tmu_tb",
    "files": [
      "tb/tmu_tb_pkg.sv",
      "tb/tmu_core_model.sv",
      "tb/tmu_l1_model.sv",
      "tb/tmu_pt_checker.sv",
      "tb/tmu_scoreboard.sv",
      "tb/gelada_tmu_tb.sv"
    ],
    "inc": [],
    "data": ["tests/cases/filter_vectors.hex"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=vectors",
      "+test=misses",
      "+test=merges",
      "+test=pending",
      "+test=descriptors",
      "+test=addressing",
      "+test=reset",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=no_attach"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/tmu_model.py",
  "macros": ["fakeram7_64x28", "fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_accept_interval_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
