#!/usr/bin/env bash
# ============================================================================
# flat_timing.sh
# Flat timing sessions for every corner and mode
# ============================================================================

# Usage: scripts/flat_timing.sh [tests/cases/flat_CASE.sh]
# Each corner and mode gets its own sta session with one thread, and the
# four run side by side. A case from tests/cases changes the inputs first,
# and then the run must fail with the FAIL line that its header expects.

set -uo pipefail
cd "$(dirname "$0")/.."

build=${FLAT_BUILD:-build/checks/flat_timing}
sessions=${FLAT_SESSIONS:-"SS:func SS:shift FF:func FF:shift"}
case_file=${1:-}

# ---------------------------------------------------------------- case
if [[ -n $case_file ]]; then
  name=$(basename "$case_file" .sh)
  expect=$(sed -n 's/^# expect: *//p' "$case_file")
  if [[ -z $expect ]]; then
    echo "$name: no '# expect:' line"
    exit 1
  fi
  build=$build/cases/$name
  case_dir=$build
  mkdir -p "$case_dir"
  sessions=SS:func
  set -a
  # shellcheck source=/dev/null
  source "$case_file"
  set +a
fi

# ---------------------------------------------------------------- sessions
mkdir -p "$build"
start=$(date +%s)
pids=()
for session in $sessions; do
  corner=${session%%:*}
  mode=${session##*:}
  reports=$build/${mode}_$corner
  mkdir -p "$reports"
  FLAT_CORNER=$corner FLAT_MODE=$mode FLAT_REPORTS=$reports \
    sta -no_init -no_splash -threads 1 -exit scripts/flat_timing.tcl > "$reports/flat_timing.log" 2>&1 &
  pids+=($!)
done

failed=0
index=0
for session in $sessions; do
  corner=${session%%:*}
  mode=${session##*:}
  log=$build/${mode}_$corner/flat_timing.log
  wait "${pids[$index]}"
  status=$?
  index=$((index + 1))
  label=$(printf '%s %-5s' "$corner" "$mode")
  grep -E '^(ok|FAIL):' "$log" | sed -E "s/^ok: +/ok:   $label /; s/^FAIL: +/FAIL: $label /"

  # A session that stopped without its verdict line counts as failed.
  if [[ $status -ne 0 ]] || [[ $(tail -1 "$log") != "FLAT TIMING PASS" ]]; then
    echo "FAIL: $label exit $status, log $log"
    failed=$((failed + 1))
  fi
done
seconds=$(( $(date +%s) - start ))

# ---------------------------------------------------------------- verdict
if [[ -n $case_file ]]; then
  if [[ $failed -eq 0 ]]; then
    echo "$name: NOT caught, the run passed ($seconds s)"
    exit 1
  fi
  line=$(grep -hE "^FAIL: .*$expect" "$build"/*/flat_timing.log | head -1)
  if [[ -z $line ]]; then
    echo "$name: NOT caught, no FAIL line matches '$expect' ($seconds s)"
    exit 1
  fi
  echo "$name: caught, $line"
  exit 0
fi

echo "flat timing: $failed of $(wc -w <<< "$sessions") sessions failed, $seconds s, logs in $build"
if [[ $failed -ne 0 ]]; then
  echo "FLAT TIMING FAIL"
  exit 1
fi
echo "FLAT TIMING PASS"
