# Global route setup

# Keep the clock nets on M4 to M7, whose resistance is close to that of the M5
# wires that the clock tree was built and repaired with (flow/pre_cts.tcl)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
