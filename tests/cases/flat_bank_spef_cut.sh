# expect: annotation .*\([1-9][0-9]* in banks
# The bank SPEF is cut after its first net, so nearly every net inside the
# banks stays unannotated and the annotation line must fail.
bank_spef=${FLAT_BANK_SPEF:-${FLAT_BANK_OUT:-build/signoff/stlb_bank}/parasitics/SS.spef}
sed '/^\*END/q' "$bank_spef" > "$case_dir/stlb_bank_one_net.spef"
FLAT_BANK_SPEF=$case_dir/stlb_bank_one_net.spef
