{
  "top": "dobelet_a2a",
  "files": [
    "rtl/a2a_pkg.sv",
    "rtl/a2a_clock_gate.sv",
    "rtl/a2a_sram.sv",
    "rtl/a2a_collar.sv",
    "rtl/a2a_bank.sv",
    "rtl/a2a_writer.sv",
    "rtl/a2a_base.sv",
    "rtl/a2a_ingress.sv",
    "rtl/a2a_bucket.sv",
    "rtl/a2a_sched.sv",
    "rtl/a2a_alloc.sv",
    "rtl/a2a_select.sv",
    "rtl/a2a_egress.sv",
    "rtl/a2a_relay.sv",
    "rtl/a2a_switch.sv",
    "rtl/a2a_reset_sync.sv",
    "rtl/a2a_clock_div.sv",
    "rtl/a2a_axi_slave.sv",
    "rtl/a2a_csr.sv",
    "rtl/a2a_count.sv",
    "rtl/a2a_ring.sv",
    "rtl/a2a_bist_ctrl.sv",
    "rtl/dobelet_a2a.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 0.943, "target_ns": 0.943}],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "axi_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "a2a_tb",
    "files": [
      "tb/a2a_tb_pkg.sv",
      "tb/a2a_tb_link.sv",
      "tb/a2a_tb.sv"
    ],
    "inc": ["tb"],
    "data": ["tests/cases"],
    "plusargs": [
      "+test=workload",
      "+test=skew",
      "+test=errors",
      "+test=credits +seed=3",
      "+test=ring +seed=5",
      "+test=bist",
      "+test=bist_fault +ram_fault=u_bucket2.g_bank[1].u_bank.u_sram_hi.u_macro +ram_fault_accesses=2560",
      "+test=bist_race +seed=7",
      "+test=reset_core +seed=11",
      "+test=reset_axi +seed=13",
      "+test=reset_min +seed=17",
      "+test=regs +seed=19"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/a2a_model.py",
  "macros": ["fakeram_256x64", "a2a_bucket", "a2a_switch"],
  "platform": "asap7",
  "flow": {"config": "flow/dobelet_a2a/config.mk", "sdc": ["flow/constraints/dobelet_a2a.sdc"]},
  "goal": {"figure": "bench_egress_flits_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
