#!/bin/bash
# Integration checks

set -uo pipefail
cd "$(dirname "$0")/.."

out=build/ci
mkdir -p "$out"
status=0

# Report one step and remember a failure
step() {
  local name=$1
  shift
  echo "ci: $name"
  if "$@" > "$out/$name.log" 2>&1; then
    echo "ci: $name passed"
  else
    echo "ci: $name FAILED, see $out/$name.log"
    tail -20 "$out/$name.log"
    status=1
  fi
}

# Start the function checks beside the flow, since neither needs the other
echo "ci: function checks started in the background"
signoff run signoff/psi.toml --only lock,design,bench,coverage,mutants --out "$out/function" -j 6 \
  > "$out/function.log" 2>&1 &
function_job=$!

# Check the reference model and the generated cases
step model python3 tests/test_model.py
step model-bad bash -c '! python3 tests/test_model.py --selftest-bad'
step cases python3 tests/gen_cases.py --check

# Take the design through placement and hold it to the floorplan targets
step place make place
step withdrawn make check-withdrawn
step floorplan make check-floorplan

# Judge the constraints and taps on the placed database
step early signoff run signoff/psi.toml --early build/flow/results/ihp-sg13g2/psi/base/3_place.odb \
  --out "$out/early" -j 4

# Collect the function checks
echo "ci: waiting for the function checks"
if wait "$function_job"; then
  echo "ci: function checks passed"
else
  echo "ci: function checks FAILED, see $out/function.log"
  status=1
fi
tail -8 "$out/function.log"

if [ "$status" -ne 0 ]; then
  echo "ci: FAIL"
  exit 1
fi
echo "ci: PASS"
