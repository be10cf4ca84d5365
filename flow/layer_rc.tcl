# Layer parasitics

source $::env(PLATFORM_DIR)/setRC.tcl

# Routing layers, in kohm and fF per um, fitted to sign-off's extraction of the
# first detailed-route iteration of bec6c8b. The kit's figures left global
# route 9 ps optimistic (median) on the 200 worst setup endpoints. The
# extraction lumps each long segment's coupling at one end, so its wire delay
# runs above R times C over two, and the resistances here carry that.
set_layer_rc -layer M2 -resistance 5.49E-02 -capacitance 1.845E-01
set_layer_rc -layer M3 -resistance 4.32E-02 -capacitance 1.540E-01
set_layer_rc -layer M4 -resistance 2.46E-02 -capacitance 2.010E-01
set_layer_rc -layer M5 -resistance 2.29E-02 -capacitance 1.716E-01
set_layer_rc -layer M6 -resistance 1.44E-02 -capacitance 1.940E-01
set_layer_rc -layer M7 -resistance 1.51E-02 -capacitance 1.620E-01

# Placement has no layers. Short nets on M2 and M3 need about 60 ohm/um to
# match and long nets on M6 and M7 about 20, so this value matches the slack of
# the 200 worst setup endpoints instead (median 2.6 ps pessimistic).
set_wire_rc -signal -resistance 4.60E-02 -capacitance 1.82E-01

# Give M8 and M9 a resistance, which the kit lacks, so that the drop analysis runs.
set_layer_rc -layer M8 -resistance 0.01
set_layer_rc -layer M9 -resistance 0.01
