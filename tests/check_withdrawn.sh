#!/usr/bin/env bash
# Withdrawn SRAM shape

set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
copy=${1:-$root/build/platform}
work=${2:-$root/build/tests/withdrawn}
platform=$copy/ihp-sg13g2
stock=${FLOW_HOME:?FLOW_HOME is not set}/platforms/ihp-sg13g2
withdrawn=RM_IHPSG13_1P_1024x64_c2_bm_bist
failures=0

fail() {
  echo "FAIL: $*"
  failures=$((failures + 1))
}

if [ ! -f "$platform/lef/sg13g2_tech.lef" ]; then
  echo "FAIL: no platform copy at $platform (run make platform)"
  exit 1
fi
rm -rf "$work"
mkdir -p "$work"

# Check the copy holds no file of the shape
echo "check_withdrawn: views of $withdrawn in $copy"
found=$(find "$copy" -name "*${withdrawn}*" | wc -l)
named=$(grep -rla "$withdrawn" "$copy" | wc -l)
echo "  files named after it: $found, files naming it: $named"
[ "$found" -eq 0 ] || fail "the copy still has views of $withdrawn"
[ "$named" -eq 0 ] || fail "the copy still names $withdrawn"

# Synthesize a wrapper against the slow Liberty set of a platform
synthesize() {
  local lib_dir=$1 source=$2 top=$3 log=$4
  {
    for lib in "$lib_dir"/*_slow_1p08V_125C.lib; do
      echo "read_liberty -lib $lib"
    done
    echo "read_slang $source --top $top"
    echo "hierarchy -check -top $top"
    echo "flatten"
    echo "opt_clean"
    echo "write_verilog -noattr $work/$top.v"
  } > "$work/$top.ys"
  yosys -s "$work/$top.ys" > "$log" 2>&1
}

# Link a netlist against every LEF and slow Liberty file of the copy
link() {
  local netlist=$1 top=$2 log=$3
  {
    echo "read_lef $platform/lef/sg13g2_tech.lef"
    for lef in "$platform"/lef/*.lef; do
      [ "$(basename "$lef")" = sg13g2_tech.lef ] || echo "read_lef $lef"
    done
    for lib in "$platform"/lib/*_slow_1p08V_125C.lib; do
      echo "read_liberty $lib"
    done
    echo "read_verilog $netlist"
    echo "link_design $top"
    echo "puts \"linked [llength [get_cells *]] instances\""
  } > "$work/link_$top.tcl"
  openroad -no_init -no_splash -threads 1 -exit "$work/link_$top.tcl" > "$log" 2>&1 &&
    grep -q "^linked" "$log"
}

# Accept the 512x64 wrapper
echo "check_withdrawn: synthesis of rtl/psi_sram_512x64.sv against the copy"
if synthesize "$platform/lib" "$root/rtl/psi_sram_512x64.sv" psi_sram_512x64 "$work/synth_512x64.log"; then
  echo "  passes, as it must"
else
  fail "the 512x64 wrapper does not synthesize against the copy ($work/synth_512x64.log)"
fi
echo "check_withdrawn: linking the 512x64 netlist against the copy"
if link "$work/psi_sram_512x64.v" psi_sram_512x64 "$work/link_512x64.log"; then
  echo "  passes, as it must"
else
  fail "the 512x64 netlist does not link against the copy ($work/link_512x64.log)"
fi

# Reject the withdrawn wrapper in synthesis
case_file=$root/tests/cases/psi_sram_1024x64_withdrawn.sv
echo "check_withdrawn: synthesis of $(basename "$case_file") against the copy"
if synthesize "$platform/lib" "$case_file" psi_sram_1024x64 "$work/synth_1024x64.log"; then
  fail "the withdrawn wrapper synthesizes against the copy"
elif grep -q "unknown module '$withdrawn'" "$work/synth_1024x64.log"; then
  echo "  fails, as it must: $(grep -m1 "unknown module" "$work/synth_1024x64.log" | sed 's|^.*error: ||')"
else
  fail "synthesis failed for another reason ($work/synth_1024x64.log)"
fi

# Reject the withdrawn netlist in linking
echo "check_withdrawn: netlist of the withdrawn wrapper from the installed kit"
rm -f "$work/psi_sram_1024x64.v"
if ! synthesize "$stock/lib" "$case_file" psi_sram_1024x64 "$work/synth_1024x64_stock.log"; then
  fail "the withdrawn wrapper does not synthesize against the installed kit ($work/synth_1024x64_stock.log)"
else
  echo "check_withdrawn: linking that netlist against the copy"
  if link "$work/psi_sram_1024x64.v" psi_sram_1024x64 "$work/link_1024x64.log"; then
    fail "the withdrawn netlist links against the copy"
  elif grep -q "ORD-2013.*$withdrawn" "$work/link_1024x64.log"; then
    echo "  fails, as it must: $(grep -m1 "ORD-2013" "$work/link_1024x64.log")"
  else
    fail "linking failed for another reason ($work/link_1024x64.log)"
  fi
fi

if [ "$failures" -ne 0 ]; then
  echo "check_withdrawn: FAIL ($failures)"
  exit 1
fi
echo "check_withdrawn: PASS"
