{
  "top": "tagmatch",
  "files": [
    "rtl/tm_pkg.sv",
    "rtl/tm_sram_256x64.sv",
    "rtl/tm_sram_256x128.sv",
    "rtl/tm_sram_64x28.sv",
    "rtl/tm_clock_gate.sv",
    "rtl/tm_sync.sv",
    "rtl/tm_reset_sync.sv",
    "rtl/tm_async_fifo.sv",
    "rtl/tm_hash.sv",
    "rtl/tm_host_ingress.sv",
    "rtl/tm_write_buffer.sv",
    "rtl/tm_node_store.sv",
    "rtl/tm_wildcard.sv",
    "rtl/tm_busy_leaf.sv",
    "rtl/tm_descent.sv",
    "rtl/tm_update.sv",
    "rtl/tm_match_arb.sv",
    "rtl/tagmatch.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 1.111, "target_ns": 1.111},
    {"port": "host_clk", "period_ns": 1.666, "target_ns": 1.666}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "host_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "tagmatch_tb",
    "files": ["tb/tm_reference.sv", "tb/tagmatch_tb.sv"],
    "inc": [],
    "data": ["rtl/tagmatch.sv"],
    "seconds": 10,
    "plusargs": [
      "+test=directed",
      "+test=random +seed=1",
      "+test=wildcard +seed=2",
      "+test=full",
      "+test=backpressure +seed=3",
      "+test=sequence",
      "+test=config",
      "+test=core_reset +seed=4",
      "+test=host_reset +seed=5",
      "+test=same_key",
      "+test=workload"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/tm_reference.sv",
  "macros": ["fakeram_256x64", "fakeram_256x128", "fakeram7_64x28"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_matches_per_kcycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
