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
  local config=$1
  local out=$2
  shift 2
  signoff run "$config" "$@" -j "$jobs" --out "$out" | tee "$out.log"
  local status=${PIPESTATUS[0]}
  [ "$status" -eq 0 ] && grep -q '^SIGNOFF \(PASS\|PARTIAL\|OPEN\)' "$out.log"
}

mkdir -p build

# reference model on the committed vectors, and its planted fault
step model-selftest python3 model/selftest.py --cases tests/cases
step model-fault make --no-print-directory model-fault

# bench, coverage and mutants on the RTL
step signoff-function signoff_verdict signoff/jinsha_bch.toml build/ci_function --only lock,design,bench,coverage,mutants

# counters at their carries and at saturation, through the backdoor of their own bench, and its planted fault
step counters make --no-print-directory counters
step counters-fault make --no-print-directory counters-fault

# release of a held sector in every cycle of the next sector's search, and its planted fault
step collision make --no-print-directory collision
step collision-fault make --no-print-directory collision-fault

# revision A1: its RTL and bench made from the patches, its bench and coverage, its bench on the
# unchanged RTL and the locked bench on its RTL, which must fail on the refresh checks alone, and
# the mutants of the new logic
step a1-sources make --no-print-directory a1-sources
step a1-function signoff_verdict signoff/jinsha_bch_a1.toml build/ci_function_a1 --only lock,design,bench,coverage,mutants
step a1-bench-base make --no-print-directory a1-bench-base
step a1-locked make --no-print-directory a1-locked
step a1-mutants make --no-print-directory a1-mutants

# flow through placement with its checks, the early sign-off and the floorplan check
step flow make --no-print-directory flow-ci NUM_CORES="$jobs"

# spare cells of the placed base, all free, tied and in the chains, and the report's planted fault
step spares make --no-print-directory own-spares DB=build/flow/results/ihp-sg13g2/jinsha_bch/base/3_place.odb SPARES_FREE=1 OWN_OUT=build/ci_spares
step spares-fault make --no-print-directory own-spares-fault DB=build/flow/results/ihp-sg13g2/jinsha_bch/base/3_place.odb

echo "failed steps: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
