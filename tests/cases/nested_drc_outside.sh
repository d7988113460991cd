#!/usr/bin/env bash
# Bad input of scripts/check_nested_drc.py: one M4.W.3 marker of the top's
# sign-off DRC is moved into the spine, away from every SRAM outline.
# expect: NESTED DRC FAIL
set -euo pipefail
source_dir=$1
case_dir=$2
report=$(grep -l "<category>'M4.W.3'</category>" "$source_dir"/window*.lyrdb | head -1)
[ -n "$report" ] || { echo "no M4.W.3 marker in $source_dir"; exit 1; }
mkdir -p "$case_dir"
python3 - "$report" "$case_dir/$(basename "$report")" <<'PY'
import sys
text = open(sys.argv[1]).read()
start = text.index("<category>'M4.W.3'</category>")
first = text.index("edge: (", start)
last = text.index(")", first)
open(sys.argv[2], "w").write(text[:first] + "edge: (150.0,100.0;150.0,100.1)" + text[last + 1:])
PY
