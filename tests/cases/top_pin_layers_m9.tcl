# level:  stlb
# input:  setup
# expect: routes on M5 M9, above M7
# The vertical pin layers of the top reach M9, a supply layer.
set pin_layers_vertical {M5 M9}
