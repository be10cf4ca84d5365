# Clock-tree trial

# Build a tree on the placed database with the trial's options and report its
# insertion delays and slack before any repair. Nothing is written back.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
source $::env(ENGINE_HOME)/flow/pre_cts.tcl
repair_clock_inverters
set_dont_use $::env(DONT_USE_CELLS)
set options $::env(TRIAL_CTS_ARGS)
if {$options eq ""} {
    set options $::env(CTS_ARGS)
}
clock_tree_synthesis {*}$options

# Move the tree's buffers, read the SDC, hang the macro clock pins on the
# register tree, balance it and repair the scan enable, as after the real tree
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set text [read [open $::env(ENGINE_HOME)/flow/post_cts.tcl]]
set first [string first "# Move each leaf buffer" $text]
set last [string first "# Bound setup repair" $text]
if {$first < 0 || $last < $first} {
    error "cts_trial: the section from the leaf moves to the setup repair was not found in flow/post_cts.tcl"
}
eval [string range $text $first [expr {$last - 1}]]

# Time with the built tree
set ::clock_tree_built 1
source $::env(ENGINE_SDC)
estimate_parasitics -placement

# Write the arrival at every clock pin of a flop or gate
set trial $::env(TRIAL_OUT)
file mkdir $trial
set handle [open $trial/arrivals.txt w]
foreach pin [get_pins -hierarchical */CLK] {
    puts $handle "[get_full_name $pin] [get_property [get_cells -of $pin] ref_name] [get_property $pin arrival_max_rise]"
}
close $handle

# Report slack before repair
foreach corner $::env(CORNERS) {
    puts [format "Trial: setup_wns_%s_ps %.1f" $corner [worst_slack -max -corner $corner]]
    puts [format "Trial: hold_wns_%s_ps %.1f" $corner [worst_slack -min -corner $corner]]
}
report_checks -path_delay max -group_path_count 40 -format end > $trial/setup.rpt
report_checks -path_delay min -corner fast -group_path_count 40 -format end > $trial/hold.rpt
