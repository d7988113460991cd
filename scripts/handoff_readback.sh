#!/usr/bin/env bash
# ============================================================================
# handoff_readback.sh
# Every hand-off view read back by the tool that uses it
# ============================================================================

# Usage: HANDOFF_DIR=build/handoff [HANDOFF_SESSIONS=REGEX] scripts/handoff_readback.sh
# Sessions run one after another on one thread each, all of them unless
# HANDOFF_SESSIONS picks some by name. The summary goes to
# HANDOFF_DIR/readback.txt, and any miss fails the run.

set -uo pipefail
cd "$(dirname "$0")/.."

dir=${HANDOFF_DIR:-build/handoff}
openroad=${OPENROAD:-openroad}
sessions=${HANDOFF_SESSIONS:-.}
logs=$dir/readback
summary=$dir/readback.txt
mkdir -p "$logs"
: > "$logs/lines.txt"

failed=0
selected() {
  [[ $1 =~ $sessions ]]
}

session() {
  local name=$1
  shift
  selected "$name" || return 0
  local start status
  start=$(date +%s)
  env HANDOFF_DIR="$dir" "$@" > "$logs/$name.log" 2>&1
  status=$?
  grep '^READBACK' "$logs/$name.log" >> "$logs/lines.txt"
  if [[ $status -ne 0 ]] || ! grep -q '^READBACK' "$logs/$name.log"; then
    echo "READBACK FAIL $name: exit $status, log $logs/$name.log" | tee -a "$logs/lines.txt"
    failed=1
  fi
  echo "$name: $(( $(date +%s) - start )) s, exit $status"
}

start=$(date +%s)

# ---------------------------------------------------------------- abstracts and netlists
for view in stlb_bank stlb stlb_hier stlb_flat; do
  session "openroad_$view" HANDOFF_LEVEL=$view $openroad -no_init -no_splash -threads 1 -exit \
    scripts/handoff_readback.tcl
done

# ---------------------------------------------------------------- timing views
# Each level's netlist with its SPEF and SDC at every corner in functional
# mode and at SS in shift mode, and each level's own Liberty in a wrapper.
for level in stlb_bank stlb; do
  for run in SS:func TT:func FF:func SS:shift; do
    corner=${run%%:*}
    mode=${run##*:}
    session "sta_${level}_${mode}_$corner" HANDOFF_LEVEL=$level HANDOFF_CORNER=$corner HANDOFF_MODE=$mode \
      HANDOFF_CHECK=design sta -no_init -no_splash -threads 1 -exit scripts/handoff_readback_sta.tcl
  done
  for corner in SS TT FF; do
    session "sta_${level}_lib_$corner" HANDOFF_LEVEL=$level HANDOFF_CORNER=$corner HANDOFF_MODE=func \
      HANDOFF_CHECK=liberty sta -no_init -no_splash -threads 1 -exit scripts/handoff_readback_sta.tcl
  done
done

# ---------------------------------------------------------------- layouts
session gds_stlb_bank klayout -zz -rd gds="$dir/stlb_bank/stlb_bank.gds" -rd top=stlb_bank -rd filled= \
  -r scripts/handoff_gds_check.py
session gds_stlb klayout -zz -rd gds="$dir/stlb/stlb.gds" -rd top=stlb -rd filled=stlb_bank \
  -r scripts/handoff_gds_check.py

# ---------------------------------------------------------------- databases
# The databases are the final stage's files, compared by content only.
for level in stlb_bank stlb; do
  selected "database_$level" || continue
  source_db=$(sed -n "s/^source *$level *run [^,]*, \([^,]*\),.*/\1/p" "$dir/MANIFEST" 2>/dev/null)
  if [[ -n $source_db ]] && cmp -s "$source_db" "$dir/$level/$level.odb"; then
    echo "READBACK ok   $level.odb                               equal to $source_db" >> "$logs/lines.txt"
  else
    echo "READBACK FAIL $level.odb                               differs from its source '${source_db}'" >> "$logs/lines.txt"
    failed=1
  fi
done

# ---------------------------------------------------------------- summary
if ! grep -q '^READBACK' "$logs/lines.txt"; then
  echo "READBACK FAIL no session matches '$sessions'" >> "$logs/lines.txt"
  failed=1
fi

{
  echo "# Hexastyle-STLB hand-off read-back, written by scripts/handoff_readback.sh"
  echo "# $(date -u +%FT%TZ), $(( $(date +%s) - start )) s, sessions matching '$sessions'"
  echo
  cat "$logs/lines.txt"
  echo
  echo "Read back: both abstracts and netlists linked in OpenROAD (the top on the bank's abstract, the"
  echo "hierarchical set and the flat netlist with the bank's contents), each netlist timed in OpenSTA"
  echo "with its SPEF and SDC at SS, TT and FF in func mode and at SS in shift mode (the top on the"
  echo "bank's Liberty of the same corner), each level's Liberty at SS, TT and FF instantiated from"
  echo "its netlist's ports and timed, and both GDS files opened in KLayout."
  echo
  echo "Not read back: the TT and FF SPEF in shift mode, the .insertion files (read by the top's flow"
  echo "only), the GDS against the LEF or DEF (sign-off's lvs and drc do that), the databases beyond"
  echo "their content, and the flat netlist in timing."
} > "$summary"

grep -c '^READBACK ok' "$logs/lines.txt" | xargs -I{} echo "read-back: {} items ok"
if [[ $failed -ne 0 ]] || grep -q '^READBACK FAIL' "$logs/lines.txt"; then
  grep '^READBACK FAIL' "$logs/lines.txt"
  echo "HANDOFF READBACK FAIL, see $summary"
  exit 1
fi
echo "HANDOFF READBACK PASS, see $summary"
