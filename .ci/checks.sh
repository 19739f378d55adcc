#!/usr/bin/env bash
# The checks of every landing. Each step counts as passed or failed, and the
# last line gives the totals. A sign-off verdict of PARTIAL or OPEN passes,
# because open items stand in signoff/pending with their figures.
set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
mkdir -p build/ci

step() {
  local name=$1
  shift
  local log=build/ci/$name.log
  local start=$SECONDS
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "pass  $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    echo "FAIL  $name ($((SECONDS - start)) s)"
    tail -n 25 "$log"
  fi
  grep -E '^SIGNOFF|^ *(FAIL|OPEN) ' "$log" | head -n 20
}

signoff_step() {
  local name=$1
  shift
  step "$name" signoff run "$@" --out "build/ci/$name" -j 4
}

# function: the lock, the design description and the testbench at both levels
signoff_step lane-function signoff/lnk_lane.toml --only lock,design,bench
signoff_step top-function signoff/lnk_top.toml --only lock,design,bench

# mutants of both levels, on more cores since each repeats the bench many times
step lane-mutants signoff run signoff/lnk_lane.toml --only mutants --out build/ci/lane-mutants -j 8
step top-mutants signoff run signoff/lnk_top.toml --only mutants --out build/ci/top-mutants -j 8

# the partition through global placement, with its constraint, macro and supply checks
step lane-place make ci-place
step lane-place-faults make ci-place-faults

# constraints and taps of each level before routing
signoff_step lane-early signoff/lnk_lane.toml --early build/lnk_lane/6_global_place.odb
step lane-abstract make lane-abstract
step top-synth make top-synth
signoff_step top-early signoff/lnk_top.toml --early build/lnk_top/1_synth.v

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
