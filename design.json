{
  "top": "vallenar_lsu",
  "files": [
    "rtl/lsu_pkg.sv",
    "rtl/lsu_sram_64x256.sv",
    "rtl/lsu_clock_gate.sv",
    "rtl/lsu_sync.sv",
    "rtl/lsu_reset_sync.sv",
    "rtl/lsu_ring_node.sv",
    "rtl/lsu_config_sync.sv",
    "rtl/lsu_pipe_front.sv",
    "rtl/lsu_bank_arbiter.sv",
    "rtl/lsu_tag_lookup.sv",
    "rtl/lsu_request_xbar.sv",
    "rtl/lsu_return_xbar.sv",
    "rtl/lsu_data_bank.sv",
    "rtl/lsu_meta_bank.sv",
    "rtl/lsu_check_align.sv",
    "rtl/lsu_quiesce.sv",
    "rtl/lsu_store_queue.sv",
    "rtl/lsu_miss_buffers.sv",
    "rtl/vallenar_lsu.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.8333, "target_ns": 0.8333},
    {"port": "ring_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "ring_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "vallenar_lsu_tb",
    "files": ["model/lsu_ref_pkg.sv", "tb/lsu_tb_pkg.sv", "tb/vallenar_lsu_tb.sv"],
    "inc": ["tb"],
    "data": [],
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=random", "+test=resets",
                 "+test=reset_cross +verilator+rand+reset+2 +verilator+seed+5", "+test=credits_zero",
                 "+test=full_queues", "+test=faults", "+test=ring_traffic", "+test=conflicts",
                 "+test=miss_order", "+test=binv", "+test=commit",
                 "+test=meta_alias", "+test=binv_request", "+test=request_bound", "+test=alias_drop"]
  },
  "spec": "doc/specification.rst",
  "model": "model/lsu_ref_pkg.sv",
  "macros": ["fakeram7_64x256"],
  "platform": "asap7",
  "flow": {"config": "flow/vallenar_lsu/setup.tcl", "sdc": ["constraints/vallenar_lsu_func.sdc"]},
  "goal": {"figure": "bench_hit_accesses_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
