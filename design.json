{
  "top": "mwt",
  "files": [
    "rtl/mwt_sync.v",
    "rtl/mwt_reset_sync.v",
    "rtl/mwt_clock_gate.v",
    "rtl/mwt_sram_256x64.v",
    "rtl/mwt_sram_256x128.v",
    "rtl/mwt_regfile_64x64.v",
    "rtl/mwt_ingress.v",
    "rtl/mwt_map.v",
    "rtl/mwt_overlap.v",
    "rtl/mwt_fanout.v",
    "rtl/mwt_replica_queue.v",
    "rtl/mwt_owt.v",
    "rtl/mwt_completion.v",
    "rtl/mwt_bitmap.v",
    "rtl/mwt_scanner.v",
    "rtl/mwt_csr.v",
    "rtl/mwt.v"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.1765, "target_ns": 1.1765},
    {"port": "axi_clk", "period_ns": 2.353, "target_ns": 2.353}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "axi_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "mwt_tb",
    "files": ["model/mwt_ref.sv", "tb/mwt_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=holds", "+test=partial", "+test=random_ready", "+test=back_to_back,burst", "+test=wrap", "+test=drops,retire_fanout", "+test=errors", "+test=map_change", "+test=stall,sticky_stall,retire_written", "+test=resets", "+test=cdc"]
  },
  "spec": "doc/specification.rst",
  "model": "model/mwt_ref.sv",
  "macros": ["fakeram_256x64", "fakeram_256x128", "fakeregfile_64x64"],
  "platform": "asap7",
  "flow": {"config": "flow/mwt/config.mk", "sdc": ["flow/mwt/constraints/mwt_func.sdc"]},
  "goal": {"figure": "bench_parents_per_kcycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
