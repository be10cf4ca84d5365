# Resume detailed route

source $::env(SCRIPTS_DIR)/load.tcl

# Take the newest snapshot of the route or of an earlier resume
set results $::env(RESULTS_DIR)
set resume_dir [file join $results resume]
set snapshots [concat [glob -nocomplain [file join $results drt_iter*.odb]] \
    [glob -nocomplain [file join $resume_dir drt_iter*.odb]]]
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
file copy -force $newest [file join $results 5_2_route_resume.odb]
load_design 5_2_route_resume.odb 5_1_grt.sdc

# Snapshots of this run go to a folder of their own, as their numbers start again
file delete -force $resume_dir
file mkdir $resume_dir
set_debug_level DRT snapshot 1
cd $resume_dir
set_propagated_clock [all_clocks]

# Route with the flow's arguments. Nets that the snapshot routed are kept in
# the router's first three iterations, which route only the rest, and the
# iterations after them repair the violations.
set route_args [list -output_drc [file join $::env(REPORTS_DIR) 5_route_drc.rpt] \
    -output_maze [file join $results maze.log] -verbose 1 -drc_report_iter_step 5]
if {[env_var_exists_and_non_empty DETAILED_ROUTE_END_ITERATION]} {
    lappend route_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
}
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
}
check_antennas -report_file [file join $::env(REPORTS_DIR) drt_antennas.log]
if {![design_is_routed]} {
    utl::error FLW 942 "Route: the design has unrouted nets."
}

report_design_area
orfs_write_db [file join $results 5_2_route.odb]
