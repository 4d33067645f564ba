{
  "top": "cluster_icache",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/data_ram.sv",
    "rtl/tag_array.sv",
    "rtl/cache_slice.sv",
    "rtl/ingress_queue.sv",
    "rtl/slice_arbiter.sv",
    "rtl/request_crossbar.sv",
    "rtl/return_crossbar.sv",
    "rtl/fill_unit.sv",
    "rtl/cluster_icache.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 0.943, "target_ns": 0.943}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "cluster_icache_tb",
    "files": ["model/icache_model.sv", "tb/cluster_icache_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=contention", "+test=backtoback", "+test=fills +seed=1",
                 "+test=fills +seed=2", "+test=config", "+test=reset", "+test=review", "+test=disable",
                 "+test=replay,ways", "+test=random +seed=3", "+test=random +seed=4"]
  },
  "spec": "doc/specification.rst",
  "model": "model/icache_model.sv",
  "macros": ["fakeram_256x128"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/flow.sdc"]},
  "goal": {"figure": "bench_fetches_per_kcycle", "claimed": null},
  "lineage": {"kind": "own", "documents": ["Energy behaviour of NUCA caches in CMPs (Bardine et al.), section II"]}
}
