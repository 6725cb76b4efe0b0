#!/usr/bin/env bash
# CI steps, each run and counted

set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

# Run one step, keep its log, and count it.
step() {
  local name=$1
  shift
  local log=build/ci/$name.log
  mkdir -p build/ci
  echo "== $name: $*"
  local start=$SECONDS
  if "$@" >"$log" 2>&1; then
    passed=$((passed + 1))
    echo "   passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "   FAILED in $((SECONDS - start)) s; last lines of $log:"
    tail -n 25 "$log" | sed 's/^/   | /'
  fi
}

threads=${THREADS:-8}
step top_function signoff run signoff/sortie_pcl.toml --only lock,design,bench,coverage,mutants -j "$threads" --out build/ci/top_function
step four_state make four-state
step slice_function signoff run signoff/pcl_slice.toml --only lock,design -j "$threads" --out build/ci/slice_function
step slice_global_place make ci-flow THREADS="$threads"
step slice_early signoff run signoff/pcl_slice.toml --early build/pcl_slice/global_place.odb -j "$threads" --out build/ci/slice_early
step slice_floorplan_check make check-slice THREADS="$threads"
step top_synth make build/sortie_pcl/synth.v THREADS="$threads"
step top_early signoff run signoff/sortie_pcl.toml --early build/sortie_pcl/synth.v -j "$threads" --out build/ci/top_early

echo "ci: $passed passed, $failed failed"
[ $failed -eq 0 ] || { echo "failed steps: ${failures[*]}"; exit 1; }
