#!/usr/bin/env bash
# ============================================================================
# handoff_manifest.sh
# Manifest of the hand-off views
# ============================================================================

# Usage: called by make handoff, with the view list and sources in the
# environment. Writes the manifest to standard output and fails on a
# missing or empty view or an unnamed run.

set -euo pipefail
cd "$(dirname "$0")/.."

dir=$HANDOFF_DIR

for variable in HANDOFF_BANK_RUN HANDOFF_TOP_RUN; do
  if [[ -z ${!variable} ]]; then
    echo "handoff: $variable is not set; name the run of each database, as in runs/index.rst" >&2
    exit 1
  fi
done

# ---------------------------------------------------------------- commit
commit=$(git rev-parse HEAD)
changed=$(git status --porcelain --untracked-files=no | wc -l)
if [[ $changed -eq 0 ]]; then
  tree="clean"
else
  tree="dirty, $changed tracked files changed"
fi

echo "# Hexastyle-STLB hand-off manifest"
echo "# written by scripts/handoff_manifest.sh for make handoff"
printf '%-8s %s\n' commit "$commit ($tree)"
printf '%-8s %s\n' written "$(date -u +%FT%TZ)"

# ---------------------------------------------------------------- sources
# The final stage's line in the level's run_times.txt dates the database,
# where the build folder still holds it.
source_line() {
  local level=$1 database=$2 run=$3
  local logs times
  logs=$(dirname "$database")/logs/run_times.txt
  times="no run_times.txt beside it"
  if [[ -f $logs ]] && grep -q '^6_final ' "$logs"; then
    times="final stage: $(grep '^6_final ' "$logs" | tail -1 | tr -s ' ')"
  fi
  printf '%-8s %-10s run %s, %s, sha256 %s, %s\n' source "$level" "$run" "$database" \
    "$(sha256sum "$database" | cut -c1-16)" "$times"
}
source_line stlb_bank "$HANDOFF_BANK_DB" "$HANDOFF_BANK_RUN"
source_line stlb "$HANDOFF_TOP_DB" "$HANDOFF_TOP_RUN"

printf '%-8s %s\n' note "$HANDOFF_SRAM_NOTE. The same note stands in the comment attribute of every Liberty header."
printf '%-8s %s\n' note "One extraction with the platform's rcx_patterns.rules serves SS, TT and FF, as in sign-off, so the three SPEF files of a level are equal."
printf '%-8s %s\n' note "fakeram7_128x64 has no layout of its own and stays an empty cell in both GDS files."
echo

# ---------------------------------------------------------------- views
printf '%-5s %-32s %11s  %-16s  %-10s %s\n' "#" file bytes sha256 run generator
failed=0
for view in $HANDOFF_VIEWS; do
  file=${view%%:*}
  generator=${view#*:}
  level=${file%%/*}
  run=$HANDOFF_TOP_RUN
  [[ $level == stlb_bank ]] && run=$HANDOFF_BANK_RUN
  path=$dir/$file
  if [[ ! -s $path ]]; then
    echo "handoff: $path is missing or empty" >&2
    failed=1
    continue
  fi
  for script in ${generator//+/ }; do
    if [[ ! -f $script ]]; then
      echo "handoff: generator $script of $file is not in the tree" >&2
      failed=1
    fi
  done
  printf 'view  %-32s %11d  %-16s  %-10s %s\n' "$file" "$(stat -c %s "$path")" \
    "$(sha256sum "$path" | cut -c1-16)" "$run" "${generator//+/, }"
done
exit $failed
