#!/usr/bin/env bash
# ============================================================================
# run.sh  Builds and runs the slice smoke tests under Verilator
# ============================================================================
# run.sh [RTL_DIR]    RTL_DIR defaults to rtl; exit 0 only if every run passes
set -euo pipefail
cd "$(dirname "$0")/../.."

rtl_dir=${1:-rtl}
build_dir=build/rtl_slice/smoke
mkdir -p "$build_dir"

sources=(
  "$rtl_dir/txr_pkg.sv"
  "$rtl_dir/txr_reset_seen.sv"
  "$rtl_dir/txr_clock_gate.sv"
  "$rtl_dir/txr_log_fifo.sv"
  "$rtl_dir/txr_queue_table.sv"
  "$rtl_dir/txr_pick.sv"
  "$rtl_dir/txr_read_pipe.sv"
  "$rtl_dir/txr_out_fifo.sv"
  "$rtl_dir/txr_ring_memory.sv"
  "$rtl_dir/txr_slice.sv"
  models/fakeregfile_128x64.sv
  tests/models/ICGx1_ASAP7_75t_R.sv
  tests/slice_smoke/txr_slice_smoke_tb.sv
)

verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -j 4 \
  --top-module txr_slice_smoke_tb -Mdir "$build_dir/obj" "${sources[@]}" \
  > "$build_dir/build.log" 2>&1

status=0
for run in base eco; do
  plusargs=()
  if [ "$run" = eco ]; then
    plusargs=(+eco)
  fi
  "$build_dir/obj/Vtxr_slice_smoke_tb" "${plusargs[@]}" > "$build_dir/$run.log" 2>&1 || true
  grep SMOKE "$build_dir/$run.log" | sed "s/^/$run: /"
  if ! grep -q '^SMOKE PASS' "$build_dir/$run.log"; then
    status=1
  fi
done
verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -j 4 \
  --top-module txr_pick_smoke_tb -Mdir "$build_dir/pick_obj" \
  "$rtl_dir/txr_pkg.sv" "$rtl_dir/txr_pick.sv" tests/slice_smoke/txr_pick_smoke_tb.sv \
  > "$build_dir/pick_build.log" 2>&1

for run in base eco; do
  plusargs=()
  if [ "$run" = eco ]; then
    plusargs=(+eco)
  fi
  "$build_dir/pick_obj/Vtxr_pick_smoke_tb" "${plusargs[@]}" > "$build_dir/pick_$run.log" 2>&1 || true
  grep PICK "$build_dir/pick_$run.log" | tail -n 2 | sed "s/^/pick $run: /"
  if ! grep -q '^PICK PASS' "$build_dir/pick_$run.log"; then
    status=1
  fi
done
exit $status
