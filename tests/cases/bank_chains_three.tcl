# level:  stlb_bank
# input:  setup
# expect: the flow plans 3 chains, the specification 2
# The bank's scan settings ask for a third chain.
set scan_chains {
  clk {{scan_in[0] scan_out[0]} {scan_in[1] scan_out[1]} {scan_in[2] scan_out[2]}}
}
