#!/usr/bin/env bash
# runs each CI step, keeps going after a failure, and ends on one summary line
set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local started=$SECONDS
  echo "=== $name"
  if "$@"; then
    passed=$((passed + 1))
    echo "=== $name: pass ($((SECONDS - started)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "=== $name: FAIL ($((SECONDS - started)) s)"
  fi
}

# the verdict line of a partial run must be PARTIAL or OPEN, and the command must exit 0
signoff_step() {
  local log=build/ci/$1.log out=build/ci/$1.out
  shift
  mkdir -p build/ci
  signoff run "$@" --out "$out" >"$log" 2>&1
  local status=$?
  tail -25 "$log"
  [ $status -eq 0 ] && tail -1 "$log" | grep -Eq 'SIGNOFF (PARTIAL|OPEN|PASS)'
}

step lock signoff_step lock signoff/gsu_slice.toml --only lock
step function signoff_step function signoff/gsu_top.toml --only lock,design,bench,coverage,mutants
step unit make unit
step crossing-probe make bench-probe
step slice-place make slice-place
step slice-floorplan-check make slice-check
step slice-equivalence make slice-equiv
step slice-early signoff_step slice-early signoff/gsu_slice.toml --early build/gsu_slice/place.def
step slice-vt-share make slice-vt-check
step top-synth make top-synth-early
step top-equivalence make top-equiv-early
step top-early signoff_step top-early signoff/gsu_top.toml --early build/gsu_top/early/1_synth.v

for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "ci: $passed passed, $failed failed"
[ $failed -eq 0 ]
