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
  "bench": null,
  "spec": "doc/interface.rst",
  "model": null,
  "macros": ["fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/txd_func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
