#!/usr/bin/env bash
# ============================================================================
# ir_steps.sh
# Drop of the top grid by step, both rails
# ============================================================================

set -uo pipefail
cd "$(dirname "$0")/.."

db=${1:-build/stlb/6_final.odb}
out=${2:-build/stlb/reports/ir_steps}
mkdir -p "$out"
[ -f "$db" ] || { echo "ir_steps: $db is missing"; exit 1; }

# ---------------------------------------------------------------- runs
# Each run takes the layers of its step and those above as nil, so the
# drop of a step is the difference between two neighbouring runs.
steps=("" "M9" "M9 V8" "M9 V8 M8" "M9 V8 M8 V7" "M9 V8 M8 V7 M7" "M9 V8 M8 V7 M7 V6" "M9 V8 M8 V7 M7 V6 M6")
names=(grid M9 V8 M8 V7 M7 V6 M6)
for net in VDD VSS; do
  for index in "${!steps[@]}"; do
    IR_DB=$db IR_NET=$net IR_THREADS=1 IR_SHORTED="${steps[$index]}" \
      openroad -no_init -no_splash -exit scripts/ir_steps.tcl > "$out/$net.$index.log" 2>&1 &
  done
done
wait

# ---------------------------------------------------------------- table
status=0
printf '%-6s %-6s %10s %10s\n' rail step drop_mv share_pct > "$out/steps.txt"
for net in VDD VSS; do
  previous=""
  for index in "${!steps[@]}"; do
    drop=$(sed -n 's/^Worstcase IR drop: *\([0-9.e+-]*\) V.*/\1/p' "$out/$net.$index.log")
    if [ -z "$drop" ]; then
      echo "ir_steps: no drop in $out/$net.$index.log"
      status=1
      continue
    fi
    if [ -n "$previous" ]; then
      awk -v rail=$net -v step=${names[$index]} -v a="$previous" -v b="$drop" \
        'BEGIN { printf "%-6s %-6s %10.2f %10.2f\n", rail, step, (a - b) * 1000, (a - b) / 0.7 * 100 }' >> "$out/steps.txt"
    else
      awk -v rail=$net -v b="$drop" \
        'BEGIN { printf "%-6s %-6s %10.2f %10.2f\n", rail, "total", b * 1000, b / 0.7 * 100 }' >> "$out/steps.txt"
    fi
    previous=$drop
  done
  last=$(sed -n 's/^Worstcase IR drop: *\([0-9.e+-]*\) V.*/\1/p' "$out/$net.$((${#steps[@]} - 1)).log")
  [ -n "$last" ] && awk -v rail=$net -v b="$last" \
    'BEGIN { printf "%-6s %-6s %10.2f %10.2f\n", rail, "rest", b * 1000, b / 0.7 * 100 }' >> "$out/steps.txt"
done
cat "$out/steps.txt"
exit $status
