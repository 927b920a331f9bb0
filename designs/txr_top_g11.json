{
  "top": "txr_top",
  "files": [
    "rtl/txr_pkg.sv",
    "rtl/txr_reset_seen.sv",
    "rtl/txr_clock_divider.sv",
    "rtl/txr_clock_gate.sv",
    "rtl/txr_counters.sv",
    "rtl/txr_csr.sv",
    "rtl/txr_event_counter.sv",
    "rtl/txr_log_fifo.sv",
    "rtl/txr_merger.sv",
    "rtl/txr_merger_buffer.sv",
    "rtl/txr_miss_port.sv",
    "rtl/txr_out_fifo.sv",
    "rtl/txr_pick.sv",
    "rtl/txr_queue_table.sv",
    "rtl/txr_read_pipe.sv",
    "rtl/txr_reset_control.sv",
    "rtl/txr_ring_memory.sv",
    "rtl/txr_slice.sv",
    "rtl/txr_spine.sv",
    "rtl/txr_sync.sv",
    "rtl/txr_top.sv",
    "models/fakeregfile_128x64.sv"
  ],
  "inc": [],
  "clocks": [{"port": "core_clk", "period_ns": 0.909, "target_ns": 0.909}],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "csr_rst_n", "active": "low", "sync": false}],
  "macros": ["txr_slice", "fakeregfile_128x64"],
  "bench": {
    "top": "txr_top_tb",
    "files": ["model/txr_model_pkg.sv", "tb/txr_top_tb.sv"],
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
      "+test=random +seed=3"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/txr_model_pkg.sv",
  "platform": "asap7",
  "flow": {"config": "flow/txr_top/config.mk", "sdc": ["constraints/txr_top.func.sdc", "constraints/txr_top.shift.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": ["doc/specification.rst", "doc/interface.rst"]}
}
