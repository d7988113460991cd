#!/usr/bin/env bash
# ============================================================================
# ci.sh
# Landing checks: function, early sign-off, placement
# ============================================================================

set -uo pipefail
cd "$(dirname "$0")/.."

out=build/ci
rm -rf "$out"
mkdir -p "$out"

steps=(bank_bench_top bank_function top_function proofs bank_place bank_early bank_floorplan_rules top_synth top_early bench_ways)

# ---------------------------------------------------------------- step runner
# Each step keeps its log, its exit status and its wall time. signoff exits
# 0 for PASS, OPEN and PARTIAL, 1 for FAIL and 2 for ERROR.
step() {
  local name=$1 start=$SECONDS
  shift
  echo "=== $name: $*"
  "$@" >"$out/$name.log" 2>&1
  echo $? >"$out/$name.status"
  echo $((SECONDS - start)) >"$out/$name.seconds"
  echo "--- $name exit $(cat "$out/$name.status"), $(cat "$out/$name.seconds") s"
}

# ---------------------------------------------------------------- core shares
# The function runs of both levels and the flow run side by side on the 15
# cores. signoff takes every core that it sees unless -j says otherwise, so
# each run gets its share here: 7 for the top, 4 for the bank and 4 for the
# flow, which places the bank on four threads of its own.
top_cores=7
bank_cores=4

# ---------------------------------------------------------------- bank bench's top level
# The bank's bench reads a generated copy of the top without the bank WAYS
# override, which must match the top.
step bank_bench_top python3 scripts/bank_bench_top.py --check

# ---------------------------------------------------------------- function, both levels, in the background
# Bench, coverage and mutants each build the bench with other switches or
# sources, and signoff builds each once a run, so both levels keep all five
# checks in one run.
step bank_function signoff run signoff/stlb_bank.toml -j "$bank_cores" \
  --only lock,design,bench,coverage,mutants --out "$out/signoff_bank_function" &
step top_function signoff run signoff/stlb.toml -j "$top_cores" \
  --only lock,design,bench,coverage,mutants --out "$out/signoff_top_function" &

# ---------------------------------------------------------------- ring proofs and their bad inputs
step proofs make proofs proofs-selftest

# ---------------------------------------------------------------- bank through placement
step bank_place make bank-place

# ---------------------------------------------------------------- placed bank checks, beside the top's synthesis
# These share the flow's four cores until the top's early run takes them all.
step bank_early signoff run signoff/stlb_bank.toml -j 2 --early build/stlb_bank/3_place.odb &
step bank_floorplan_rules make bank-floorplan-check &

# The bank's views come from its placed database here, since CI stops the
# bank at placement. The three corners are written side by side, and only
# then is the top synthesized, because its stamp reads the slow view.
views_then_synth() {
  make -j 3 bank-views TOP_BANK_DB=build/stlb_bank/3_place.odb && make top-synth
}
step top_synth views_then_synth
step top_early signoff run signoff/stlb.toml -j 4 --early build/stlb/1_synth.v

wait

# ---------------------------------------------------------------- other accepted way counts
# sign-off's bench keeps the default parameters, so the bench is built
# again here at six and seven ways.
step bench_ways bash scripts/bench_ways.sh

# ---------------------------------------------------------------- summary
# A step with no status never finished, and counts as failed.
passed=0
failed=0
echo "step                    exit   seconds"
for name in "${steps[@]}"; do
  status=$(cat "$out/$name.status" 2>/dev/null || echo none)
  seconds=$(cat "$out/$name.seconds" 2>/dev/null || echo -)
  printf '%-22s  %-5s  %7s\n' "$name" "$status" "$seconds"
  if [ "$status" = 0 ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
done
echo "wall ${SECONDS} s, load $(cut -d' ' -f1-3 /proc/loadavg)"
for name in "${steps[@]}"; do
  if [ "$(cat "$out/$name.status" 2>/dev/null)" != 0 ]; then
    echo "failed: $name"
    tail -n 30 "$out/$name.log" 2>/dev/null
  fi
done
for name in "${steps[@]}"; do
  grep -E '^(PASS|FAIL|ERROR|N/A) |^SIGNOFF' "$out/$name.log" 2>/dev/null | sed "s|^|$name: |"
done
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
