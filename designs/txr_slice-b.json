{
  "top": "txr_slice",
  "files": [
    "build/b/rtl/txr_pkg.sv",
    "build/b/rtl/txr_reset_seen.sv",
    "build/b/rtl/txr_clock_gate.sv",
    "build/b/rtl/txr_log_fifo.sv",
    "build/b/rtl/txr_out_fifo.sv",
    "build/b/rtl/txr_pick.sv",
    "build/b/rtl/txr_queue_table.sv",
    "build/b/rtl/txr_read_pipe.sv",
    "build/b/rtl/txr_ring_memory.sv",
    "build/b/rtl/txr_slice.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 1.0, "target_ns": 1.0}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "macros": ["fakeregfile_128x64"],
  "bench": {
    "top": "txr_slice_tb",
    "files": ["model/txr_model_pkg.sv", "build/b/tb/txr_slice_tb.sv"],
    "inc": [],
    "data": [],
    "timescale": "1ns/1ps",
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=backpressure",
      "+test=pick",
      "+test=epoch",
      "+test=release",
      "+test=eco_hold",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/txr_model_pkg.sv",
  "platform": "asap7",
  "flow": {"config": "flow/txr_slice/config-b.mk", "sdc": ["constraints/txr_slice.func.sdc", "constraints/txr_slice.shift.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": ["doc/specification.rst", "doc/interface.rst"]}
}
