# ============================================================================
# rc.tcl
# Wire parasitics and routing layers for estimates
# ============================================================================

# The platform's clock estimate (51 ohm/um) is nearly three times that of
# M5, on which the tree runs, so clocks are estimated on M5.
proc set_flow_rc {signal_layers clock_layers} {
  source $::platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
  set_routing_layers -signal $signal_layers -clock $clock_layers
  set_global_routing_layer_adjustment $signal_layers 0.25
}
