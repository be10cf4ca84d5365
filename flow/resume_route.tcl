# Resume detailed route

utl::set_metrics_stage "detailedroute__{}"
source $::env(SCRIPTS_DIR)/load.tcl

# Take the newest snapshot of the route or of an earlier resume
set results $::env(RESULTS_DIR)
set resume_dir [file join $results resume]
set start_point [file join $results 5_2_route_resume.odb]

# The start point of the last resume is a candidate too. File copy keeps the
# snapshot's time, so it only wins when that resume ended before its first
# snapshot, whose folder was already emptied.
set snapshots [concat [glob -nocomplain [file join $results drt_iter*.odb]] \
    [glob -nocomplain [file join $resume_dir drt_iter*.odb]] \
    [glob -nocomplain $start_point]]
if {![llength $snapshots]} {
    utl::error FLW 941 "Route: no detailed-route snapshot in $results to resume from"
}
set newest [lindex $snapshots 0]
foreach snapshot $snapshots {
    if {[file mtime $snapshot] > [file mtime $newest]} {
        set newest $snapshot
    }
}
puts "Route: resuming from $newest"
if {$newest ne $start_point} {
    file copy -force $newest $start_point
}
load_design 5_2_route_resume.odb 5_1_grt.sdc

# Snapshots of this run go to a folder of their own, as their numbers start again
file delete -force $resume_dir
file mkdir $resume_dir
set_debug_level DRT snapshot 1
cd $resume_dir

erase_non_stage_variables route
set_propagated_clock [all_clocks]

# Build the arguments as scripts/detail_route.tcl does
set additional_args ""
append_env_var additional_args dbProcessNode -db_process_node 1
append_env_var additional_args OR_SEED -or_seed 1
append_env_var additional_args OR_K -or_k 1
append_env_var additional_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var additional_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var additional_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var additional_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var additional_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
append additional_args " -verbose 1"
if {[env_var_exists_and_non_empty DETAILED_ROUTE_ARGS]} {
    set arguments $::env(DETAILED_ROUTE_ARGS)
} else {
    set arguments [concat $additional_args {-drc_report_iter_step 5}]
}
set route_args [concat [list -output_drc [file join $::env(REPORTS_DIR) 5_route_drc.rpt] \
    -output_maze [file join $results maze.log]] $arguments]

# The router keeps the nets that the snapshot routed. Its first three
# iterations only route the rest and leave the violations alone, so the repair
# starts at the fourth with the costs of a fresh route's fourth iteration.
log_cmd detailed_route {*}$route_args

# Repair antennas as the flow's detailed route does
if {!$::env(SKIP_ANTENNA_REPAIR_POST_DRT) && [env_var_exists_and_non_empty MAX_REPAIR_ANTENNAS_ITER_DRT]} {
    set antenna_rounds 1
    if {[repair_antennas]} {
        detailed_route {*}$route_args
    }
    while {[check_antennas] && $antenna_rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
        repair_antennas
        detailed_route {*}$route_args
        incr antenna_rounds
    }
} else {
    utl::metric_int "antenna_diodes_count" -1
}

source_step_tcl POST DETAIL_ROUTE

check_antennas -report_file [file join $::env(REPORTS_DIR) drt_antennas.log]
if {![design_is_routed]} {
    utl::error FLW 942 "Route: the design has unrouted nets."
}

report_design_area
orfs_write_db [file join $results 5_2_route.odb]
