#!/usr/bin/env bash
# ============================================================================
# drc_draws.sh
# Further sign-off DRC draws of the bank and the top
# ============================================================================

# Sign-off's DRC checks a drawn share of a level's windows. The release
# runs four further draws of each level (seeds 21 to 24) beside the draw
# of its sign-off run, and counts the windows that they cover together and
# the markers by rule with scripts/drc_windows.py, which fails where a draw
# left no report or no window clips. The verdict of each draw is printed:
# a draw that finds a judged marker ends in FAIL or OPEN, and the run
# record lists its rules.

set -uo pipefail
cd "$(dirname "$0")/.."

seeds=(21 22 23 24)
levels=(stlb_bank stlb)
out=build/drc_seeds
jobs=${DRC_JOBS:-3}
mkdir -p "$out"

failed=0
for level in "${levels[@]}"; do
  pids=()
  for seed in "${seeds[@]}"; do
    folder=$out/${level}_$seed
    signoff run signoff/$level.toml --only drc --seed "$seed" -j "$jobs" --out "$folder" \
      >"$out/${level}_$seed.log" 2>&1 &
    pids+=($!)
  done
  for pid in "${pids[@]}"; do
    wait "$pid"
  done
  for seed in "${seeds[@]}"; do
    echo "$level seed $seed: $(tail -1 "$out/${level}_$seed.log")"
  done
  folders="build/signoff/$level"
  for seed in "${seeds[@]}"; do
    folders="$folders $out/${level}_$seed"
  done
  echo "$level: the sign-off run's draw and seeds ${seeds[*]}"
  klayout -zz -rd runs="$folders" -r scripts/drc_windows.py || failed=1
done
exit $failed
