#!/bin/bash
# Runs every CI step, keeps going after a failure, and ends on one summary line.
set -u
cd "$(dirname "$0")/.."

logs=build/ci
mkdir -p "$logs"
passed=0
failed=0
failures=""

step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > "$logs/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "ci: $name passed ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "ci: $name FAILED ($((SECONDS - start)) s), last lines of $logs/$name.log:"
    tail -n 25 "$logs/$name.log" | sed 's/^/    /'
  fi
}


signoff_early() {
  local level=$1
  local database=$2
  signoff run "signoff/$level.toml" --early "$database" --out "build/signoff-ci/$level-early" -j 4
}

# RTL CHECKS
step lock signoff lock
step check-lanes make check-lanes
step check-xprop make check-xprop
step check-crossing make check-crossing
step signoff-inputs make check-signoff-inputs

# PARTITION FLOW AT FULL SIZE
# The sign-off configurations read files that the flow writes (the macro
# Liberty without power groups, the top's bump list), so each level's function
# checks follow its flow.
step flow-rri_stop make ci-flow-rri_stop
step function-rri_stop signoff run signoff/rri_stop.toml --only lock,design,bench,coverage,mutants --out build/signoff-ci/rri_stop-function -j 4
step early-rri_stop signoff_early rri_stop "$(make -s ci-database-rri_stop)"
step floorplan-rri_stop make check-floorplan-rri_stop
step gate-rri_stop make -j 2 check-flow-rri_stop
step cells-rri_stop make check-cells-rri_stop
step equiv-rri_stop make equiv-rri_stop
step scan-sim-rri_stop make gatesim-scan-rri_stop

# TOP FLOW AT FULL SIZE
step flow-rri_top make ci-flow-rri_top
step function-rri_top signoff run signoff/rri_top.toml --only lock,design,bench,coverage,mutants --out build/signoff-ci/rri_top-function -j 4
step early-rri_top signoff_early rri_top "$(make -s ci-database-rri_top)"
step gate-rri_top make -j 2 check-flow-rri_top
step cells-rri_top make check-cells-rri_top
step equiv-rri_top make equiv-rri_top

# WHOLE CHIP
step scan-chains make check-scan
step scan-sim make gatesim-scan
step mbist-sim make gatesim-mbist
step flat-timing make flat-timing
step flat-clocks make flat-clocks
step pins-rri_top make check-pins-rri_top

# OWN CHECKS ON BAD INPUTS
step layout-cases make check-layout-cases
step flat-cases make check-flat-cases
step gatesim-cases make check-gatesim-cases

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] || { echo "ci: failed steps:$failures"; exit 1; }
