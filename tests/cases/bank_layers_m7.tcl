# level:  stlb_bank
# input:  setup
# expect: routes on M2-M7, above M6
# The bank's signal routing is allowed up to M7.
set signal_layers M2-M7
