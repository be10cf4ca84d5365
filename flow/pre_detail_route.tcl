# Detailed route setup

# Write the database after every iteration (drt_iterN.odb in the results
# folder), so that a route that outlasts a working session can be resumed from
# its last iteration (make route-resume). An iteration of the frozen RTL takes
# one to two hours at 12 threads.
foreach snapshot [glob -nocomplain [file join $::env(RESULTS_DIR) drt_iter*.odb]] {
    file delete $snapshot
}
file delete -force [file join $::env(RESULTS_DIR) resume]

# Drop the start point of an earlier resume, as resume_route.tcl takes it when
# it is newer than every snapshot, and it belongs to the route before this one.
file delete -force [file join $::env(RESULTS_DIR) 5_2_route_resume.odb]
set_debug_level DRT snapshot 1
cd $::env(RESULTS_DIR)
