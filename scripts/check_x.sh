#!/usr/bin/env bash
# ============================================================================
# check_x.sh
# Four-state Icarus run of the RTL after reset
# ============================================================================

# Usage: scripts/check_x.sh [PLUSARGS_FILE]
# A plusargs file (one argument a line, # for comments) changes the
# stimulus, which is how the bad inputs in tests/cases reach the bench.

set -euo pipefail
cd "$(dirname "$0")/.."

build=${CHECK_BUILD:-build/checks}/x_check
mkdir -p "$build"

# ---------------------------------------------------------------- sources
# The fault package comes before the SRAM model that imports it.
sources=(
  tb/stlb_sram_fault_pkg.sv
  rtl/stlb_pkg.sv
  rtl/lib/stlb_sram.sv
  rtl/lib/stlb_clock_gate.sv
  rtl/lib/stlb_sync.sv
  $(ls rtl/bank/*.sv | sort)
  $(ls rtl/top/*.sv | sort)
  rtl/macro/fakeram7_128x64.sv
  tb/icg_model.sv
  tb/stlb_x_tb.sv
)

plusargs=()
name=rtl
if [[ $# -ge 1 ]]; then
  name=$(basename "$1" | sed 's/\.[^.]*$//')
  while read -r line; do
    line=${line%%#*}
    [[ -n ${line// } ]] && plusargs+=($line)
  done < "$1"
fi

# ---------------------------------------------------------------- compile and run
start=$(date +%s)
iverilog -g2012 -o "$build/stlb_x_tb.vvp" -s stlb_x_tb "${sources[@]}" \
  > "$build/compile.log" 2>&1 || { tail -20 "$build/compile.log"; echo "x-check: compile failed"; exit 1; }
vvp -n "$build/stlb_x_tb.vvp" "${plusargs[@]}" > "$build/$name.log" 2>&1 || true
seconds=$(( $(date +%s) - start ))

grep -E '^(x-check|X-CHECK)' "$build/$name.log" || true
echo "x-check: $name, $seconds s, log $build/$name.log"
if grep -q '^X-CHECK PASS' "$build/$name.log" && ! grep -q '^X-CHECK FAIL' "$build/$name.log"; then
  exit 0
fi
exit 1
