#!/usr/bin/env bash
# ============================================================================
# check_reset_xstate.sh  Four-state reset check of the slice or top
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

usage() {
  echo "usage: $0 txr_top|txr_slice [--rtl DIR | --netlist FILE [--block FILE]...] [--out DIR] [--cycles N] [--time-limit S]" >&2
  exit 2
}

level=${1:-}
[ "$level" = txr_top ] || [ "$level" = txr_slice ] || usage
shift

rtl_dir=rtl
netlist=
blocks=()
out_dir=
cycles=300
time_limit=120
while [ $# -gt 0 ]; do
  case $1 in
    --rtl)        rtl_dir=$2; shift 2 ;;
    --netlist)    netlist=$2; shift 2 ;;
    --block)      blocks+=("$2"); shift 2 ;;
    --out)        out_dir=$2; shift 2 ;;
    --cycles)     cycles=$2; shift 2 ;;
    --time-limit) time_limit=$2; shift 2 ;;
    *)            usage ;;
  esac
done

source_kind=${netlist:+netlist}
source_kind=${source_kind:-rtl}
out_dir=${out_dir:-build/checks/reset/$level.$source_kind}
label="check_reset_xstate $level ($source_kind)"

fail() {
  echo "$label: FAIL, $*"
  exit 1
}

if [ -z "${CHECK_SIMULATE:-}" ]; then
  fail "cannot check: CHECK_SIMULATE is not set; run the check through make"
fi
models=${CELL_MODELS:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell}
bench=tests/reset_xstate/${level}_reset_tb.sv
mkdir -p "$out_dir"

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
files=()
if [ "$source_kind" = rtl ]; then
  [ -f "$rtl_dir/txr_pkg.sv" ] || fail "cannot check: no $rtl_dir/txr_pkg.sv"
  files+=("$rtl_dir/txr_pkg.sv")
  for source in "$rtl_dir"/*.sv; do
    [ "$source" = "$rtl_dir/txr_pkg.sv" ] || files+=("$source")
  done
  # The clock gate wrapper instantiates the kit's ICG cell
  files+=("$models/asap7sc7p5t_SEQ_RVT_TT_220101.v")
else
  # The kit has behavioural models of its RVT cells only. LVT and SLVT cells
  # are logically the same, so a copy of each netlist names the RVT twins.
  # Copies are numbered, because a layout netlist of each level has the same
  # file name.
  index=0
  for source in "$netlist" "${blocks[@]}"; do
    [ -f "$source" ] || fail "cannot check: no netlist at $source"
    copy=$out_dir/netlist_$index.sim.v
    index=$((index + 1))
    sed -E 's/_ASAP7_75t_(SL|L)([[:space:](])/_ASAP7_75t_R\2/g' "$source" > "$copy" \
      || fail "cannot check: copy of $source not written"
    files+=("$copy")
  done
  for model in asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v \
               asap7sc7p5t_OA_RVT_TT_201020.v asap7sc7p5t_SEQ_RVT_TT_220101.v \
               asap7sc7p5t_SIMPLE_RVT_TT_201020.v empty.v; do
    files+=("$models/$model")
  done
fi
files+=(models/fakeregfile_128x64.sv "$bench")
for source in "${files[@]}"; do
  [ -f "$source" ] || fail "cannot check: missing source $source"
done
printf '%s\n' "${files[@]}" > "$out_dir/files.f"

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------
command=${CHECK_SIMULATE//\{files\}/$out_dir/files.f}
command=${command//\{top\}/${level}_reset_tb}
echo "$command +cycles=$cycles" > "$out_dir/simulate.cmd"
log=$out_dir/simulate.log

# shellcheck disable=SC2086
timeout "$time_limit" $command "+cycles=$cycles" > "$log" 2>&1
status=$?

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------
grep -m 10 '^RESET ERROR' "$log" | sed "s/^/$label: /"
result=$(grep -m 1 '^RESET RESULT' "$log" | sed 's/^RESET RESULT [a-z_]*: //')

if [ "$status" -eq 124 ]; then
  fail "the simulation ran past $time_limit s (log $log)"
elif [ -z "$result" ]; then
  tail -n 5 "$log" | sed "s/^/$label: /"
  fail "the simulation did not finish (exit $status, log $log)"
elif [ "$status" -ne 0 ] || ! [[ $result =~ ^0\ unknown\ and\ 0\ wrong ]]; then
  grep -m 5 'ERROR\|rror:' "$log" | grep -v '^RESET' | sed "s/^/$label: /"
  fail "$result, exit $status (log $log)"
fi
echo "$label: PASS, $result"
