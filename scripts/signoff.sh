#!/usr/bin/env bash
# ============================================================================
# signoff.sh
# Both levels to GDS, sign-off runs and own checks
# ============================================================================

set -uo pipefail
cd "$(dirname "$0")/.."

# ---------------------------------------------------------------- tools
# Every tool that a later step calls is asked for first, so that a missing
# one stops the run before its first stage and is named.
tools=(signoff make openroad sta yosys sby yices-smt2 iverilog vvp verilator klayout xvfb-run sha256sum patch)
missing=()
for tool in "${tools[@]}"; do
  command -v "$tool" >/dev/null || missing+=("$tool")
done
if [ -z "${FLOW_HOME:-}" ] || [ ! -d "$FLOW_HOME/platforms/asap7" ]; then
  missing+=("FLOW_HOME with platforms/asap7")
fi
if [ "${#missing[@]}" -gt 0 ]; then
  echo "signoff: missing ${missing[*]}; see the README's tools"
  exit 127
fi

out=build/signoff_all
mkdir -p "$out"
rm -f "$out"/*.status "$out"/*.log

step() {
  local name=$1
  shift
  echo "=== $name: $*"
  local start=$SECONDS
  "$@" >"$out/$name.log" 2>&1
  echo $? >"$out/$name.status"
  echo "--- $name exit $(cat "$out/$name.status"), $((SECONDS - start)) s"
}

# ---------------------------------------------------------------- bank
step bank_build make bank-final bank-power-sources

# ---------------------------------------------------------------- top
# Each sign-off run records its figures in runs/signoff.csv, which is
# committed with the run's record. The top is built on the routed bank's
# views while the bank's sign-off runs. The top's sign-off reads the bank's
# run for the levels check, so it waits for it.
step bank_signoff signoff run signoff/stlb_bank.toml -j 6 --record &
step top_build make bank-views top-final top-power-sources
wait

# ---------------------------------------------------------------- own checks
# The scan flushes, four-state check, SLVT share, floorplan rules and pin
# order read the databases, and run beside the top's sign-off. Flat timing,
# the DRC markers over the banks' SRAMs and their bad inputs read the
# sign-off run folders, so they come last.
step top_signoff signoff run signoff/stlb.toml -j 9 --record &
step checks make checks
wait
# Four further DRC draws of each level, beside the checks that read the
# sign-off folders.
step drc_draws bash scripts/drc_draws.sh &
step flat_timing make flat-timing
step nested_drc make nested-drc-check
step checks_selftest make checks-selftest
wait

# ---------------------------------------------------------------- summary
failed=0
for status in "$out"/*.status; do
  name=$(basename "$status" .status)
  if [ "$(cat "$status")" != 0 ]; then
    failed=$((failed + 1))
    echo "failed: $name"
  fi
done
for name in bank_signoff top_signoff; do
  grep -E '^SIGNOFF' "$out/$name.log" | sed "s|^|$name: |"
done
echo "signoff: $failed steps failed"
[ "$failed" -eq 0 ]
