{
  "top": "isq",
  "files": [
    "rtl/isq_pkg.sv",
    "rtl/isq_sync2.sv",
    "rtl/isq_icg.sv",
    "rtl/isq_rtt_ram.sv",
    "rtl/isq_wheel_ram.sv",
    "rtl/isq_dispatch.sv",
    "rtl/isq_rtt.sv",
    "rtl/isq_delay.sv",
    "rtl/isq_xbar.sv",
    "rtl/isq_wheel.sv",
    "rtl/isq_port.sv",
    "rtl/isq_ready.sv",
    "rtl/isq_miss.sv",
    "rtl/isq_ring.sv",
    "rtl/isq.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.176, "target_ns": 1.176},
    {"port": "ring_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "ring_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "isq_tb",
    "files": ["tb/isq_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=bank",
      "+test=chains",
      "+test=ports",
      "+test=miss",
      "+test=full",
      "+test=reset",
      "+test=random",
      "+test=review",
      "+test=ring",
      "+test=reset_ring,reset_skew",
      "+test=reset_both,reset_ready"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/isq_model.py",
  "macros": ["fakeregfile_32x46", "fakeregfile_64x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["flow/isq_func.sdc"]},
  "goal": {"figure": "bench_gops", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
