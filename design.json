{
  "top": "txd",
  "files": [
    "rtl/txd_sync.sv",
    "rtl/txd_clock_gate.sv",
    "rtl/txd_sram_256x64.sv",
    "rtl/txd_request.sv",
    "rtl/txd_footprint.sv",
    "rtl/txd_tags.sv",
    "rtl/txd_scheduler.sv",
    "rtl/txd_miss.sv",
    "rtl/txd_decoder.sv",
    "rtl/txd_texel_store.sv",
    "rtl/txd_crossbar.sv",
    "rtl/txd_filter.sv",
    "rtl/txd_output.sv",
    "rtl/txd_through_bus.sv",
    "rtl/txd_ring_node.sv",
    "rtl/txd_registers.sv",
    "rtl/txd.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "ring_clk", "period_ns": 4.0, "target_ns": 4.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "ring_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "txd_tb",
    "files": [
      "model/txd_ref_pkg.sv",
      "tb/txd_tb_pkg.sv",
      "tb/txd_tb_quads.sv",
      "tb/txd_tb_l1.sv",
      "tb/txd_tb_ring.sv",
      "tb/txd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/model_cases.txt"
    ],
    "timescale": "1ns/1ps",
    "seconds": 30,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=hits +seed=2",
      "+test=conflicts +seed=3",
      "+test=misses +seed=4",
      "+test=evict +seed=5",
      "+test=backpressure +seed=6",
      "+test=core_reset +seed=7",
      "+test=ring_reset +seed=8",
      "+test=registers +seed=9",
      "+test=invalidate +seed=10",
      "+test=edges +seed=11",
      "+test=soak +seed=12"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/txd_ref_pkg.sv",
  "macros": ["fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/txd_func.sdc"]},
  "goal": {"figure": "bench_quads_per_cycle", "claimed": 0.864},
  "lineage": {"kind": "own", "documents": []}
}
