#!/usr/bin/env bash
# ============================================================================
# scan_flush.sh
# Scan shift flush through every chain of a level's netlist
# ============================================================================

# Usage: scripts/scan_flush.sh stlb_bank|stlb [NETLIST_EDIT.sed]
# The netlist is written from BANK_DB and TOP_DB, the routed databases
# under make checks. A sed script from tests/cases can edit it first, to
# show that a broken chain fails.

set -euo pipefail
cd "$(dirname "$0")/.."

level=${1:?usage: scan_flush.sh stlb_bank|stlb [edit.sed]}
edit=${2:-}
bank_db=${BANK_DB:-build/stlb_bank/3_place.odb}
bank_chains=${BANK_CHAINS:-build/stlb_bank/reports/3_scan_chains.txt}
top_db=${TOP_DB:-build/stlb/3_place.odb}
top_chains=${TOP_CHAINS:-build/stlb/reports/scan_chains.txt}
kit=$FLOW_HOME/platforms/asap7/verilog/stdcell
name=$level${edit:+_$(basename "${edit%.*}")}
build=${CHECK_BUILD:-build/checks}/scan_flush/$name
mkdir -p "$build"
start=$(date +%s)

fail() {
  echo "SCAN FLUSH FAIL: $*"
  exit 1
}

case $level in
  stlb_bank) databases=("$bank_db");          reports=("$bank_chains") ;;
  stlb)      databases=("$bank_db" "$top_db"); reports=("$bank_chains" "$top_chains") ;;
  *)         fail "unknown level $level" ;;
esac
for file in "${databases[@]}" "${reports[@]}"; do
  [[ -f $file ]] || fail "$file is missing"
done

# ---------------------------------------------------------------- netlists
netlists=()
for database in "${databases[@]}"; do
  netlist=$build/$(basename "$(dirname "$database")").v
  # Taps, fillers and decaps of a routed database have no model, and are
  # left out of the netlist.
  cat > "$build/write_netlist.tcl" <<EOF
read_db $database
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [\$lib getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [\$master getName]]} {
      lappend physical [\$master getName]
    }
  }
}
write_verilog -remove_cells \$physical $netlist
EOF
  openroad -no_init -exit "$build/write_netlist.tcl" > "$build/write_netlist.log" 2>&1 \
    || { tail -5 "$build/write_netlist.log"; fail "write_verilog of $database"; }
  if [[ -n $edit ]]; then
    sed -i -f "$edit" "$netlist"
  fi
  netlist_files+=("$netlist")
done

# ---------------------------------------------------------------- cell models
# The kit ships RVT models only. The LVT and SLVT cells behave alike, so
# their models are the RVT ones renamed, without the shared primitives.
# The ICG model of tb/ stands in for the kit's.
models=$build/models
mkdir -p "$models"
for file in "$kit"/asap7sc7p5t_*_RVT_*.v; do
  base=$(basename "$file" .v)
  awk '/^module ICGx1_ASAP7_75t_R[ (]/ {skip = 1} !skip {print} skip && /^endmodule/ {skip = 0}' \
    "$file" > "$models/$base.v"
  for flavour in L SL; do
    awk '/^primitive/ {skip = 1} !skip {print} skip && /^endprimitive/ {skip = 0}' "$file" \
      | sed -E "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" > "$models/${base}_$flavour.v"
  done
done
cp "$kit/empty.v" "$models/empty.v"

# ---------------------------------------------------------------- chain lengths
# Each report row gives scan_in, scan_out, clock and flop count. Chains 0
# to 7 of the top run through chain k mod 2 of a bank.
length_of() {
  awk -v port="$2" '$2 == port {print $5}' "$1"
}
plusargs=()
defines=()
if [[ $level == stlb_bank ]]; then
  for chain in 0 1; do
    length=$(length_of "$bank_chains" "scan_in[$chain]")
    [[ -n $length ]] || fail "no scan_in[$chain] in $bank_chains"
    plusargs+=("+length$chain=$length")
  done
else
  defines+=(-DSCAN_TOP)
  for chain in 0 1 2 3 4 5 6 7; do
    length=$(length_of "$bank_chains" "scan_in[$(( chain % 2 ))]")
    [[ -n $length ]] || fail "no scan_in[$(( chain % 2 ))] in $bank_chains"
    plusargs+=("+length$chain=$length")
  done
  for chain in 8 9; do
    length=$(length_of "$top_chains" "scan_in[$chain]")
    [[ -n $length ]] || fail "no scan_in[$chain] in $top_chains"
    plusargs+=("+length$chain=$length")
  done
fi

# ---------------------------------------------------------------- simulation
iverilog -g2012 "${defines[@]}" -s stlb_scan_tb -o "$build/scan.vvp" \
  tb/stlb_scan_tb.sv tb/stlb_sram_fault_pkg.sv rtl/macro/fakeram7_128x64.sv tb/icg_model.sv \
  "$models"/*.v "${netlist_files[@]}" > "$build/compile.log" 2>&1 \
  || { grep -v warning "$build/compile.log" | head -20; fail "compile of $name"; }
vvp -n "$build/scan.vvp" "${plusargs[@]}" > "$build/scan.log" 2>&1 || true
seconds=$(( $(date +%s) - start ))

grep -E '^(scan-flush|SCAN FLUSH)' "$build/scan.log" || true
echo "scan-flush: $name, $seconds s, log $build/scan.log"
if ! grep -q '^SCAN FLUSH PASS' "$build/scan.log" || grep -q '^SCAN FLUSH FAIL' "$build/scan.log"; then
  grep -q '^SCAN FLUSH' "$build/scan.log" || tail -5 "$build/scan.log"
  exit 1
fi
