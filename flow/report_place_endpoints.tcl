# Endpoint report of the legal placement

# Time the placed database with ideal clocks and placement parasitics, and
# write every violating setup endpoint at the slow corner, for grouping by
# register with scripts/endpoint_groups.py.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

set report [file join $::env(REPORTS_DIR) 3_place_endpoints.rpt]
puts "Report: $report"
sta::redirect_file_begin $report
report_tns
report_wns
report_checks -corner slow -path_delay max -group_path_count 20000 -format end
sta::redirect_file_end
