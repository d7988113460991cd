# expect: u_bank_\w+ outside .* limit 100 ps
# The outside delay of bank outputs is tightened to 100 ps, below the
# flight to the top's response registers, so an outside line must fail.
FLAT_OUTSIDE_MAX_PS=100
