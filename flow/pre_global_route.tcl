# Global route setup

# Keep the clock nets on M4 to M7, whose resistance is close to that of the M5
# wires that the clock tree was built and repaired with (flow/pre_cts.tcl)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)

# Reserve half the M2 tracks and 40% of the M3 tracks, against the platform's
# 25%. The first detailed-route iteration of the frozen RTL left 61,938
# violations, more than half on M2, where the cells' pins are reached, and a
# fifth on M3. At global route this cost nothing: -51.3 against -53.6 ps, and
# no overflow.
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.4

# Reserve 10% of the M4 to M7 tracks, against the platform's 25%. At the probe
# of ad6773e a band 60 um wide east of the middle (x 240 to 300 um), which
# every wire between the operand pool and the west half crosses, was 93 to 100%
# full on M2, M4 and M6 over its whole height, and its overflow lay where the
# high line macro and the egress regfiles take M2 to M4 out of it. With 15%
# the route of the fixed RTL left 616, 103 and 10 of overflow after 5, 10 and
# 15 congestion iterations, beside those macros, and then took over 17 minutes
# an iteration.
set_global_routing_layer_adjustment M4-M7 0.10
