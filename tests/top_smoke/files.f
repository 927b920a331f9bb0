rtl/txr_pkg.sv
rtl/txr_reset_seen.sv
rtl/txr_clock_gate.sv
rtl/txr_log_fifo.sv
rtl/txr_queue_table.sv
rtl/txr_pick.sv
rtl/txr_read_pipe.sv
rtl/txr_out_fifo.sv
rtl/txr_ring_memory.sv
rtl/txr_slice.sv
models/fakeregfile_128x64.sv
rtl/txr_sync.sv
rtl/txr_reset_control.sv
rtl/txr_clock_divider.sv
rtl/txr_miss_port.sv
rtl/txr_spine.sv
rtl/txr_merger_buffer.sv
rtl/txr_merger.sv
rtl/txr_event_counter.sv
rtl/txr_counters.sv
rtl/txr_csr.sv
rtl/txr_top.sv
tests/top_smoke/txr_top_smoke_tb.sv
