#!/usr/bin/env bash
# ==========================================================================
# ci.sh : checks run on every landing
# ==========================================================================
# Every step runs, and the summary line counts the steps that passed.
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci
rm -f build/ci/*.status

step() {
  local name=$1
  shift
  local log=build/ci/$name.log
  local start=$SECONDS
  if "$@" > "$log" 2>&1; then
    echo "PASS $name ($((SECONDS - start)) s)" | tee build/ci/$name.status
  else
    echo "FAIL $name ($((SECONDS - start)) s)" > build/ci/$name.status
    echo "FAIL $name ($((SECONDS - start)) s), last lines of $log:"
    tail -15 "$log" | sed 's/^/    /'
  fi
}

verdict() {
  grep -q "^SIGNOFF \(PASS\|PARTIAL\|OPEN\)" "$1"
}

function_check() {
  local level=$1
  signoff run signoff/$level.toml --only "$FUNCTION_CHECKS" -j 4 \
    --out build/ci/${level}_function > build/ci/${level}_function.out 2>&1
  cat build/ci/${level}_function.out
  verdict build/ci/${level}_function.out
}

early_check() {
  local level=$1 database=$2
  signoff run signoff/$level.toml --early "$database" -j 2 \
    --out build/ci/${level}_early > build/ci/${level}_early.out 2>&1
  cat build/ci/${level}_early.out
  verdict build/ci/${level}_early.out
}

FUNCTION_CHECKS=${FUNCTION_CHECKS:-lock,design,bench,mutants,coverage}

# Function of both levels, beside the slice layout. The top's extra bench
# is written into build/ first.
step end_reason_bench make end-reason-bench
step slice_function function_check fmc_slice &
slice_job=$!
step top_function function_check fmc_top &
top_job=$!
step sram_clock make test-sram-clock test-sram-clock-late test-sram-read-window &
sram_job=$!

# Slice through global placement
step slice_place make slice-place slice-def
step slice_placed_checks make slice-placed-check
step slice_floorplan make slice-check
step floorplan_check_fails_on_bad_input make test-check-floorplan
step placed_check_fails_on_bad_input make test-check-placed
step slice_equivalence make slice-equiv

# Project checks seen to fail on their bad inputs
step scan_sim_fails_on_bad_input make test-scan-sim
step xcheck_fails_on_bad_input make test-xcheck
step targets_check_fails_on_bad_input make test-targets-check
step spare_report_fails_on_bad_input make test-spare-report

# Directed top runs, each seen to fail on a broken copy of the RTL
step end_reason make test-end-reason
step reset_ready make test-reset-ready

# Constraints and taps before routing
step slice_early early_check fmc_slice build/fmc_slice/results/3_place.def
step top_netlist make top-netlist
step top_early early_check fmc_top build/fmc_top/synth/fmc_top.v

wait $slice_job $top_job $sram_job

# Steps that ran in the background report through their status files
passed=$(cat build/ci/*.status | grep -c '^PASS')
failed=$(cat build/ci/*.status | grep -c '^FAIL')
echo "${passed} passed, ${failed} failed"
[ "$failed" -eq 0 ]
