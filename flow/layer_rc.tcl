# Layer parasitics

source $::env(PLATFORM_DIR)/setRC.tcl

# Give M8 and M9 a resistance, which the kit lacks, so that the drop analysis runs.
set_layer_rc -layer M8 -resistance 0.01
set_layer_rc -layer M9 -resistance 0.01
