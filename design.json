{
  "top": "bluebell_rb",
  "files": [
    "rtl/bluebell_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/synchronizer.sv",
    "rtl/reset_synchronizer.sv",
    "rtl/filter_sram.sv",
    "rtl/filter_bank.sv",
    "rtl/buffer_sram.sv",
    "rtl/ring_stop.sv",
    "rtl/inbound_buffer.sv",
    "rtl/outbound_staging.sv",
    "rtl/lookup_arbiter.sv",
    "rtl/tracker.sv",
    "rtl/ahb_slave.sv",
    "rtl/config_regs.sv",
    "rtl/bluebell_rb.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.111, "target_ns": 1.111},
    {"port": "hclk", "period_ns": 5.0, "target_ns": 5.0},
    {"port": "scan_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "hresetn", "active": "low", "sync": false}],
  "bench": {
    "top": "bluebell_tb",
    "files": ["tb/bluebell_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": ["+test=workload"]
  },
  "spec": "doc/spec.rst",
  "model": "tb/bluebell_tb.sv",
  "macros": ["fakeram7_256x256", "fakeregfile_64x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
