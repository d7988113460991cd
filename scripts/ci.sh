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

# ---------------------------------------------------------------- step runner
# Each step keeps its log and its exit status. signoff exits 0 for PASS,
# OPEN and PARTIAL, 1 for FAIL and 2 for ERROR.
step() {
  local name=$1
  shift
  echo "=== $name: $*"
  "$@" >"$out/$name.log" 2>&1
  echo $? >"$out/$name.status"
  echo "--- $name exit $(cat "$out/$name.status")"
}

# ---------------------------------------------------------------- function, both levels, in the background
step bank_function signoff run signoff/stlb_bank.toml \
  --only lock,design,bench,coverage,mutants --out "$out/signoff_bank_function" &
step top_function signoff run signoff/stlb.toml \
  --only lock,design,bench,coverage,mutants --out "$out/signoff_top_function" &

# ---------------------------------------------------------------- ring proofs and their bad inputs
step proofs make proofs proofs-selftest

# ---------------------------------------------------------------- bank through placement
step bank_place make bank-place
step bank_early signoff run signoff/stlb_bank.toml --early build/stlb_bank/3_place.odb
step bank_floorplan_rules make bank-floorplan-check

# ---------------------------------------------------------------- top on its synthesized netlist
# The bank's views come from its placed database here, since CI stops the
# bank at placement.
step top_synth make bank-views top-synth TOP_BANK_DB=build/stlb_bank/3_place.odb
step top_early signoff run signoff/stlb.toml --early build/stlb/1_synth.v

wait

# ---------------------------------------------------------------- summary
passed=0
failed=0
for status in "$out"/*.status; do
  name=$(basename "$status" .status)
  if [ "$(cat "$status")" = 0 ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    echo "failed: $name"
    tail -n 30 "$out/$name.log"
  fi
done
for log in "$out"/*.log; do
  grep -E '^(PASS|FAIL|ERROR|N/A) |^SIGNOFF' "$log" | sed "s|^|$(basename "$log" .log): |"
done
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
