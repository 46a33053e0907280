{
  "top": "cordelia_tcc",
  "files": [
    "rtl/tcc_clock_gate.v",
    "rtl/tcc_clock_mux.v",
    "rtl/tcc_sync.v",
    "rtl/tcc_reset_sync.v",
    "rtl/tcc_sram.v",
    "rtl/tcc_link_capture.v",
    "rtl/tcc_crossing_timer.v",
    "rtl/tcc_group.v",
    "rtl/tcc_join.v",
    "rtl/tcc_crossbar.v",
    "rtl/tcc_packer.v",
    "rtl/tcc_buffer.v",
    "rtl/tcc_frame.v",
    "rtl/tcc_config.v",
    "rtl/tcc_ring_bridge.v",
    "rtl/tcc_ring.v",
    "rtl/cordelia_tcc.v"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 8.3167, "target_ns": 8.3167},
    {"port": "clk_ring", "period_ns": 100.0, "target_ns": 100.0},
    {"port": "clk_scan", "period_ns": null, "target_ns": 40.0}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [{"port": "rst_ring_n", "active": "low", "sync": false}],
  "bench": {
    "top": "tcc_tb",
    "files": ["tb/tcc_model.sv", "tb/tcc_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 12,
    "timescale": "1ns/1ps",
    "plusargs": ["+test=workload", "+test=latency", "+test=sparse", "+test=links", "+test=lock", "+test=resets", "+test=full", "+test=masks", "+test=trunc", "+test=ring", "+test=link_order", "+test=ref_write"]
  },
  "spec": "doc/interface.rst",
  "model": "tb/tcc_model.sv",
  "macros": ["sky130_sram_1kbyte_1rw1r_32x256_8"],
  "platform": "sky130hd",
  "flow": {"config": "flow/settings.tcl", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
