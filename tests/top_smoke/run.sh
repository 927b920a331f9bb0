#!/usr/bin/env bash
# ============================================================================
# run.sh  Builds and runs the top smoke test in Verilator
# ============================================================================
set -euo pipefail
cd "$(dirname "$0")/../.."

out=build/rtl_top/smoke
mkdir -p "$out"

verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style \
  --top-module txr_top_smoke_tb --Mdir "$out" -o smoke \
  -f tests/top_smoke/files.f tests/models/ICGx1_ASAP7_75t_R.sv >"$out/build.log" 2>&1

"$out/smoke" | tee "$out/run.log"
grep -q '^SMOKE PASS' "$out/run.log"
