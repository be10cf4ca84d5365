# Extraction of the detailed route
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(ENGINE_HOME)/flow/stage_figures.tcl
load_design $::env(ECO_SOURCE).odb 5_1_grt.sdc
set ::clock_tree_built 1
source $::env(ENGINE_SDC)

# Extract in a session of its own, since the extraction orders the wires and
# drops the router's patches, which the ECO keeps on every untouched net
define_process_corner -ext_model_index 0 X
set spef [file join $::env(RESULTS_DIR) $::env(ECO_SOURCE).spef]
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
}
report_stage_figures $::env(ECO_SOURCE)
