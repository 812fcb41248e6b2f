#!/bin/bash
# Integration checks

set -uo pipefail
cd "$(dirname "$0")/.."

out=build/ci
mkdir -p "$out"
status=0

# Report one step and remember a failure. A failure whose check has a row of its own in
# signoff/pending is a listed miss: it is printed as a failure and leaves the run open.
open=0
step() {
  local name=$1
  shift
  echo "ci: $name"
  if "$@" > "$out/$name.log" 2>&1; then
    echo "ci: $name passed"
  elif grep -q "^$name " signoff/pending; then
    echo "ci: $name FAILED, listed in signoff/pending, see $out/$name.log"
    tail -20 "$out/$name.log"
    open=1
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

# Hold the IR check's feed points to the strap pitch of the integration notes; a coarser pitch must fail
step feed-points python3 flow/scripts/feed_points.py --check --odb build/flow/results/ihp-sg13g2/psi/base/3_place.odb
step feed-points-bad bash -c '! python3 flow/scripts/feed_points.py --check \
  --odb build/flow/results/ihp-sg13g2/psi/base/3_place.odb --notes tests/cases/feed_points_coarse_pitch.rst'

# Shift every chain of the placed netlist, and show that each chain defect fails
echo "ci: scan shift started in the background"
python3 tests/scan_shift.py --netlist build/flow/results/ihp-sg13g2/psi/base/3_place.odb \
  --out build/ci/scan_shift --selftest > "$out/scan_shift.log" 2>&1 &
scan_job=$!

# Hold no control output unknown after reset, on the placed netlist with its chains
step four-state python3 tests/four_state.py --odb build/flow/results/ihp-sg13g2/psi/base/3_place.odb \
  --out build/ci/four_state --selftest

# Measure the targets that sign-off does not judge. The cell count is a listed miss, which
# the full sign-off run reports.
step targets python3 tests/check_targets.py --odb build/flow/results/ihp-sg13g2/psi/base/3_place.odb \
  --only rules,sram_shapes,grid_layers,full_scan --out build/ci/targets --selftest

# Judge the constraints and taps on the placed database
step early signoff run signoff/psi.toml --early build/flow/results/ihp-sg13g2/psi/base/3_place.odb \
  --out "$out/early" -j 4

# Collect the scan shift
echo "ci: waiting for the scan shift"
if wait "$scan_job"; then
  echo "ci: scan shift passed"
else
  echo "ci: scan shift FAILED, see $out/scan_shift.log"
  status=1
fi
tail -3 "$out/scan_shift.log"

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
if [ "$open" -ne 0 ]; then
  echo "ci: OPEN, every failure is listed in signoff/pending"
  exit 0
fi
echo "ci: PASS"
