# check:   readback
# session: openroad_stlb_bank
# expect:  stlb_bank.lef/pins +.* 1 missing
# The bank's abstract loses the pin req_valid. Files of the copy are hard
# links to the hand-off, so each edit writes a new file.
sed -i '/^  PIN req_valid$/,/^  END req_valid$/d' stlb_bank/stlb_bank.lef
