// ============================================================================
// files.f  Sources of the slice smoke test
// ============================================================================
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
tests/slice_smoke/txr_slice_smoke_tb.sv
