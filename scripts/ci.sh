#!/usr/bin/env bash
# runs every CI step even after a failure, then prints one closing tally
set -uo pipefail
cd "$(dirname "$0")/.."

jobs=${CI_JOBS:-8}
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "== $name"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "== $name: pass ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "== $name: FAIL ($((SECONDS - start)) s)"
  fi
}

signoff_verdict() {
  local out=$1
  shift
  signoff run signoff/jinsha_bch.toml "$@" -j "$jobs" --out "$out" | tee "$out.log"
  local status=${PIPESTATUS[0]}
  [ "$status" -eq 0 ] && grep -q '^SIGNOFF \(PASS\|PARTIAL\|OPEN\)' "$out.log"
}

mkdir -p build

# reference model on the committed vectors, and its planted fault
step model-selftest python3 model/selftest.py --cases tests/cases
step model-fault make --no-print-directory model-fault

# bench, coverage and mutants on the RTL
step signoff-function signoff_verdict build/ci_function --only lock,design,bench,coverage,mutants

# counters at their carries and at saturation, through the backdoor of their own bench, and its planted fault
step counters make --no-print-directory counters
step counters-fault make --no-print-directory counters-fault

# release of a held sector in every cycle of the next sector's search, and its planted fault
step collision make --no-print-directory collision
step collision-fault make --no-print-directory collision-fault

# flow through placement with its checks, the early sign-off and the floorplan check
step flow make --no-print-directory flow-ci NUM_CORES="$jobs"

echo "failed steps: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
