#!/usr/bin/env bash
# ============================================================================
# bench_ways.sh
# Top-level testbench at six and seven ways
# ============================================================================

# Usage: scripts/bench_ways.sh [WAYS ...]
# Builds the testbench once for each number of ways (6 and 7 by default)
# with the design's WAYS and the bench's own set together, then runs the
# tests that hold at any number of ways.

set -euo pipefail
cd "$(dirname "$0")/.."

build=${BENCH_WAYS_BUILD:-build/checks}/bench_ways
ways_list=("$@")
[[ ${#ways_list[@]} -gt 0 ]] || ways_list=(6 7)
tests=(ways fill_order basic tlbi_kinds parity)
mkdir -p "$build"

# ---------------------------------------------------------------- sources
# The fault package comes before the SRAM model that imports it.
mapfile -t design_files < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
sources=(
  tb/stlb_sram_fault_pkg.sv
  "${design_files[@]}"
  rtl/macro/fakeram7_128x64.sv
  tb/icg_model.sv
  model/stlb_model.sv
  tb/stlb_tb.sv
)

# ---------------------------------------------------------------- build
# Two builds side by side, two compile jobs each. The bench compiles at -O0,
# because its main C++ file takes several minutes at -O1 and the runs are
# short.
start=$(date +%s)
status=0
for ways in "${ways_list[@]}"; do
  (
    verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
      -Wno-TIMESCALEMOD -Wno-ZERODLY -DSTLB_BENCH_WAYS -GWAYS="$ways" --top-module stlb_tb \
      --Mdir "$build/ways$ways" -o bench -j 2 -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" "${sources[@]}" \
      > "$build/build_ways$ways.log" 2>&1
  ) &
done
for ways in "${ways_list[@]}"; do
  wait -n || status=1
done
if [[ $status -ne 0 ]]; then
  for ways in "${ways_list[@]}"; do
    [[ -x $build/ways$ways/bench ]] || { tail -20 "$build/build_ways$ways.log"; echo "bench-ways: build at $ways ways failed"; }
  done
  echo "bench-ways: FAIL (build)"
  exit 1
fi

# ---------------------------------------------------------------- runs
# Four runs at a time. A run passes when its last line before Verilator's
# own report is BENCH PASS.
run_one() {
  prlimit --core=0 "$build/ways$1/bench" +verilator+seed+1 +test="$2" +period_ns=1.111 > "$build/ways${1}_${2}.log" 2>&1 || true
}
export -f run_one
export build

for ways in "${ways_list[@]}"; do
  for test in "${tests[@]}"; do
    echo "$ways $test"
  done
done | xargs -P 4 -L 1 bash -c 'run_one "$0" "$1"'

# ---------------------------------------------------------------- results
passed=0
failed=0
for ways in "${ways_list[@]}"; do
  for test in "${tests[@]}"; do
    log=$build/ways${ways}_$test.log
    if [[ $(grep -v '^- ' "$log" | tail -n 1) == "BENCH PASS" ]] && ! grep -q 'BENCH FAIL' "$log"; then
      echo "bench-ways: $ways ways, test=$test PASS"
      passed=$((passed + 1))
    else
      echo "bench-ways: $ways ways, test=$test FAIL, log $log"
      grep -m 3 'BENCH FAIL' "$log" | sed 's/^/bench-ways:   /' || true
      failed=$((failed + 1))
    fi
  done
  grep -h 'keys into one set' "$build/ways${ways}_ways.log" | sed 's/^\[[0-9]*\] /bench-ways: /' || true
done

seconds=$(( $(date +%s) - start ))
if [[ $failed -eq 0 ]]; then
  echo "bench-ways: PASS, $seconds s"
else
  echo "bench-ways: FAIL, $seconds s"
fi
echo "bench-ways: $passed passed, $failed failed"
[[ $failed -eq 0 ]]
