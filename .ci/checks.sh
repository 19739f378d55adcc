#!/usr/bin/env bash
# The checks of every landing. Each step counts as passed or failed, and the
# last line gives the totals. A sign-off verdict of PARTIAL or OPEN passes,
# because open items stand in signoff/pending with their figures.
set -u
cd "$(dirname "$0")/.."

mkdir -p build/ci
rm -f build/ci/*.status
begin=$SECONDS

# one step: its output goes to its log, and its verdict to a status file that
# the totals read, since the steps run in subshells side by side
step() {
  local name=$1
  shift
  local log=build/ci/$name.log
  local start=$SECONDS
  local verdict
  if "$@" > "$log" 2>&1; then
    verdict=pass
  else
    verdict=FAIL
  fi
  echo "$verdict" > "build/ci/$name.status"
  local report
  report=$(
    echo "$(printf '%-4s' "$verdict")  $name ($((SECONDS - start)) s)"
    if [ "$verdict" = FAIL ]; then tail -n 25 "$log"; fi
    grep -E '^SIGNOFF|^ *(FAIL|OPEN) ' "$log" | head -n 20
  )
  # one write, so that lines of steps that end together do not interleave
  printf '%s\n' "$report"
}

signoff_step() {
  local name=$1
  local jobs=$2
  shift 2
  step "$name" signoff run "$@" --out "build/ci/$name" -j "$jobs"
}

# Three tracks run side by side on about 14 threads: the bench and mutants
# (2 + 2, then 5 + 2), the partition's placement (4) and the top's synthesis
# (1, then 2). The top's mutants take longest, so they start at once.

# function: the lock, the design description and the testbench at both
# levels, then the mutants of both levels
(
  signoff_step top-mutants 5 signoff/lnk_top.toml --only mutants
) &
(
  signoff_step lane-function 2 signoff/lnk_lane.toml --only lock,design,bench &
  signoff_step top-function 2 signoff/lnk_top.toml --only lock,design,bench &
  wait
  signoff_step lane-mutants 2 signoff/lnk_lane.toml --only mutants
) &

# the partition through global placement, with its constraint, macro and
# supply checks, its early sign-off and its placement views
(
  step lane-place make ci-place
  step lane-place-faults make ci-place-faults
  signoff_step lane-early 2 signoff/lnk_lane.toml --early build/lnk_lane/6_global_place.odb
  step lane-abstract make lane-abstract
) &

# the top's synthesis and its early sign-off, then the project's physical
# checks, each on its small bad case, which it must fail
(
  step top-synth make top-synth
  signoff_step top-early 2 signoff/lnk_top.toml --early build/lnk_top/1_synth.v
  # the bad cases' own FAIL lines stay in the detail log, out of the summary
  step phys-selftest bash -c 'make phys-checks-selftest > build/ci/phys-selftest.detail 2>&1; status=$?;
    grep -E "selftest: " build/ci/phys-selftest.detail; exit $status'
) &

wait

expected=11
passed=$(grep -lx pass build/ci/*.status 2>/dev/null | wc -l)
failed=$((expected - passed))
echo "ci: elapsed $((SECONDS - begin)) s"
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
