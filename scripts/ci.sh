#!/usr/bin/env bash
# ============================================================================
# ci.sh  Runs the integration steps and counts the results
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local log=build/ci/$name.log
  mkdir -p build/ci
  local start=$SECONDS
  if "$@" >"$log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL $name ($((SECONDS - start)) s), last lines of $log:"
    tail -n 20 "$log" | sed 's/^/    /'
  fi
}

# Sign-off groups that need only the sources
step signoff-slice-function signoff run signoff/txr_slice.toml --only lock,design,bench,mutants,coverage -j 4 --out build/signoff/ci_txr_slice
step signoff-top-function   signoff run signoff/txr_top.toml --only lock,design,bench,mutants,coverage -j 4 --out build/signoff/ci_txr_top
step metal-sources          make metal-sources
step signoff-metal-function signoff run signoff/txr_top-metal.toml --only lock,design,bench,coverage -j 4 --out build/signoff/ci_txr_top_metal

# The top testbench on copies of the RTL with one package line changed, and
# the check failing on its bad input
step package-cases          make -j 3 bench-top-map-cases
step package-bad-input      make bench-top-map-cases-fail

# Flow through global placement, equivalence and early checks
step flow-slice             make ci-flow
step equiv-slice            make equiv-slice
step equiv-bad-input        make equiv-slice-fail
step early-slice            make early-slice
step early-top              make early-top
step equiv-top              make equiv-top

# The 1.1 GHz grade: placement of its slice with the flow checks, and the
# early checks of both its levels
step flow-slice-g11         make check-flow-slice-g11 check-floorplan-g11
step early-slice-g11        make early-slice-g11
step early-top-g11          make early-top-g11

# Revision b: its sign-off groups that need only the sources, placement of
# its slice with the flow checks, and the early checks of both its levels
step b-sources              make b-sources
step signoff-slice-b-function signoff run signoff/txr_slice-b.toml --only lock,design,bench,mutants,coverage -j 4 --out build/signoff/ci_txr_slice_b
step signoff-top-b-function signoff run signoff/txr_top-b.toml --only lock,design,bench,coverage -j 4 --out build/signoff/ci_txr_top_b
step flow-slice-b           make check-flow-slice-b check-floorplan-b
step early-slice-b          make early-slice-b
step early-top-b            make early-top-b
# Floorplan and scan targets, and the check failing on a bad input
step floorplan-slice        make check-floorplan
step floorplan-bad-input    make check-floorplan-fail

# Own checks, each also on its bad input
step reset-rtl              make check-reset
step reset-bad-input        make check-reset-fail
step reset-netlist          make check-reset-netlist
step scan-shift-slice       make scan-shift-slice
step scan-shift-bad-input   make scan-shift-fail
step scan-list-bad-input    make scan-shift-list-fail
step slvt                   make check-slvt
step slvt-bad-input         make check-slvt-fail
step ir-sum-bad-input       make ir-sum-fail

echo "${failures[*]:+failed steps: ${failures[*]}}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
