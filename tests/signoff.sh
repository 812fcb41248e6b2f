#!/bin/bash
# Sign-off run

set -uo pipefail
cd "$(dirname "$0")/.."

results=build/flow/results/ihp-sg13g2/psi/base
reports=build/flow/reports/ihp-sg13g2/psi/base
out=build/signoff-checks
rm -rf "$out"
mkdir -p "$out"
status=0

# Report one check and remember a failure. A failure whose check has a row of its own in
# signoff/pending is a listed miss: it is printed as a failure and leaves the run open.
open=0
check() {
  local name=$1
  shift
  echo "signoff: $name"
  if "$@" > "$out/$name.log" 2>&1; then
    echo "signoff: $name passed"
  elif grep -q "^$name " signoff/pending; then
    echo "signoff: $name FAILED, listed in signoff/pending, see $out/$name.log"
    open=1
  else
    echo "signoff: $name FAILED, see $out/$name.log"
    status=1
  fi
  tail -3 "$out/$name.log"
}

# Judge the block in both modes and every corner
echo "signoff: signoff run signoff/psi.toml"
signoff run signoff/psi.toml -j 8 > "$out/signoff.log" 2>&1
verdict=$?
tail -40 "$out/signoff.log"
if [ "$verdict" -ne 0 ]; then
  echo "signoff: the sign-off command did not pass or list every failure (exit $verdict)"
  status=1
fi

# Check the project's own targets on the final database
check floorplan tests/check_floorplan.py --odb "$results/3_place.odb" --config flow/config.mk
check targets python3 tests/check_targets.py --odb "$results/6_final.odb" \
  --only rules,sram_shapes,grid_layers,full_scan --out "$out/targets"
check cells_estimate python3 tests/check_targets.py --odb "$results/6_final.odb" \
  --only cells_estimate --out "$out/cells_estimate"
check em python3 tests/check_em.py --out build/signoff/psi --odb "$results/6_final.odb"
check scan-shift python3 tests/scan_shift.py --netlist "$results/6_final.v" \
  --stitch-order "$reports/scan_chains.txt" --out "$out/scan_shift"
check four-state python3 tests/four_state.py --netlist "$results/6_final.v" --out "$out/four_state"
check clocks python3 tests/clock_report.py --odb "$results/6_final.odb" --spef "$results/6_final.spef" \
  --out "$out/clocks"

if [ "$status" -ne 0 ]; then
  echo "signoff: FAIL, see $out and signoff/pending"
  exit 1
fi
if [ "$open" -ne 0 ]; then
  echo "signoff: OPEN, every failure is listed in signoff/pending"
  exit 0
fi
echo "signoff: PASS"
