{
  "top": "txr_top",
  "files": [
    "build/b/rtl/txr_pkg.sv",
    "build/b/rtl/txr_reset_seen.sv",
    "build/b/rtl/txr_clock_divider.sv",
    "build/b/rtl/txr_clock_gate.sv",
    "build/b/rtl/txr_counters.sv",
    "build/b/rtl/txr_csr.sv",
    "build/b/rtl/txr_event_counter.sv",
    "build/b/rtl/txr_log_fifo.sv",
    "build/b/rtl/txr_merger.sv",
    "build/b/rtl/txr_merger_buffer.sv",
    "build/b/rtl/txr_miss_port.sv",
    "build/b/rtl/txr_out_fifo.sv",
    "build/b/rtl/txr_pick.sv",
    "build/b/rtl/txr_queue_table.sv",
    "build/b/rtl/txr_read_pipe.sv",
    "build/b/rtl/txr_reset_control.sv",
    "build/b/rtl/txr_ring_memory.sv",
    "build/b/rtl/txr_slice.sv",
    "build/b/rtl/txr_spine.sv",
    "build/b/rtl/txr_sync.sv",
    "build/b/rtl/txr_top.sv",
    "models/fakeregfile_128x64.sv"
  ],
  "inc": [],
  "clocks": [{"port": "core_clk", "period_ns": 1.0, "target_ns": 1.0}],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "csr_rst_n", "active": "low", "sync": false}],
  "macros": ["txr_slice", "fakeregfile_128x64"],
  "bench": {
    "top": "txr_top_tb",
    "files": ["build/b/model/txr_model_pkg.sv", "build/b/tb/txr_top_tb.sv"],
    "inc": [],
    "data": [],
    "timescale": "1ns/1ps",
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=latency +seed=1",
      "+test=core_reset +seed=1",
      "+test=csr_reset +seed=1",
      "+test=overflow +seed=1",
      "+test=invalidate +seed=1",
      "+test=backpressure +seed=1",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=metal +seed=1"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/b/model/txr_model_pkg.sv",
  "platform": "asap7",
  "flow": {"config": "flow/txr_top/config-b.mk", "sdc": ["constraints/txr_top.func.sdc", "constraints/txr_top.shift.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": ["doc/specification.rst", "doc/interface.rst"]}
}
